Paros-ABE integration notes
===========================

Paros-ABE is delivered as one hard macro, ``abe_top``, in ASAP7. The macro
contains the eight ``abe_tile`` partitions and twelve memories, which are two
fakeram_256x128 for the key and value buffer, eight fakeram7_64x256 for the
spill rings and two fakeram7_256x256 for the dK and dV accumulators. It runs on
two asynchronous clocks, ``clk`` at 850 MHz for the core and ``hclk`` at
400 MHz for the registers, and has one supply. Its ports are an input and an
output stream of 256 bits on ``clk``, an AHB-Lite slave on ``hclk``, two resets
and 60 scan chains. The protocol of every port is given in the Paros-ABE
interface specification.

The tile is signed off (runs tile-signoff-6 to -9 and tile-release-1). The top
is not (run top-signoff-2), and every figure below names the run that made
it. The figures below describe the views of release 1.0 (run top-route-9)
unless a line says otherwise.

The latest build, run top-route-13, is not a release. Its views (``make views``
inside ``make signoff``) keep the outline, pins, clocks, supplies and scan ports
described here; they differ in timing: the broadcast to the tiles runs as a tree
on M6 and M7, setup is met at every corner in both modes (+1.3 ps at SS, run
top-signoff-4), and hold misses by 13.6 ps at FF on 157 endpoints inside the
top, since that build's ECO stage did not finish. Integration trials that need
the engine's current timing should take those views; they are estimates on
memory paths, as every view here.

Placement
---------

The outline is 555.066 x 308.340 µm (171,149 µm²), with its origin at the
south-west corner. The macro is placed in R0. Every signal pin lies on the
south or the west edge, and the north and east edges have no pins. The stream
pins in the middle of the south edge follow the byte-lane order of the
neighboring router from west to east. A mirrored or rotated macro would reverse
that order or turn the pins away from the router.

The macro routes signals on M1 to M7 and carries its power mesh on M8 and M9
over its whole area. Chip signals must be routed around the macro, and its
abstract blocks every layer that it uses over the whole outline.

Pins
----

The 516 stream pins are on M5 along the south edge, and the 239 pins of
AHB-Lite, the clocks, the resets and the test ports are on M4 along the west
edge. Every pin touches its edge. The order, size, pitch and position of every
pin are given in the Paros-ABE interface specification (Pin plan), and the
ports themselves in its section Top ports.

Clocks
------

=========  =========  ===========  ============================================
clock      frequency  period (ps)  drives
=========  =========  ===========  ============================================
``clk``    850 MHz    1,176.4      the core, the twelve memories and the eight
                                   tiles
``hclk``   400 MHz    2,500        the AHB-Lite registers and the ``hclk`` side
                                   of the crossings
=========  =========  ===========  ============================================

Both clocks enter on the west edge. They are asynchronous. With the minimum
``rst_n`` pulse of Resets below, the macro needs no phase or frequency relation
between them, because every signal that crosses is synchronized or qualified
inside it (Paros-ABE specification, Clock-domain crossings).

