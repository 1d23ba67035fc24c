Top clock tree and routing
==========================

The top was rebuilt from synthesis with the committed scripts (RTL of commit
5dabb5b, ``make top-global-route``, six threads for the back end), since the
placed database left in the build folder came from a trial floorplan. Its
placement reproduced top-place-3 exactly (WNS +5.4 ps, hold -12.1 ps, 64,377
cells). The tiles were timed by their early views, written from the tile's
global route with estimated wires (``make tile-views-early``), so that the top
could start before the tile's detailed route ended. The top's sign-off reads
the views of the routed tile instead. Slack is at SS with 5% OCV, and hold at
FF; every figure on a memory path rests on the typical-only memory views and
is an estimate.

Clock tree
----------

Left to itself, the tree builder put the eight tiles and twelve memories on a
macro tree together with the 126 clock gates, grouped four at a time within
215 um, and reached the tiles 2.4 ns after the root::

    2450.85 network latency g_tile[5].u_tile/clk
    2226.22 skew

The tiles and memories now leave the tree while it is built. The clock gates
are grouped eight at a time within 40 um, which lowered the registers' mean
latency at SS from 870 to 786 ps. Each tile and memory then gets a BUFx12 of
its own beside its pin, driven from the tap of the register tree (the clk
port's net or a net of the tree's buffers, never behind a clock gate) whose
arrival puts the tile's registers on the top's mean, allowing for the tile's
insertion delay of 309 ps from its slow view, and each memory 30 ps ahead of
that mean (DR-8). The tap is looked for within 100 um of the buffer, and the
choice is corrected twice by the arrival measured with the buffer in place. A
first version that took taps up to 300 um away left the far sinks up to 347 ps
late, because the long branches also slowed the taps' own registers.

Where the sinks landed, at SS, against a register mean of 792.9 ps (a positive
figure is late):

==================================  =================================
sink                                from its target (ps)
==================================  =================================
tiles 0 to 7                        +0.5, -5.8, -34.6, -14.3, +27.5,
                                    -19.8, -37.4, +12.4
rings 0 to 7                        +64.4, -3.7, +32.7, +55.9, -8.7,
                                    +41.5, +31.3, -23.7
K/V key and value                   +78.6, +175.7
accumulator key and value           +77.8, +12.2
==================================  =================================

Six of the twelve memories land more than 20 ps behind their target, because
no tap within reach is early enough.

After the tree, setup repair left WNS -51.2 ps (TNS -217 ps) on tile scan
outputs to the top's scan_out ports. Hold repair found 9,027 endpoints, nearly
all scan inputs inside the accumulator and memory inputs, with WNS -171.7 ps,
and stopped at the resizer's buffer limit after 15,386 buffers (RSZ-0060) with
WNS -115.1 ps. The stage now goes on from there and the rest is reported.

Global route
------------

Global route ran on M2 to M7 with less capacity held back on the upper layers
(M2 and M3 25%, M4 and M5 15%, M6 and M7 10%), since the placement's trial at
25% everywhere overflowed 1,592 edges, 1,062 of them east-west on M6 and 340 on
M4, over rings 3 and 4 under the tree adder, with at most five wires too many
on any edge. It took 1 hour 44 minutes, most of it in the router's extra
iterations, and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1651389        512428           31.03%             0 /  0 /  0
    M4             1754716        571218           32.55%             0 /  0 /  0
    M6             2672948        474923           17.77%             0 /  0 /  0
    Total         14107695       2982904           21.14%             0 /  0 /  0

On global-route parasitics, before the repair that follows it, setup is far
off: WNS -605.0 ps, TNS -42.1 ns at SS, and hold -200.4 ps at FF. The worst
paths are the broadcast to the far tiles and control flops that fan out across
the die::

    g_tile[3].u_tile/bc_data[146] (abe_tile)            -604.99 (VIOLATED)
    g_tile[7].u_tile/bc_data[71] (abe_tile)             -491.33 (VIOLATED)
    u_sequencer.issue_kind[0]$_SDFF_PN0_/D              -485.93 (VIOLATED)
    g_ring[7].u_ring.chain_valid$_SDFF_PN0_/D           -461.95 (VIOLATED)
    u_accumulator.old_load$_SDFF_PN0_/D                 -439.41 (VIOLATED)

Repair on the global route
--------------------------

The repair now restarts from the saved global route (``5_1_global_route.odb``)
as a stage of its own, so that a change to it does not repeat the 1 h 44 min
route. Slew repair found 786 nets over the limit once their wires had layers,
and put 1,275 buffers on them. Setup repair works on the worst endpoint for
at most five passes. Hold repair was left out of this stage, because on
global-route parasitics 6,537 endpoints missed hold by up to 192.7 ps and the
resizer had made no progress on them after 45 minutes::

    [INFO RSZ-0034] Found 786 slew violations.
    [INFO RSZ-0038] Inserted 1275 buffers in 786 nets.
        final |       0 |     737 |        3 |      0 |     7 |    +0.0% | -323.421 | ...
    [INFO RSZ-0051] Resized 737 instances: 96 up, 4 up match, 0 down, 637 VT

=========================  ==============  =============
figure (global route)      before repair   after repair
=========================  ==============  =============
setup WNS at SS            -605.0 ps       -330.4 ps
setup TNS at SS            -42,124 ps      -10,001 ps
hold WNS at FF             -200.4 ps       -120.1 ps
=========================  ==============  =============

