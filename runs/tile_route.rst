Tile clock tree and routing
===========================

The placed tile of run tile-place-1 (RTL of commit 5dabb5b, which is unchanged
in the tile since 008c49b) was taken through the tile's own clock-tree, global
route, detailed route and final stages (``make tile-gds``, eight threads).
Slack is at SS with 5% OCV and the specification's uncertainties, and hold at
FF. Figures before detailed routing use wires estimated from placement or from
the global route.

Clock tree
----------

The tree is built on M2 to M5 with LVT BUFx4, BUFx8 and BUFx12, with clock
wires estimated on M5. The tree builder puts the tile's 95 clock gates on a
tree of their own and balances the gated branches against the free ones with
16 delay buffers. Register clock arrivals at SS span 300 to 369 ps (median
340 ps).

The first tree run failed setup on the broadcast inputs only::

    Startpoint: bc_data[183] (input port clocked by clk)
    Endpoint: data[183]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                 -93.9   slack (VIOLATED)

The capture flops of the inputs sit on the free branch, which is 38 ps ahead
of the mean at SS but 32 ps behind it at FF, since the delay buffers that
balance it scale differently from the gated branches. With the input hold
budget at 0, hold repair put five buffers on each such input, which took the
20% of the period that the port budget leaves to the tile. Every tile input is
driven by a top flop through repeaters, so the tile's function SDC now takes
its inputs at least 3% of the period (35.3 ps) after the mean arrival, and
the top's hold checks hold that bound through the tile's hold arcs. The hold
margin was also lowered from 15 ps to the 8 ps that flat timing needs.

=================================  ============  ============  ============
figure                             margin 15 ps  margin 8 ps   margin 8 ps,
                                                               inputs 3%
=================================  ============  ============  ============
setup WNS at SS                    -93.9 ps      -62.2 ps      +52.4 ps
setup TNS at SS                    -14,309 ps    -6,286 ps     0
hold WNS at FF                     +13.2 ps      +5.3 ps       +5.3 ps
hold buffers                       5,897         3,453         2,577
cells                              60,849        58,405        57,529
utilization                        71.2%         69.6%         69.0%
accumulate loops at SS             +107.2 ps     +107.2 ps     +107.2 ps
=================================  ============  ============  ============

Global route
------------

Global route on M2 to M5 with 25% of each layer held back has no overflow
(usage M2 56.9%, M3 54.5%, M4 27.6%, M5 15.9%). After repair on global-route
parasitics, with 213 more hold buffers:

=========================  ==========
figure                     value
=========================  ==========
setup WNS / TNS at SS      +9.8 ps / 0
hold WNS at FF             +1.0 ps
accumulate loops at SS     +63.1 ps
cells                      57,742 (SLVT 307, 0.5%)
utilization                69.1%
=========================  ==========

Detailed route
--------------

Fillers and decaps of every threshold flavour are placed before the detailed
router; the first run stopped at the filler step (DPL-0050, no fillers for
the LVT implant) when only RVT fillers were listed.

The first detailed route, with fillers and decaps placed before it, was
stopped after three passes of about 40 minutes each with 5,806 violations
still open. The decaps' M1 obstructions were suspected and both were moved
after the router, as the platform's own flow does, but the second run showed
the same counts, so they were not the cause. The router is now held to four
passes for this first full pass, on twelve threads:

======  ===========  ===============
pass    violations   time (minutes)
======  ===========  ===============
0       26,542       33
1       6,818        30
2       6,034        28
3       1,061        23
======  ===========  ===============

The 1,061 violations left after the fourth pass are end-of-line keep-outs
(409), metal spacing (315), shorts (220), end-of-line spacing (74) and cut
spacing (43), on M2 (503), M3 (322), M4 (187), V3 (35) and M5, V2 and V4 (14).
No antenna violation was found. The count fell by five in the last pass, so
more passes will likely close most of them.

Global route left M2 and M3 at 57% and 55% of their capacity and M4 and M5 at
28% and 16%, which matches where the violations are. A
global-route trial that held back half of M2 and 40% of M3 to move wires up
overflowed and was stopped. More passes, or a layer split that moves wires
from M2 and M3 to M4 and M5 without overflow, is the next step for the tile.

Final database
--------------

The final stage writes the database, DEF and netlist, extracts parasitics with
the platform's rules and streams out the GDS (``build/abe_tile/6_final.gds``,
all cells matched to their layouts). With the extracted parasitics, in the
flow's own timing at SS and FF:

=========================  ==========
figure                     value
=========================  ==========
setup WNS / TNS at SS      +30.3 ps / 0
hold WNS / TNS at FF       -0.4 ps / -0.4 ps
accumulate loops at SS     +101.7 ps
cells                      57,742 (SLVT 307, 0.5%)
router violations          1,061
=========================  ==========

These figures come from the flow's timing, not from sign-off, which has not
run on the tile yet. The timing views of the routed tile give an insertion
delay of 298 ps at SS, 11 ps less than the early views from the global route,
which the top's tree was built against. The scan shift simulation passes
through all six chains of the final netlist (1,160 or 1,161 flops each, 0
errors). The picture of the final tile is ``abe_tile_final.png``.

Sign-off timing (partial)
-------------------------

``signoff run signoff/abe_tile.toml --only timing`` was started on the final
tile (run tile-signoff-timing-1) and had reported these groups when this pass
ended; its clocks, sdc, constrained and exceptions checks had not reported::

    FAIL  electrical   7 of 13 items passed, 222 s
            fail slew/func/SS: 18 pins over; worst u_dq_file/place2621/A 0.3471 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst u_dq_file/place2041/A 0.3581 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 224 s
    FAIL  slack        27 of 30 items passed, 226 s
            fail hold/shift/SS: -0.016049 ns (at least 0), scan_in[1] to u_row_store/g_word[6].value[5]$_DFF_P_/SI; 222 of 14003 endpoints miss
            fail hold/shift/TT: -0.018547 ns (at least 0), bc_data[78] to data[78]$_DFF_P_/D; 289 of 14003 endpoints miss
            fail hold/shift/FF: -0.020474 ns (at least 0), bc_data[138] to data[138]$_DFF_P_/D; 292 of 14003 endpoints miss
    PASS  corners      11 of 11 items passed, 226 s

Setup and hold pass in the function mode at every corner. The shift-mode hold
misses are on the inputs, because the shift SDC still takes them at 0 after
the mean clock where the function SDC takes 3% of the period, and on scan
inputs. The slew misses are on placement repeaters inside the dQ register
file, whose limit comes from the libraries (0.32 ns).

Second build: six router passes (tile-route-2)
----------------------------------------------

The machine that held the first build was replaced, and the tile was built
again from synthesis with the committed scripts (``make tile-abstract``, back
end on twelve threads), with one change: the router is held to six passes
instead of four, since the count was still falling steeply at the fourth. The
tree and repair came out slightly different from tile-route-1 (57,751 cells
after global route against 57,742), and the flow's own timing after global
route read setup -15.4 ps and hold +1.5 ps.

======  ===========
pass    violations
======  ===========
0       27,386
1       6,706
2       6,163
3       991
4       523
5       279
======  ===========

The detailed route took 2 h 38 min (peak memory 20.6 GB); the whole tile,
synthesis to hand-off views, about 3 h 20 min. No antenna violation was found.
With the extracted parasitics, the final stage read setup +1.3 ps at SS, hold
+0.5 ps at FF and the accumulate loops +132.9 ps, in the flow's own timing.
Stage times (``run time`` lines of the logs): synthesis 241 s, global placement
549 s, repair and legal placement 203 s, tree 257 s, global route 709 s,
detailed route 9,508 s, final 243 s, views 67 to 75 s a corner.