The clock trees are inside the macro, and their insertion delay is part of its
timing. The SDCs count every port budget from the mean arrival of the port's
clock at the macro's registers, not from the clock pin, by taking as reference
the register nearest that mean at every corner. For the budgets to hold, the
chip must clock each port's partner together with the macro's registers, which
means that the edge must reach the macro's clock pin earlier by the macro's
insertion delay. The Liberty views give that delay on the clock pins as
min_clock_tree_path and max_clock_tree_path arcs. Inside the macro the port
registers must lie within 58.8 ps (5% of the ``clk`` period) of the mean
(Paros-ABE specification, Clocks and timing). On the final top of run
top-route-9 the Liberty views give ``clk`` an insertion delay from 395.8 to
828.1 ps at SS and from 260.8 to 555.7 ps at FF (rising edge, to the top's own
registers and the tiles' clock pins), and the port registers lie within the
58.8 ps in every mode and corner (the port-skew items of run top-signoff-2
pass).

The macro is timed with a setup uncertainty of 35 ps on ``clk`` and 75 ps on
``hclk``, and a hold uncertainty of 8 ps on both.

``hclk`` must run whenever the registers are accessed. ``clk`` may be stopped
once the core is held in reset, from the fourth rising edge of ``clk`` after
``rst_n`` falls, because STATUS.CORE_IN_RESET is kept in the ``hclk`` domain.
While ``rst_n`` is high, ``clk`` must run whenever a START can be written,
because the START data phase holds HREADYOUT low until the core answers, and a
stopped core never answers.

Resets
------

===========  =====  ==========================================================
reset        clock  path inside the macro
===========  =====  ==========================================================
``rst_n``    clk    a two-flop synchronizer, then a register of its own for
                    each unit of the core and each tile
``rst_n``    hclk   a two-flop synchronizer of its own, which drives
                    STATUS.CORE_IN_RESET
``hresetn``  hclk   used directly as a synchronous reset
===========  =====  ==========================================================

``rst_n`` is active low and asynchronous to both clocks. Through the
synchronizer and the unit registers, which each unit uses as a synchronous
reset, the core's flops are reset at the fourth rising edge of ``clk`` after
``rst_n`` falls and run again from the fourth rising edge after it rises; a
tile's flops follow one edge later, behind the tile's input register. A stream
beat can still be transferred at that fourth edge after the fall; it belongs
to the job that the reset ends. No flop of the macro has an asynchronous
reset, and ``rst_n`` acts only while ``clk`` runs. STATUS.CORE_IN_RESET reads 1
from the second ``hclk`` edge after ``rst_n`` falls until the second after it
rises.

``rst_n`` must stay low for at least three periods of ``hclk``, and for at
least two periods of ``hclk`` after the fourth rising edge of ``clk`` that
follows its fall, with ``clk`` running until that edge. The ``hclk`` copy of
the core's status leaves reset through its own synchronizer, and must not
leave it before the core's cleared status word has reached it, or it takes the
core's status from before the reset as new.

``hresetn`` is active low and is timed like the other AHB-Lite inputs. The
chip must assert and release it synchronously to ``hclk``. The first transfer
after its release is accepted.

The two resets are independent and may be released in either order, and both
together act as each alone. Software must read CORE_IN_RESET as 0 before it
writes START, because a START gets an ERROR response while the core is seen in
reset.

=====================  =============================  =========================
reset applied alone    core and streams               AHB-Lite registers
=====================  =============================  =========================
``rst_n``              the running job ends, BUSY     keep their values
                       and DONE clear, ``in_ready``
                       and ``out_valid`` drop
``hresetn``            a running job goes on with     return to their reset
                       its copied configuration       values, and STATUS keeps
                                                      showing the running job,
                                                      or DONE of the last one
=====================  =============================  =========================

After a core reset the upstream partner must drop the rest of the job that it
was sending, and both stream partners restart their framing with the next job.
The partners must learn of a core reset from the chip's reset control,
because the macro shows it only through ``in_ready``, ``out_valid`` and
STATUS.

Port budgets
------------

An input budget is the delay after the clock edge at which the chip delivers a
signal to the pin. An output budget is the part of the period that the chip
keeps for itself after the pin. Both count from the mean clock arrival
described under Clocks. Every minimum is 0, which means that the chip must
hold each input until the edge and that the macro holds each output until it.

======================================  =======  ===============  ============
ports                                   clock    function (ps)    shift (ps)
======================================  =======  ===============  ============
``in_valid``, ``in_data``,              clk      470 input        5,000 input
``out_ready``
``in_ready``, ``out_valid``,            clk      530 output       5,000 output
``out_data``
``hresetn``, ``hsel``, ``haddr``,       hclk     1,100 input      5,000 input
``htrans``, ``hwrite``, ``hsize``,
``hburst``, ``hprot``, ``hwdata``,
``hready``
``hreadyout``, ``hrdata``, ``hresp``    hclk     1,100 output     5,000 output
``scan_in[58:0]``                       clk      588.2 input      5,000 input
``scan_out[58:0]``                      clk      588.2 output     5,000 output
``scan_in[59]``                         hclk     1,250 input      5,000 input
``scan_out[59]``                        hclk     1,250 output     5,000 output
``scan_en``, ``test_mode``              clk and  588.2 and 1,250  5,000 input
                                        hclk     input            on both
``rst_n``                               none     no budget        no budget
======================================  =======  ===============  ============

==========================  ======================  ======================
setting                     function                shift
==========================  ======================  ======================
``clk`` period              1,176.4 ps (850 MHz)    10,000 ps (100 MHz)
``hclk`` period             2,500 ps (400 MHz)      10,000 ps (100 MHz)
setup uncertainty           35 ps on ``clk``,       35 ps on both
                            75 ps on ``hclk``
hold uncertainty            8 ps on both            8 ps on both
``scan_en``, ``test_mode``  held at 0               held at 1
driving cell of inputs      BUFx2_ASAP7_75t_R       BUFx2_ASAP7_75t_R
load on outputs             4 fF                    4 fF
==========================  ======================  ======================

``rst_n`` has no budget against a clock. In both modes its path from the pin to
both synchronizers is bounded to one core period (1,176.4 ps), without clock
latency and without a hold check. Sign-off holds ``scan_en`` and ``test_mode``
constant in both modes, and their budgets apply only in the implementation
flow, which leaves them free.

Power
-----

The macro has one supply, VDD and VSS, in one voltage domain. Its power pins
are the vertical M9 straps of its mesh. The mesh has straps 1.6 µm wide on M8
(horizontal) and M9 (vertical), with each net repeating every 10.8 µm and VDD
and VSS 5.4 µm apart. It lands through stacked vias on the M5 straps of the
tiles, the memories and the top's own rows.

The static IR drop limit is 2% per rail, measured from the macro's power pins
and split between the levels because their drops add.

=========  =====  ===========================================================
level      share  measured
=========  =====  ===========================================================
abe_tile   0.5%   0.47%, fed at the top's M8 landings (run tile-signoff-6)
abe_top    1.5%   1.45% on VSS (10.1 mV) and 1.40% on VDD (9.77 mV) on the
                  final top of run top-route-9, with the eight-cut landings
                  on the tiles (run top-signoff-2)
total      2.0%
=========  =====  ===========================================================

The macro takes the whole 2%. The top's analysis feeds every M9 pin shape as an
ideal supply, and the chip grid must therefore connect to every M9 strap of
both nets and hold the supply at the pins. The drop in the chip grid up to the
pins is not part of the 2% and must be budgeted by the chip. The memory powers
that the analysis uses are listed in the Paros-ABE specification (Power grid
and IR drop).

The power of the engine on the sustained workload is 192 mW, tiles included,
the total of the IR analysis of run top-signoff-2 on the final top of run
top-route-9. It is an estimate, because the memories' power is the configured
figure and the activity comes from a simulation without cell delays.

Hand-off views
--------------

``make views`` builds the views of both levels and copies them into
``build/views/``.

=========  ==============================  ====================================
view       files                           contents
=========  ==============================  ====================================
GDS        ``abe_top.gds``                 the top, with the standard cells and
                                           the tiles' GDS merged in. The
                                           memories have no layout in the
                                           platform and stay empty cells,
                                           which the chip's stream-out must
                                           fill.
LEF        ``abe_top.lef``                 abstract with the signal pins, the
                                           M9 power pins and an obstruction on
                                           every layer used
Liberty    ``abe_top_ss.lib``,             timing models at SS (0.63 V, 100 C)
           ``abe_top_ff.lib``              and FF (0.77 V, 0 C), function mode
netlist    ``abe_top.v``                   the top's final netlist, with the
                                           tiles and memories as instances
SPEF       ``abe_top.spef``                the top's parasitics, one extraction
                                           with the platform's rules for both
                                           corners
SDC        ``abe_top.func.sdc``,           the constraints of the two modes
           ``abe_top.shift.sdc``
tile       ``abe_tile.lef``,               the tile's abstract, its models at
           ``abe_tile_ss.lib``,            SS, TT and FF, its GDS, final
           ``abe_tile_tt.lib``,            netlist and SPEF, and its SDCs;
           ``abe_tile_ff.lib``,            the top's GDS and netlist refer
           ``abe_tile.gds``,               to the tile by these views
           ``abe_tile.v``,
           ``abe_tile.spef``,
           ``abe_tile.func.sdc``,
           ``abe_tile.shift.sdc``
note       ``NOTE.txt``                    the run and commit that made the
                                           views, and whether the RTL, flow or
                                           constraints had uncommitted changes
=========  ==============================  ====================================

Each Liberty model is written in a session of its own, one corner at a time,
from the routed database and its SPEF with propagated clocks. The session reads
the function SDC without its driving cells and port delays, because
``write_timing_model`` would fold them into every arc. The chip's own
constraints must supply drivers, loads and budgets. ``scan_en`` and
``test_mode`` are held at 0 there, and there is no model of the shift mode.
The memories are read with their typical views at both corners.

The SDCs
source the sign-off tool's clock-arrival procedures to find their reference
registers. The views of release 1.0 were written from the final databases of runs
tile-rebuild-2 and top-route-9.

Scan and test
-------------

The macro is full scan. No chain is longer than 1,600 flops, which is the shift
length that the tester must allow.

===========  ================================================  =======
chains       flops                                             clock
===========  ================================================  =======
0 to 47      tile ``t`` on chains ``6t`` to ``6t + 5``,        clk
             between two of the top's flops
48 to 58     the top's ``clk`` flops                           clk
59           the top's ``hclk`` flops                          hclk
===========  ================================================  =======

Every ``clk`` chain starts and ends on one of the top's flops beside its own two
ports on the west edge, so that no scan path crosses the die from a port. A tile's
chain runs from ``scan_in`` through its ``scan_in_stage`` register, which the RTL
places in front of the tile, then the tile's own chain and one of the top's flops to
``scan_out``: 1,162 or 1,163 flops, of which 1,160 or 1,161 are the tile's. The
stage registers are in the RTL from commit ea26949 (run top-route-11 on); run
top-route-10 put flops of the flow in their place, and the release 1.0 views (run
top-route-9) have neither, so that there the tiles' chains run straight from port
to tile.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. In function both must be 0. ``test_mode`` holds every memory disabled,
so that shifting never writes one, and holds every clock gate open. It must
stay at 1 for the whole scan test.

The flow writes the order and length of every chain for each build in its scan
chain list, which is not among the hand-off views, and the patterns must take
them from there. Each scan flop (SDFH) feeds the next scan input from its
inverting output, which inverts the shifted data once per flop.

The memories are not covered by scan, and the macro has no memory built-in
self-test. Only the function and shift modes are constrained, and capture
with ``test_mode`` at 1 is not timed.

Estimates and open figures
--------------------------

The memories' Liberty views are typical only (0.7 V, 25 C, with a fixed 218 ps
from clock to read data) and serve at SS and FF alike. Every timing figure on a
path to or from a memory is therefore an estimate, and so is every arc of the
macro's Liberty models that passes through a memory. The SDCs derate the
memories' own arcs by 10% each way for that reason.

The top is not signed off. Its views are written from its best routed
database, that of run top-route-9 (release 1.0), and the note with the views
names the run. Its detailed route left 582 router violations in one 20 um
window of the band under tile 1, and its sign-off (run top-signoff-2) misses
the figures below. The views serve floorplanning and integration trials, not
tape-out.

=============================  ============  ==================================
figure                         limit         last measured
=============================  ============  ==================================
setup at SS                    0 ps or more  -161.5 ps, scan inputs of tile 7
                                             in function mode (48 endpoints);
                                             scan outputs of tile 6 -205.4 ps
hold at FF                     0 ps or more  -57.5 ps, tiles' return data
                                             into the rings (1,261 endpoints)
slew                           0.32 ns       405 pins over at SS, worst
                                             0.626 ns
clock slew at TT               60 ps         33 pins over, worst 174.9 ps
port registers from the mean   58.8 ps       met
static IR drop of the top      1.5%          1.45% on VSS, met
router violations, DRC, LVS    none          582 router violations; 54 DRC
                                             markers in 5 rules, all at x 240
                                             to 250, y 60 to 80 um (deck run
                                             on 348 of 1,736 windows); 48
                                             LVS shorts
=============================  ============  ==================================