After the repair the reset fan-out from the synchronizer is no longer among
the twenty worst paths. Apart from a deep path into u_drain.fresh (-175.0 ps,
which carries a hold buffer of 115.8 ps from the tree stage), the failing
paths are the broadcast to the far tiles, tile 7 first::

    u_broadcast.bc_data[228]$_SDFF_PN0_ -> g_tile[7].u_tile/bc_data[228]   -330.4
    u_broadcast.bc_data[220]$_SDFF_PN0_ -> g_tile[7].u_tile/bc_data[220]   -314.1
    u_broadcast.bc_data[228]$_SDFF_PN0_ -> g_tile[6].u_tile/bc_data[228]   -194.7

The worst one shows three causes. The launch flop's clock arrives at 949 ps,
about 150 ps after the register mean, through six delay buffers that balance
the gated branches and a leaf buffer of 150.6 ps (other leaves take about
40 ps). The data then takes 1,160 ps through seven BUFx16f wire buffers whose
stages range from 37 to 303 ps. Four wire buffers on the clk port's net, which
enters at the west edge (x 0, y 26.4 um), add 278 ps before the root; they are
common to launch and capture and cost only their share of the derate. The
hold misses (-100 to -120 ps) lie between neighbouring flops on different
branches of the tree (u_accumulator, u_in, the rings and scan inputs), so
they also come from the tree's skew rather than from the data paths.

Second build: scan chains ordered by clock gate (top-route-2)
-------------------------------------------------------------

The machine that held the first build was replaced, so both levels were built
again from the committed scripts. The top's flow changed in one place: its scan
chains now keep the flops of each clock gate together (127 groups on clk, five
on hclk), ordered along the same Hilbert curve, since the first build's hold
repair had found 9,027 endpoints, nearly all scan inputs between neighbouring
flops on different gated branches. The tiles are again timed by their early
views from the tile's global route. The shift simulation passes through all 60
chains of the placed netlists (``scripts/scan_shift.sh --placed top``).

The tree came out different from the first build's (register mean 916.1 ps at
SS, against 792.9 ps), with the same scripts up to the scan order; the tiles
land within 48 ps of their target and the memories from 38.6 ps early to
200.9 ps late (the K/V value memory), again for want of an early enough tap
within 100 um.

Hold endpoints at FF on the tree before repair, by the pin they end on (run
top-route-2, read from the saved tree database with placement parasitics):

=================================  =========  =======================
endpoint                           count      mean slack (ps)
=================================  =========  =======================
flop data inputs (D)               2,162      -41.9
ring memory write data             1,734      -25.1
accumulator memory write data      402        -9.8
K/V memory write data              256        -84.9
scan inputs (SI)                   187        -11.1
memory address and controls        47         -27 to -53
clock-gate enables, tile inputs    16         -0.2 to -18.5
=================================  =========  =======================

Scan inputs are now a small share. The flop misses lie between gated
branches whose gates the tree reaches at very different times: the worst,
from a ring's return register to its read-capture register (-114 ps), is
launched 446 ps after the clock port at FF and captured at 655 ps, the capture
gate sitting behind seven delay buffers that the launch gate does not have.
The K/V value memory is clocked 201 ps after its target, so all 256 of its
write-data pins miss hold by up to 124 ps, and the rings that land late miss on
their write data for the same reason. Hold repair still stopped at the
resizer's buffer limit, after 15,421 buffers, with hold at -57.9 ps (first
build: -115.1 ps) and setup at -56.9 ps (TNS -2,710 ps).

Three changes to the tree were tried on the placed database, each measured by
the hold endpoints and their total before repair. Each trial built the tree on
one thread, so its baseline (4,915 endpoints) differs slightly from the flow's
tree on four threads (4,804):

======================================  ==========  ==============  ===================
tree                                    endpoints   hold TNS (ns)   register p5 to p95
                                                                    at SS (ps)
======================================  ==========  ==============  ===================
as the flow builds it                   4,915       -173.7          847 to 1,013
``-balance_levels``                     4,915       -173.7          847 to 1,013
``-no_insertion_delay``                 5,857       -264.5          655 to 873
each clock gate moved to the tap that   5,459       ``-``           902 to 1,021
puts its flops on the mean
======================================  ==========  ==============  ===================

None of them helped: balancing the gates' means narrowed the spread but moved
the launch and capture of the failing pairs apart, and the flop misses rose to
3,263. What remains is to place each memory's clock within a few picoseconds
of its target (which removes most of the 2,400 write-data misses), and to
balance the gated branches pair by pair where data crosses between them. These
trials are not part of the flow.

Global route of top-route-2 ran with the same layer adjustments and ended with
no overflow after 22 of the router's extra iterations (1 h 8 min of routing,
1 h 27 min for the stage on four threads), with usage M2 31.2%, M3 28.6%, M4
31.9%, M5 21.5%, M6 18.1% and M7 9.6%. The repair on it found 625 nets over
the slew limit (1,053 buffers) and resized 487 cells:

=========================  ==============  =============
figure (global route)      before repair   after repair
=========================  ==============  =============
setup WNS at SS            -541.4 ps       -254.5 ps
setup TNS at SS            -44,223 ps      -7,607 ps
hold WNS at FF             -168.0 ps       -150.7 ps
=========================  ==============  =============