The abstract written from the routed tile blocks M1 to M5 up to 106.94 by
107.63 um; the early abstract, from the global route, up to 106.65 by
106.67 um. The top of run top-route-2 was routed against the early abstract
(see the top's record).

ECO on the routed tile (tile-eco-1)
-----------------------------------

A stage on the routed database (``make tile-eco``) was added to clear the
router's last violations and the slew failures without a new route of the
whole tile. All 279 open violations of tile-route-2 lie in the dQ register
file, 102 of them along the root nets of the 64 word clock gates, which the
tree builder routes with double spacing. The stage takes that rule off the
register file's 130 clock nets, repairs slew (20% margin) and hold on wires
extracted from the routed database, places only the new and resized cells,
and routes again the nets that changed or that the router named (670 nets),
with every other net's guides cleared so that its wiring stands.

Two faults were found on the way. Extraction in the same session orders the
wires and drops the router's patches: the first run met 842,876 violations
halfway through the router's first pass and was stopped, and extraction now
runs in a session of its own. The ECO route also stops with DRT-1231 (a pin
without access point) on an untouched net, ``u_return_packer/_227_`` at
(93.0, 5.5) um, in the router's third pass. The stage then routes that net
and the kept nets whose guides cover the pin again, but its first attempt at
this failed on a script error, since fixed.

======================  ==============  ==================  ==================
router pass             tile-route-2    trial, route only   tile-eco-1
                        (whole tile)    (271 nets)          (670 nets)
======================  ==============  ==================  ==================
first                   27,386          3,814               5,806
second                  6,706           457                 673
third                   6,163           stopped, DRT-1231   stopped at 70% (656),
                                                            DRT-1231
======================  ==============  ==================  ==================

The repair found 20 slew violations on the flow's extraction (sign-off found
41 on its own) and put 22 buffers on 19 nets, resized 3 cells, and added 178
hold buffers for the 8 ps margin. Each pass of the ECO route still sweeps the
whole die, about 25 minutes for the first two on six threads (peak memory 20
GB), so a run of twenty passes needs most of a working session. The final
stage still reads the router's database, and the tile's open items stand as in
run tile-signoff-3.

A second run (tile-eco-2) with the guide restore fixed repeated the first
exactly (5,806, then 673 violations) and met DRT-1231 at the same pin in the
third pass. The stage then routed that net and the eight kept nets whose
guides cover the pin again, and started the router anew. That second attempt
begins again from the unrouted state, so each DRT-1231 costs the passes
before it (about 75 minutes here). The run was stopped at the end of the
working session, in that second attempt's pin access.

Third build: default spacing in the dQ register file (tile-route-3)
-------------------------------------------------------------------

Three changes were made for this run, which starts from the tree of
tile-route-2. The global route takes the tree builder's double spacing off
the dQ register file's 130 clock nets, since most of tile-route-2's last
violations lay along the word clock gates' nets. The repair after global
route keeps a slew margin of 20% and a capacitance margin of 10% against the
sign-off extraction. The router may run up to ten passes, and stops early
once no violation is left. The back end ran on twelve threads.

Global route has no overflow (M2 56.8%, M3 54.2%, M4 27.2%, M5 15.5%).
After its repair, with 305 hold buffers, setup is -6.9 ps at SS (TNS
-13.4 ps) and hold -0.5 ps at FF on global-route parasitics. The router
converged in seven passes, in 73 minutes against 2 hours 33 minutes for six
passes before:

======  ==============  ==============  =================
pass    tile-route-2    tile-route-3    time (minutes)
======  ==============  ==============  =================
0       27,386          23,901          16
1       6,706           5,206           20
2       6,163           4,366           16
3       991             263             8
4       523             20              2
5       279             3               2
6       ``-``           0               1
======  ==============  ==============  =================

In the flow's timing of the final database, with extracted parasitics,
setup is +15.8 ps at SS, hold -2.0 ps at FF and the accumulate loops
+127.8 ps, with 57,721 cells (SLVT 354, 0.6%). The sign-off of this database
is run tile-signoff-4 (``runs/tile_signoff.rst``).

ECO on the clean route (tile-eco-3 and tile-eco-4)
--------------------------------------------------

The ECO stage was run on the routed database of tile-route-3. On wires
extracted in a session of their own it found 11 nets over the slew limit
with its 20% margin and put a buffer on each, found no setup miss, and put
157 hold buffers on the endpoints under the 8 ps margin; 168 cells were
added, resized or moved, and 336 nets had to be routed again.

In tile-eco-3 only those nets were routed, among the kept wires of the rest.
The router stopped in its first pass on a pin without access
(``u_dq_file/g_word[9].value[18]$_DFF_P_/SE``, DRT-1231), started again with
28 more nets, and then stalled: 3,151, 1,402, 1,349, 1,268, 1,261 and 1,256
violations after six passes. It was stopped.

The stage now clears every signal wire after the incremental global route
and routes the whole tile again from its guides, as the first build did. In
tile-eco-4 that converged in eight passes and 69 minutes (24,703, 4,910,
4,305, 249, 8, 5, 5 and 0 violations), and the whole stage took 77 minutes
on eleven threads. In the flow's timing of the final database, with
extracted parasitics, setup is +13.9 ps at SS, hold +3.9 ps at FF and the
accumulate loops +134.7 ps, with 57,889 cells (SLVT 354, 0.6%). The scan
shift simulation passes through all six chains of the final netlist, and the
floorplan check passes on the final layout with no miss.
