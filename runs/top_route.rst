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