The worst paths are again the broadcast to tile 7 (-254.5 ps) and tile 6
(-137.3 ps), the scan inputs that cross the die to tile 7 (-194.9 ps), and the
reset fan-out into u_drain (-217.9 ps to its clock gate's enable).


Detailed route and final database (top-route-2)
-----------------------------------------------

The detailed route read the tile's early abstract in place of the routed one,
so that it could start before the tile's views were written: the two differ
only in the extent of their M1 to M5 blockage, which the routed tile's
abstract takes to 106.94 by 107.63 um and the early one to 106.65 by 106.67 um
of the 107.73 um tile. A strip up to 0.96 um wide along each tile's north edge
and 0.29 um along its east edge was therefore open to the top's wires on M2 to
M5 where the tile has shapes of its own; the GDS of this run may carry shorts
or spacing errors there. The next run routes against the routed abstract
(the Makefile's default).

The router was held to one pass, on ten threads. It took 98 minutes (peak
memory 21.6 GB) and left 81,254 violations (first build: 120,408 after its
first pass). Its report lists at most 10,000 of each kind, 49,824 in all;
``scripts/route_drc_map.py`` counts them and draws them over the die
(``runs/abe_top_route_drc.png``)::

    by type:  Lef58EolKeepOut 10000, Metal Spacing 10000, Short 10000, Recheck 10000,
              Lef58SpacingEndOfLine 5514, Lef58CutSpacingTable 3544, Cut Short 765, Corner Spacing 1
    by layer: M2 19322, M3 11307, M4 10781, V3 2114, M5 1968, M6 1820, V4 1339, V2 515, M7 236, ...
    by region: standard-cell area 48383, over fakeram7_64x256 1077, over abe_tile 364
    densest 20 um windows (x0, y0: count):
         320.0     60.0: 2338
         340.0     60.0: 1828
         120.0     60.0: 1651

.. image:: abe_top_route_drc.png

Nearly every listed violation lies in the standard-cell area, and most of them
on M2 to M4. The densest windows are the 10.8 um band of rows between the
rings and the first row of tiles, which holds the repeaters of every net that
reaches the tiles and meets the pins on the south edges of tiles 0 to 3; the
ring channels and the logic rows along the south edge follow. Over the tiles,
where the top has only M6 and M7, there are almost none. A column of via
violations runs along the east edge of tile 2. Global route had left these
regions without overflow (M2 to M4 at 29 to 32% on average), so its capacity
model there is too generous for the pin density; widening the band under the
tile array, holding back more of M2 to M4 in it, and fewer hold buffers (the
tree's skew) are the causes to work on.

The final stage extracted the routed top with the platform's rules. In the
flow's own timing (both corners in one session), setup at SS is -227.4 ps
(TNS -8,381 ps) and hold at FF -132.7 ps; the worst setup paths are the reset
fan-out into u_drain (-227.4 ps to its clock gate's enable) and the broadcast
to tile 7 (-192.0 ps), and the worst hold paths run from the rings' chain
registers into u_out (-132.7 ps) and from the rings' capture registers into
their memories (-121.7 ps).

The GDS was streamed with the tile's GDS of run tile-route-2 merged in
(``build/abe_top/6_final.gds``, 321 MB; the memories have no layout and are
left as empty cells). The floorplan check on the final top passes with no
miss: SLVT 7.7% (6,521 of 84,655 standard cells), top signal layer M7 over
87,536 routed nets, supply up to M9, widest channel between tiles 8.1 um, 12
chains of the top's own (the longest 1,312 flops) and no cell outside the core.

.. image:: abe_top_final.png

The shift simulation (``scripts/scan_shift.sh top``, Verilator) passes through
all 60 chains of the final top netlist with the final tile netlist under every
tile instance: 0 of 60 chains failed, and none of the five synchronizer first
stages ends a chain.

First sign-off groups of the final top (top-signoff-partial-1)
--------------------------------------------------------------

The full ``signoff run`` of the top did not fit in the working session after
the detailed route. A run of its first groups was started on four threads
(``signoff run signoff/abe_top.toml --out build/signoff/abe_top_partial
--only lock,placement,size,structure,grid,parasitics,slack,corners,electrical,routing,ir -j 4``)
and was stopped after 36 minutes, with these groups finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    FAIL  structure    5 of 6 items passed, 110 s
            fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[10], haddr[11], haddr[12], haddr[13] and 32 more
    PASS  placement    4 of 4 items passed, 238 s
    PASS  grid         7 of 7 items passed, 1019 s

The 37 inputs are the AHB-Lite bits that the registers do not decode or that
the interface specification says are ignored (haddr outside [4:2], htrans[0],
hburst, hprot). They are now listed under ``[[allow]]`` in
``signoff/abe_top.toml`` with that reason, and ``--only structure`` then
passes (7 of 7, in its own output folder). Parasitics, slack, corners,
electrical, routing and IR drop had not finished when the run was stopped;
they, and the function, logic, DRC and LVS groups, wait for the top's full run.

Third build: clock chains and balanced gate groups (top-route-3)
----------------------------------------------------------------

The tree of top-route-2 left two causes of the hold misses: memories clocked
up to 201 ps from their target, for want of a tap within 100 um, and gated
branches whose registers arrived from 746 to 998 ps against a mean of 879 ps
at SS, because the tree builder balances the gates' inputs but not the delay
below each gate. The stage was also inconsistent in its wire model: the tree
was built with clock wires on M5, but reading the constraints again put the
platform's clock model back, so the sinks were matched, repaired and reported
on a model with 2.7 times the resistance. The tile's tree, built and timed on
M5, has a routed insertion delay of 309 ps at SS, within the 142 to 354 ps
that its tree stage estimated, so M5 is kept for the whole stage.

Each tile and memory is now clocked through a chain of its own, a launch
buffer beside a tap of the register tree, a repeater every 100 um and a sink
buffer beside the pin, so that any ungated tap can serve it. Then every group
of registers, by its clock gate or by its leaf buffer if ungated, that lies
more than 10 ps from the register mean is hung on a chain too. The taps are
chosen from an estimate, chosen again from measured arrivals for up to six
rounds, and the launch buffer's size and threshold flavour take up what is
left. 293 of 294 groups ended on chains, with 860 chain and sink buffers.

The stage was run with this script on the placed database of top-route-2 on
four threads, in a separate build folder, and its databases were taken into
the build; the make target reproduces them from the same inputs. Figures from
the stage and from one measurement script run on both trees (M5 clock model,
hold at FF before repair):

=====================================  ==============  ==================
figure                                 top-route-2     top-route-3
=====================================  ==============  ==================
memories from their target at SS       -38.6 to +200.9 -7.3 to +9.6
tiles from their target at SS          -47.8 to +22.5  -2.5 to +2.5
register groups from the mean at SS    -129 to +126    -8.5 to +19.7
hold endpoints at the tree             3,654           3,420
flop D pins among them                 1,537 (-33.0)   966 (-13.0)
hold buffers inserted                  15,421 (limit)  8,828
worst setup after repair               -56.9 ps        -45.6 ps
setup TNS after repair                 -2,710 ps       -225.6 ps
worst hold after repair                -57.9 ps        +1.2 ps
=====================================  ==============  ==================

The top-route-2 column of the tree rows is that tree measured again on the M5
model; its stage figures (last three rows) were read on the platform model.
The worst setup endpoints are now scan ports (``scan_out[43]`` and tile 7's
``scan_in[0]``). Rings 1 and 5 land 37.3 and 20.4 ps ahead of the registers,
inside the 20 to 40 ps of DR-8, ring 5 at its edge. Seven chain inputs have a
slew above 100 ps (worst 222 ps, under the 320 ps limit), and seven groups are
still more than 15 ps from the mean at FF. The memories' write data still
miss hold before repair (1,575 ring and 503 accumulator pins), because the
memory views ask for 50 ps of hold and the 30 ps lead at SS shrinks at FF.
Clock power and area of the added buffers were not evaluated.

Global route of top-route-3 (``make TOP_TILE_ABSTRACT=build/abe_tile/abstract_early
TOP_THREADS=4 top-global-route``, same layer adjustments) ended with no
overflow after 29 of the router's extra iterations, against 22 for
top-route-2, in 2 hours of routing and 2 hours 18 minutes for the stage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1651546        524717           31.77%             0 /  0 /  0
    M4             1754716        584310           33.30%             0 /  0 /  0
    Total         14107852       3076372           21.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1978126 um

On global-route parasitics timing is worse than in top-route-2, before and
after the repair stage (16 minutes):

=========================  ==============  ==============
figure (global route)      top-route-2     top-route-3
=========================  ==============  ==============
setup WNS at SS            -541.4 ps       -704.3 ps
setup TNS at SS            -44,223 ps      -113,319 ps
hold WNS at FF             -168.0 ps       -233.1 ps
after the repair stage:
setup WNS at SS            -254.5 ps       -293.3 ps
setup TNS at SS            -7,607 ps       -14,658 ps
hold WNS at FF             -150.7 ps       -220.3 ps
=========================  ==============  ==============

The chains and groups were matched on the M5 estimate of the clock wires,
and global route gives the chains their own layers and lengths, so the
balance found at the tree need not hold; the paths behind these figures have
not been read yet. The groups' arrivals on global-route parasitics, and a
second balancing pass after global route, are the next things to look at,
ahead of the detailed route.

Clock balance on global-route parasitics (top-balance-1)
--------------------------------------------------------

The arrivals of top-route-3 were read on its global-route database twice in
one session, first with the clock wires estimated on M5 as the tree stage
timed them, then on the global route's parasitics:

=================================  ==============  ==============
figure at SS                       M5 estimate     global route
=================================  ==============  ==============
register mean                      799.2 ps        974.0 ps
register arrival change            ``-``           +174.7 ps mean, 65.5 ps s.d., up to +433.9 ps
chain landings about the mean      ``-``           -183.8 to +255.0 ps
=================================  ==============  ==============

The stage delays that grow most are the chains' own wires. The global route
detours them, mostly in the band between the rings and the tile array (y of
50 to 100 um), where its extra iterations cleared the overflow::

    clkbuf_chain_clkbuf_leaf_115_clk_regs_0_out    62 um apart    349.98 um routed
    clkbuf_chain_clkbuf_leaf_63_clk_regs_3_out    198 um apart    285.57 um routed
    clkbuf_chain_g_ring4_..._quarter_gate_u_icg_1_out  80 um apart  273.03 um routed

Over the guides, clock nets were 1.48 times their half-perimeter and signal
nets 1.24 times (a tenth of the signal nets sampled), and 84 clock nets more
than twice it, 73 of them in that band. Routing the clock nets on upper
layers alone would not avoid it, since the chains already run on M6 and M7
and M6 carries the band's east-west demand.

A new stage after global route (``flow/abe_top/clock_balance.tcl``, make
target ``5_1_clock_balance.odb``) moves each chain that lands more than 10 ps
from the register mean to the tap that its measured excess predicts, routes
the changed nets again incrementally, and repeats, with the window widened to
20 ps after four rounds. Each chain then returns to the best tap it has
tried. It was run on the global route of top-route-3 on three threads:

====================================  ==============  ==============  ==============
figure (global route)                 top-route-3     4 rounds        8 rounds
====================================  ==============  ==============  ==============
chain landings about the mean         -183.8/+255.0   -44.0/+51.5     -29.8/+56.1
chains beyond 20 ps (of 313)          244             39              30
setup WNS at SS                       -704.3 ps       -498.5 ps       -513.6 ps
hold WNS at FF                        -233.1 ps       -132.6 ps       -132.6 ps
run time                              ``-``           450 s           656 s
after the repair stage:
setup WNS at SS                       -293.3 ps       ``-``           -265.4 ps
setup TNS at SS                       -14,658 ps      ``-``           -5,290 ps
hold WNS at FF                        -220.3 ps       ``-``           -132.6 ps
====================================  ==============  ==============  ==============

The hold misses left are inside gated subtrees, which the chains do not
reach. The worst (-132.6 ps) is a scan path between two registers under the
same gate, ``u_tree.g_lane[1].u_lane.decode_clk``, whose leaf buffers differ
by 146 ps at FF because the global route detours one leaf's input net::

    41.9  490.6 ^ clkbuf_1_1_0_u_tree.g_lane[1].u_lane.decode_clk/Y (BUFx12_ASAP7_75t_L)
   168.3  658.8 ^ clkbuf_leaf_10_u_tree.g_lane[1].u_lane.decode_clk/Y (BUFx8_ASAP7_75t_L)

The worst setup path is the core reset's fan-out from
``u_reset_sync.stage[1]`` to ``u_drain``, 16 repeaters and 1,162 ps of data
path across the die, which no tree can close. It needs the reset to reach
each unit through a register of its own near that unit, a change to the RTL
that the sign-off reports (top-signoff-1 and this run) give as the reason.
Flat synthesis merges such equal registers, so the replicas must be kept
apart in synthesis; that has not been done yet. The next misses are scan
ports of tiles 3 and 7 and the broadcast into tile 7.

A trial of the global router's other engine (``global_route -use_cugr``) on
the tree of top-route-3 ended in 74 seconds of routing with 67,138 overflow
and setup -1,683.5 ps at SS, so it was not followed.

Fourth build: new grid, balance after global route, hold repair (top-route-4)
-----------------------------------------------------------------------------

The top was built again from its floorplan (``make top-global-route
TOP_THREADS=4``) with the grid of top-grid-1, the clock balance stage after
global route and hold repair in the repair stage, against the views of the
routed tile of tile-route-3. Synthesis was not run again.

The tree stage landed every tile within 3 ps of its target, every memory
within 3.3 ps and every register group within -13.9 to +16.0 ps of the mean
on the M5 estimate, with 11,437 hold buffers (setup -24.8 ps, TNS -114 ps,
hold +1.0 ps). Global route ended with no overflow after 12 of the router's
extra iterations, in 26 minutes of routing (2 hours with the old grid), and
with 4% less wire::

    M2             1626122        508490           31.27%             0 /  0 /  0
    M4             1731361        543774           31.41%             0 /  0 /  0
    M6             2730898        563178           20.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1899772 um

====================================  ==============  ==============
figure (global route, SS and FF)      top-route-3     top-route-4
====================================  ==============  ==============
chains beyond 20 ps, routed           244 of 313      178 of 312
chains beyond 20 ps, balanced         30 of 313       7 of 312
setup WNS, balanced                   -513.6 ps       -556.4 ps
hold WNS, balanced                    -132.6 ps       -97.3 ps
after the repair stage:
setup WNS                             -265.4 ps       -137.2 ps
setup TNS                             -5,290 ps       -2,898 ps
hold WNS                              -132.6 ps       -35.9 ps
hold buffers of the repair stage      none            4,304
====================================  ==============  ==============

The top-route-3 column is run top-balance-1. After its eighth round the
balance stage had only 2 chains beyond 20 ps (-21.3 to +20.4 ps); the return
of each chain to its best tap measured in earlier rounds then left 7, since
those measurements were made among other routes.

The worst setup paths are the broadcast into tile 7 (-137.2 ps, with 186 ps
of setup time at the tile's input) and the reset fan-out into the rings and
the accumulator (-134.6 ps to ``g_ring[7]``). The worst hold paths run from
the tree adder's sums into the accumulator (-26.1 ps). The detailed route of
this build was not started: the tile's final views changed after it began
(run tile-eco-4), so the top's next build starts again from its floorplan.

Detailed route of the fourth build against the final tile (top-detail-1)
------------------------------------------------------------------------

The global-route database of top-route-4 was routed in detail against the
routed abstract of the final tile (tile-eco-4), on eight threads, with the
router allowed to run to convergence, to see how far the band and channel
congestion of top-route-2 had moved. The first pass took 103 minutes and left
more violations than top-route-2's single pass (81,254)::

    [INFO DRT-0199]   Number of violations = 97945.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0      2  17709    791   4240    135   9698    109    756     24   2302
    eolKeepOut           0      0  13783      0   5963      0   9399      0   1632      0    623
    Recheck             24      0   5365      0   3741      0   1104      0    277      0    151
    Metal Spacing       73      0   4103      0   2718      0    805      0    283      0    839

The second pass had brought the count only to 88,733 at 20% after 16
minutes, so the run was stopped. Most of the violations are on M2 to M4, as
in top-route-2. The global route that fed it reported no overflow, so its
capacity model, with 25% of M2 and M3 and 15% of M4 held back, does not
predict what the detailed router can realize in the south half of the die.

Fifth build: pin strip, two-corner tree and leads (top-route-5)
----------------------------------------------------------------

The fifth build started again from the floorplan, with the RTL of commit
8f9a684 (a reset register per unit) and the flow of commit 7602bfb: eight rows
under tile row 0 removed as a pin strip, clock chains balanced against the
worse of the SS and FF errors, memories clocked 45 ps ahead at SS and 35 ps at
FF, the broadcast's register groups 60 and 35 ps ahead, and clock nets routed
on M5 to M7. It ran on seven threads against the views of tile-eco-4.

The placement's global-route trial found 238 congested tiles, 117 of them in
the south band, and 3,699 cells were moved out of the tile array before
legalisation. The tree put its groups at -18.5 to +63.6 ps of the register mean
at SS (23 beyond 20 ps) and -6.5 to +31.7 ps at FF (15 beyond), and the tiles'
registers at -7 to -29 ps at SS and +10 to +37 ps at FF. Hold endpoints before
repair, by class:

============================  ===========================  ===========================
class                         trial tree on top-route-4    top-route-5
                              (lead 30 ps SS, 20 ps FF)    (lead 45 ps SS, 35 ps FF)
============================  ===========================  ===========================
memory inputs                 1,791 (worst -32.9 ps)       1,027 (worst -24.7 ps)
register to register          1,875 (worst -60.9 ps)       1,456 (worst -78.7 ps)
under clock gates             ``-``                        3
hold buffers of the tree      8,054                        5,308
============================  ===========================  ===========================

top-route-4 had inserted 11,437 hold buffers at the tree. After the tree's
repair setup was -44.4 ps (TNS -207.9 ps) and hold +1.4 ps; the stage took
1,643 s. The global route had reached its 17th extra iteration of 50 (against
12 to convergence in top-route-4) when the machine it ran on was replaced, and
its databases were lost, so neither its overflow nor its timing on routed
estimates was read. A rejected trial before it hung the memories' chains on
the gated nets of their write flops: the K/V memory's clock then arrived with
344 ps of wire behind it, memory hold missed by 209 ps and repair inserted
14,381 buffers, with setup at -203.9 ps.

Sixth build: band cleared, realistic capacity (top-route-6)
------------------------------------------------------------

The sixth build runs from synthesis on a new machine, with the RTL of commit
8f9a684 and the flow of commit 00df600, against the views of the tile rebuilt
in the same session (its rebuild reproduced tile-eco-4 pass for pass, see
``runs/tile_signoff.rst``). Synthesis gave 56,324 cells. It ran on seven
threads from the tree on.

Cell density (finding 1). The earlier records' 74% is the design utilization
that the flow prints, which counts the tiles and memories with the cells.
``scripts/local_density.py`` divides cell area by row area instead:

=====================================  ===============  ===============  ===============
figure                                 global place     placed           after the tree
=====================================  ===============  ===============  ===============
cells                                  65,137           73,129           83,290
cell area / row area                   9,403 / 40,504   11,233 / 40,504  12,448 / 40,504
                                       um2 (23.2%)      um2 (27.7%)      um2 (30.7%)
share of cell area in 10 um bins       0.1%             3.7%             8.3%
over 70% of their rows
densest bin with a quarter of rows     ``-``            94% (ring 1's    96% (ring 1's
                                                        channel)         channel)
=====================================  ===============  ===============  ===============

The top is not dense on average; its cells crowd where the placer put them.
On the first placement of this session, 3,611 cells left over the tiles by
global placement were moved straight down into the 6 um of rows between the
rings and the pin strip, whose bins then held 80% to 101% of their rows in
cells, and 9.6% of all cell area sat in bins over 70%. The placement stage now
spreads those cells in x order over 103 levels, two rows apart, from the band
to the foot of the ring row (``flow/abe_top/place_detail.tcl``); 3,699 were
moved in this build, the band's densest bin fell to 73%, and the share over
70% to 3.7%. The hot spot left is the channel of ring 1, beside tile 0's
column, which took most of the cells evicted from over tile 0.

Capacity. The placement's global-route trial with the flow's new hold-back
(M2 and M3 50%, M4 30%, M5 20%, M6 and M7 15%) used M2 to M4 at 33 to 39%
and left 528 edges over after ten iterations, 375 of them east-west on M6
over the rings (at most 3 wires too many on an edge).

Tree. The groups landed at -12.5 to +24.0 ps of the register mean at SS (5
beyond 20 ps) and -8.7 to +12.1 ps at FF (none beyond), against 23 and 15
beyond in top-route-5. Hold endpoints before repair: memory inputs 975 (worst
-21.9 ps), registers 1,895 (worst -58.8 ps). Repair inserted 5,805 hold
buffers and left setup -99.4 ps (TNS -967.7 ps) and hold +1.6 ps; the stage
took 602 s.

Global route. The stage started at 14:43 on seven threads. Pin access found
an access point for every one of the 245,949 cell pins and 6,663 macro pins.
With the new hold-back the derated resources are M2 1,077,320, M3 1,312,701,
M4 1,391,666, M5 1,669,953, M6 2,489,085 and M7 3,617,427 (reductions of 52,
51, 33, 26, 23 and 22%). The router went into extra iterations to remove
overflow and was in its 38th of 50 at 17:06, after 2 hours 23 minutes (12
extra iterations and 26 minutes in top-route-4). It does not print its
overflow between iterations, so its progress could not be read while it ran;
the placement trial's 375 M6 edges over the rings were the likeliest holdout.

The global route then converged: no overflow on any layer after 40 extra
iterations, in 9,412 s (2 hours 37 minutes), with 2,192,705 um of wire (1.9 m
in top-route-4). Usage with the new hold-back::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1077320        427589           39.69%             0 /  0 /  0
    M3             1312701        522760           39.82%             0 /  0 /  0
    M4             1391666        597304           42.92%             0 /  0 /  0
    M5             1669953        631177           37.80%             0 /  0 /  0
    M6             2489085        604711           24.29%             0 /  0 /  0
    M7             3617427        614182           16.98%             0 /  0 /  0
    Total         11558152       3397723           29.40%             0 /  0 /  0

On the global route's parasitics, before the balance and repair stages, setup
is -3,441.6 ps at SS (TNS -322,543 ps) and hold -422.3 ps, against -556.4 ps
balanced in top-route-4. The paths were not read before the session's work
was landed; the clock nets, now free to use M4, and 15% more wire are the
first suspects, and the balance stage that follows had not run. So the
capacity change buys a global route without overflow under a realistic
hold-back, at a cost in timing that is not yet understood.

Seventh build: early start, router rules for run time, resistance-aware layers (top-route-7)
-------------------------------------------------------------------------------------------

The machine was replaced again before this session, with every database of
top-route-6 lost. The top was built from synthesis with the RTL of commit
8f9a684 and the flow of commit 1e6a3ba while the tile was rebuilt beside it
(tile-rebuild-2). To start the top without waiting the tile's 100 minutes, its
floorplan, placement, tree and global route used the tile's early views, written
from the tile's global route 16 minutes into the rebuild (``make
tile-views-early``); the balance, repair and detailed-route stages read the final
tile views. Those differ from the early ones in clock insertion by 3 to 10 ps
(SS 218.0/290.2 ps final against 225.9/293.4 ps early, FF 133.9/176.0 against
138.9/186.9 ps), which the balance stage measures after global route. The
floorplan, placement and tree stages ran on four and six threads, beside the
tile's eight.

Synthesis gave 56,324 cells again (76 s). Global placement took 464 s and
legal placement 77 s, with 3,706 cells moved out of the tile array. The tree
(536 s) put its 301 groups at -15.3 to +37.7 ps of the register mean at SS (23
beyond 20 ps) and -8.2 to +20.5 ps at FF (1 beyond). Hold endpoints before
repair: memory inputs 764 (worst -24.8 ps), registers 1,178 (worst -77.6 ps),
under clock gates 3; repair inserted 3,814 hold buffers (5,805 in top-route-6,
11,437 in top-route-4) and left setup -107.9 ps and hold +1.5 ps.

Global route: the router's own loop. The first global route of this build ran
its 15 extra iterations (a cap set at this build, against the default 50) in 20
minutes, then printed ``GRT-0273 Disabled NDR (to reduce congestion)`` for one
root net of the tree and started all 15 iterations again, ten minutes a round,
once for each such net. The tree builder gives 294 nets double spacing, so
the loop could have run for two days. It was stopped after two rounds, and the
stage now takes the rule off every net before routing
(``flow/abe_top/global_route.tcl``). Top-route-6, with the default of 50
iterations, had reached no overflow after 40 of them in 2 hours 37 minutes
(about 3.7 minutes an iteration, against about 1.3 here; why its iterations
were slower was not read), so the loop was met only with the cap; whether it also ran
in top-route-6 is not known, since that log was lost with its machine.

The global route then ended in 32 minutes with 474 overflow left (M4 199, M6
217, M2 48), 1,962,062 um of wire, setup -1,130.2 ps (TNS -57,415 ps) and hold
-116.1 ps at FF. The worst path is the broadcast into tile 7::

     2   47.6   94.9  874.2 1914.1 ^ wire28129/Y (BUFx16f_ASAP7_75t_R)
     1   49.6   78.9  680.3 2781.3 ^ wire28127/Y (BUFx16f_ASAP7_75t_R)
               363.6  117.9 2899.3 ^ g_tile[7].u_tile/bc_data[220] (abe_tile)

The repeater's net before the 874 ps stage runs from y = 46 um up to the pins of
tile 4 in the channel under tile row 1 (y = 198 um) and along the rings; its
guides hold 251 um on M3 (36 ohm/um in the platform's wire model), 128 um on M5,
97 on M4 and only 20 on M7 (12.5 ohm/um): about 15 kohm and 100 fF. Global route
with resistance-aware layer assignment for the tenth of nets with least slack
(``-resistance_aware -critical_nets_percentage 10``), from the same tree:

=================================  ==============  ==============
figure at global route             default         resistance-aware
=================================  ==============  ==============
setup WNS at SS                    -1,130.2 ps     -854.5 ps
setup TNS at SS                    -57,415 ps      -32,717 ps
hold WNS at FF                     -116.1 ps       -75.6 ps
overflow (M2, M4, M6)              474 (48, 199,   325 (41, 79,
                                   217)            201)
wire                               1,962,062 um    1,955,261 um
run time                           1,930 s         2,116 s
=================================  ==============  ==============

The flow takes the option from commit cfd122b on. The incremental route after
the repair stopped on the overflow left for the detailed router (GRT-0116), so
the incremental routes of the balance, repair and ECO stages now accept it.

On the default route, the balance stage took the chains from -125.2/+119.0 ps
about the register mean (173 of 321 beyond 20 ps) to -52.0/+54.5 ps (21 beyond)
at SS in eight rounds (251 s), and the repair stage took setup from -1,147.3 ps
to -308.7 ps with 1,035 repeaters of long wires, to -176.3 ps by resizing (the
worst now a scan input of tile 7), and hold to +4.0 ps with 3,102 buffers.

On the resistance-aware route, which the flow now takes, the balance stage took
the chains from -99.0/+70.0 ps (97 of 321 beyond 20 ps) to -58.9/+51.4 ps (14
beyond) at SS and -14.3/+51.2 ps (8 beyond) at FF in 248 s. The repair stage
(1,887 s on five threads) took setup from -826.3 ps to -239.8 ps with 961
repeaters and to -146.3 ps by resizing, then inserted 300 hold buffers (hold
-97.4 ps to -34.8 ps, stopped by its buffer limit), and after its incremental
route read setup -269.5 ps (TNS -2,161.9 ps) and hold -37.8 ps. The worst
paths are the broadcast into tile 7 (-269.5 ps: the launch register's clock
arrives at 777 ps, the data takes 1,233 ps through seven repeaters to the
tile, whose SS view asks 187.5 ps of setup), its update index into tiles 7 and
6 (-224.9 and -111.2 ps), and scan inputs and outputs of tiles 6 and 7 (-153.5
to -46.7 ps), so the broadcast needs the planned tree on M6 and M7 of finding
4, which has not been built.

Detailed route. The router ran on fourteen threads against the routed tile's
abstract, with the flow's cap of 24 passes. Its first pass took 13.5 minutes
(103 minutes on eight threads in top-detail-1) and left 69,038 violations
against 97,945 in top-detail-1; the next passes brought them down fast::

    pass      0       1       2       3
    left      69,038  9,884   6,702   2,317

After the second pass, 9,652 of the 9,884 violations lay in the
standard-cell area, most of them on M4 (3,719) and M2 (2,794), and the densest
20 um windows were all in the band under tile row 0 (y = 60 to 80 um), at x =
220 to 340 um and 440 to 480 um, up to 1,236 in one window, where the
broadcast and the row-0 tiles' pins meet (``runs/abe_top_route_drc_pass1_top-route-7.png``,
drawn by ``scripts/route_drc_map.py``).

The router's count after each pass, on fourteen threads::

    pass   0       1       2       3       4       5       6       7       
    left   69,038  9,884   6,702   2,317   1,636   1,188   1,005   913     

    pass   8       9       10      11      12      13      14      15      
    left   803     684     491     257     240     199     171     168     

    pass   16      17      
    left   158     582

After the ninth pass (8), 550 of the 803 violations left lay in one 20 um
window of the band, x = 240 to 260 um and y = 60 to 80 um, and 225 more in the
two windows beside it. That window, above one of the ring memories and under
tile 1, holds 322 hold buffers and 120 wire repeaters. The hold buffers stand in
chains (216 of them drive another hold buffer) that end on the D and scan
inputs of 64 registers and on 52 gate inputs, so they come from hold repair
on register inputs, not on memory inputs; the window's other cells belong to
rings 2 and 3, the accumulator and the tree adder. The repeaters carry the
broadcast into tile 1 (40 of its ``bc_data`` pins) and tile 1's scan input.
After the sixteenth pass (report 15), 154 of the 168 violations left were in
that one window and 10 in the window beside it, on M4 (54), M2 (44) and M6
(26): the router clears the rest of the die and stalls there.
The next fixes at that place are to find which clock groups those registers
hang on and balance them closer, so that their hold chains are not needed,
to keep what chains remain out of the band, and the
planned broadcast tree on M6 and M7 of finding 4, which also carries the worst
setup paths.

The session's stop ended the stage during its 19th pass (393 violations left at
90% of that pass), after 1 hour 56 minutes; the router writes its database only at
its end, so none was written. Its fewest violations were 158, after the 17th pass,
and 582 after the 18th, where the router's schedule widens its search. The ECO
stage, the final database, GDS, views and sign-off of this top have not run.
Stage times in seconds: synthesis 76, floorplan 13, grid 100, scan 86,
global placement 464, placement 77, tree 536, global route 2,116, balance
248, repair 1,887, detailed route ended by the session's stop after 6,960 (19th pass).

How the run was made. ``make tile-abstract tile-gds TILE_THREADS=8`` built the
tile; ``make tile-views-early`` wrote its early views once the tile's global
route existed; ``make build/abe_top/5_1_global_route.odb
TOP_TILE_ABSTRACT=build/abe_tile/abstract_early TOP_THREADS=6`` built the top
to its first global route. The resistance-aware global route (the flow of
commit cfd122b), its balance, repair and detailed route ran the stage scripts
of ``flow/abe_top`` in a build folder of their own from the same tree, with
the final tile views for timing, on four, five, five and fourteen threads; the
detailed route ran with ``TOP_ROUTE_PASSES`` at 24, the flow's own cap.
The Makefile does not yet start the top on the tile's early views by itself;
doing so is what lets the top's build run beside the tile's in ``make
signoff``.
A first start of the detailed route, held to three passes, was stopped during
its second pass once the passes proved short, and the stage was started again
with the cap of 24; both starts left 69,038 violations after the first pass.
