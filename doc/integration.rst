Paros-ABE integration notes
===========================

Paros-ABE is delivered as one hard macro, ``abe_top``, with its eight
``abe_tile`` partitions inside, and the accelerator places one in each compute
cluster. At the planned size the macro is about 456 x 253.5 µm, a planning
estimate derived in the Paros-ABE specification (Floorplan). It needs two
clocks, two resets, an input and an output stream partner, an AHB-Lite master,
a scan connection and one supply.

Clocks
------

``clk`` (850 MHz) and ``hclk`` (400 MHz) are asynchronous to each other, and no
phase relation between them is needed. Both enter on the west edge.

``hclk`` must run whenever the registers are accessed. ``clk`` may be stopped
while ``rst_n`` is low, because STATUS.CORE_IN_RESET stays correct without it.
While ``rst_n`` is high, ``clk`` must run whenever a START can be written,
because the START data phase holds HREADYOUT low until the core answers, and a
stopped core never answers.

In shift mode both clocks run at 100 MHz. Chain 55 shifts on ``hclk`` and every
other chain on ``clk``.

Resets
------

``rst_n`` acts through a two-flop synchronizer on ``clk`` (interface
specification, Clocks and resets), and a core reset takes effect only while
``clk`` runs. ``hresetn`` follows AHB-Lite and is used directly as a synchronous
reset. The first transfer after its release is accepted.

Either reset may be applied alone. A core reset alone ends the running job,
drops ``in_ready`` and ``out_valid`` and leaves the registers alone. A fabric
reset alone returns the registers to their reset values and leaves a running
job alone.

Streams
-------

Both streams use valid and ready and move one beat a cycle. The upstream
partner must send exactly the beats of each job, in the input framing of the
interface specification, and the downstream partner finds the end of a job by
counting the output framing. Back-pressure on either stream stalls the engine
and never loses data. The throughput goal is stated for an input that is
always valid and an output that is always ready.

After a core reset the upstream partner must drop the rest of the job that it
was sending, and both partners restart their framing with the next job. The
output already given for the ended job is incomplete. The partners must learn
of a core reset from the chip's reset control, because the macro shows it only
through ``in_ready``, ``out_valid`` and STATUS.

dQ leaves after each block as an FP32 partial over the chunk's 32 keys, and the
chip sums these partials across chunks. Neither dQ nor dK is multiplied by the
softmax scale, which the chip applies.

Port timing
-----------

An input budget is the delay after the clock edge at which the chip delivers a
signal to the pin. An output budget is the part of the period that the chip
keeps for itself after the pin. The driver and load of every port are given in
the interface specification (Top ports).

=================================================  ======  ==================
ports                                              clock   budget (func)
=================================================  ======  ==================
``in_valid``, ``in_data``, ``out_ready``           clk     470 ps input
``in_ready``, ``out_valid``, ``out_data``          clk     530 ps output
``hresetn`` and the AHB-Lite inputs                hclk    1.1 ns input
``hreadyout``, ``hrdata``, ``hresp``               hclk    1.1 ns output
``rst_n``, ``scan_en``, ``test_mode``, scan ports          half the period
=================================================  ======  ==================

In shift mode every port has half the 10 ns period.

Register access
---------------

The engine decodes a window of 32 bytes (``haddr[4:0]``) and takes word
accesses only. ``hburst`` and ``hprot`` are ignored. A job is configured by
writing SCALE, QBLOCKS and CHUNKS, and started by a write of CTRL with START
set. The START data phase has wait states for the round trip through the
clock-domain crossings, and the master must allow HREADYOUT to stay low for
several ``hclk`` cycles. BUSY then reads 1 until the job's last output beat has
been taken, when DONE rises. A START or a configuration write while BUSY is set
gets ERROR and changes nothing. The registers and every ERROR case are given in
the interface specification (Registers).

Scan and test
-------------

The macro has 60 scan chains on ``scan_in[59:0]`` and ``scan_out[59:0]``, which
the interface specification maps to the tiles and the top. No chain is longer
than 1,600 flops, which is the shift length that the tester must allow. In shift
mode, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. In
function both must be 0.

Every scan flop (SDFH) drives the next scan input from its inverting output, and
the chains contain no other inverters, so a chain with an odd number of flops
returns its input inverted. The chain lengths and their order are written by the
flow for each build, and the tester's patterns must take them from there.

``test_mode`` holds every memory disabled and every clock gate open, and must
stay at 1 for the whole scan test. The memories are not covered by scan, and
the macro contains no memory built-in self-test. Only the functional and shift
modes are constrained.

Power
-----

The macro has one supply, VDD and VSS. Its power pins are the straps of its M8
and M9 mesh, and the chip grid connects to them. The macro routes signals on M1
to M7 and power on M8 and M9 over its whole area, and chip signals must go
around it.

The static IR drop limit of 2% per rail applies inside the macro, measured from
its power pins. It is split as 0.5% in the tile and 1.5% in the top. The drop
in the chip grid up to the macro's pins is not part of it and must be budgeted
by the chip. The memory powers used for IR analysis are listed in the
specification (Power grid and IR drop).

Pin plan
--------

The stream pins occupy the middle of the south edge, interleaved by byte lane
in the neighboring router's order for abutment with the router. AHB-Lite,
the clocks, the resets, ``scan_en``, ``test_mode`` and the scan ports enter on
the west edge. The north and east edges have no pins. The order is given in the
interface specification (Pin plan), and the layers and widths in the
specification (Floorplan).

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/views/``. None of them
has been built yet.

=========  ========================================  ==========================
view       files                                     contents
=========  ========================================  ==========================
GDS        ``abe_top.gds``                           the whole macro, tiles
                                                     included
LEF        ``abe_top.lef``, ``abe_tile.lef``         abstracts with pins,
                                                     obstructions and power
                                                     pins
Liberty    ``abe_top_ss.lib``, ``abe_top_ff.lib``    timing models at SS
                                                     (0.63 V, 100 C) and FF
netlist    ``abe_top.v``, ``abe_tile.v``             final netlists of both
                                                     levels
SPEF       ``abe_top.spef``, ``abe_tile.spef``       parasitics of both levels,
                                                     the tile's for each of its
                                                     eight instances
SDC        ``abe_top_func.sdc``,                     constraints of the two
           ``abe_top_shift.sdc``                     modes
=========  ========================================  ==========================

The memories' Liberty models are typical only, so every arc of the macro's
Liberty models that passes through a memory is an estimate at SS and FF.
