Closure burn-down
=================

The tables follow each violation class of abe_tile and abe_top through the
runs that measured it on a routed or globally routed layout, with the oldest
run on the left. A cell gives the count and then the worst figure, and ``-``
means that the run did not measure the class. Setup is read at SS and hold at
FF, each the worse of the function and shift modes.

abe_tile
--------

.. list-table::
   :header-rows: 1

   * - class
     - limit
     - tile-route-1
     - tile-signoff-timing-1
     - tile-signoff-1 and -2
     - tile-route-2
     - tile-signoff-3
     - tile-eco-1
     - tile-eco-2
     - tile-route-3
     - tile-signoff-4
     - tile-eco-3
     - tile-eco-4
     - tile-signoff-5
     - tile-signoff-6
     - tile-signoff-7 (rebuild)
     - tile-signoff-8 (second rebuild)
   * - routing (router violations left)
     - 0
     - 1,061
     - ``-``
     - 822
     - 279
     - 204
     - 656 (stopped at 70% of the third pass)
     - 673 (stopped after the second pass)
     - 0
     - 0
     - 1,256 (stopped after six passes)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC markers (largest rules)
     - 0
     - ``-``
     - ``-``
     - 46 in 5 rules (M4 spacing 28, M4 bends 14, M5 spacing 2, V4 spacing 2)
     - ``-``
     - 4 in 1 rule (M4.S.2 4)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - 0
     - 0
     - 0 (36 windows; 13,274 markers in rules that stock blocks break, not judged)
     - 0 (36 windows; 13,274 markers in rules that stock blocks break, not judged)
   * - LVS shorts
     - 0
     - ``-``
     - ``-``
     - 96
     - ``-``
     - 33
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - 0
     - 0
     - 0
     - 0
   * - setup at SS (failing endpoints, WNS)
     - 0 ps
     - +30.3 ps
     - 0, WNS not recorded
     - 0, +30.3 ps
     - +1.3 ps
     - 0, +1.3 ps
     - ``-``
     - ``-``
     - +15.8 ps
     - 0, +15.8 ps
     - ``-``
     - +13.9 ps
     - 0, +13.9 ps
     - 0, +13.9 ps
     - 0, +13.9 ps
     - 0, +13.9 ps
   * - hold at FF (failing endpoints, WNS)
     - 0 ps
     - -0.4 ps
     - 292 of 14,003, -20.5 ps (shift mode)
     - 0, +1.7 ps
     - +0.5 ps
     - 0, +1.0 ps
     - ``-``
     - ``-``
     - -2.0 ps
     - 1 of 14,003, -2.8 ps
     - ``-``
     - +3.9 ps
     - 0, +5.0 ps
     - 0, +5.0 ps
     - 0, +5.0 ps
     - 0, +5.0 ps
   * - port skew of clk at SS (port registers over, worst against the mean)
     - 58.8 ps
     - ``-``
     - ``-``
     - 0, 22 ps
     - ``-``
     - 0 of 419, 29.4 ps
     - ``-``
     - ``-``
     - ``-``
     - 0 of 419, 29.5 ps
     - ``-``
     - ``-``
     - 0 of 419, 29.6 ps
     - 0 of 419, 29.6 ps
     - ``-``
     - ``-``
   * - clock slew at TT (pins over, worst)
     - 60 ps
     - ``-``
     - ``-``
     - 0, worst not recorded
     - ``-``
     - 0 of 6,962, 26.8 ps
     - ``-``
     - ``-``
     - ``-``
     - 0 of 6,962, 26.7 ps
     - ``-``
     - ``-``
     - 0 of 6,962, 27.6 ps
     - 0 of 6,962, 27.6 ps
     - ``-``
     - ``-``
   * - slew and capacitance at SS (pins over, worst)
     - 0.32 ns, 23.04 fF
     - ``-``
     - slew 18, 0.3471 ns, capacitance 0
     - slew 18, 0.3471 ns, capacitance 0
     - ``-``
     - slew 41, 0.3667 ns, capacitance 0, 12.07 fF
     - ``-``
     - ``-``
     - ``-``
     - slew 25, 0.3516 ns, capacitance 0, 11.86 fF
     - ``-``
     - ``-``
     - slew 0, 0.3189 ns, capacitance 0, 11.86 fF
     - slew 0, 0.3189 ns, capacitance 0, 11.86 fF
     - 0
     - slew 0, 0.3189 ns, capacitance 0, 11.86 fF
   * - static IR drop (worst)
     - 0.5%
     - ``-``
     - ``-``
     - 0.42% (2.97 mV)
     - ``-``
     - 0.48% (3.37 mV)
     - ``-``
     - ``-``
     - ``-``
     - 0.47% (3.28 mV)
     - ``-``
     - ``-``
     - 0.47% (3.29 mV)
     - 0.47% (3.29 mV)
     - 0.47%
     - 1.45% (VSS)

The route and ECO columns come from the flow's own reports, which are the
router's count and the flow's timing of the final database on its own
extracted parasitics, with no count of failing endpoints. Runs tile-eco-1 to
tile-eco-3 were stopped in the router, and their cells give its count at that
point. The sign-off columns come from the sign-off tool, read from its reports
for tile-signoff-3 to tile-signoff-6 and from ``tile_route.rst`` and
``tile_signoff.rst`` for tile-signoff-timing-1 (its timing groups alone) and
tile-signoff-1 and -2, whose reports were not kept. A zero with no worst
figure is a check that passed without its figure being recorded. The DRC deck
ran on 36 of the tile's 121 windows and leaves out the rules that the stock
cells break too. The rules of tile-signoff-1 and -2 are named as that record
groups them.

On the same layout the router and the flow's timing disagree with sign-off,
in router violations (1,061 against 822 on tile-route-1, 279 against 204 on
tile-route-2) and in hold (-0.4 against +1.7 ps, +0.5 against +1.0 ps, -2.0
against -2.8 ps and +3.9 against +5.0 ps). The sign-off figures are the ones
that count.

abe_top
-------

.. list-table::
   :header-rows: 1

   * - class
     - limit
     - top-route-1
     - top-route-2
     - flat timing of top-route-2
     - top-signoff-1
     - top-route-3
     - top-balance-1
     - top-route-4
     - top-route-6 (tree)
     - top-route-7
     - top-signoff-2
     - top-signoff-3 (top-route-10)
     - top-route-11 (global route, repaired, scaled estimate)
     - top-signoff-4 (top-route-13, routed database without ECO)
   * - routing (router violations left)
     - 0
     - ``-``
     - 81,254
     - ``-``
     - 64,705
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 158 after the 17th pass (69,038 after the first); ended by the session's stop in the 19th, no routed database
     - 582 left by the router in top-route-9 (583 items in sign-off, 575 in one window and the one above it)
     - 11 left by the router in top-route-10 (11 items in sign-off, 10 in the band over ring memory 4)
     - ``-`` (not routed in detail; global route overflow 323 before repair)
     - 0 left by the router after 17 passes (routing check passes every item)
   * - DRC markers (largest rules)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 12,915 in 27 rules (M4.AUX.3 3,810, M4.S.1 2,734, M4.S.2 2,108)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 54 in 5 rules (M4.S.2 26, M5.S.2 10, V4 9, V6 5, V5 4), all in that window
     - 0 in the judged rules (deck on its windows)
     - ``-``
     - 0 in the judged rules (deck on 348 of 1,736 windows)
   * - LVS shorts
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 2,733 (VDD to VSS among them)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 48
     - 6
     - ``-``
     - 0 (LVS passes every item)
   * - setup at SS (failing endpoints, WNS)
     - 0 ps
     - -330.4 ps
     - -227.4 ps
     - 218, -302.9 ps
     - 146 of 34,524, -227.4 ps
     - -293.3 ps
     - -265.4 ps
     - -137.2 ps
     - -99.4 ps after the tree (TNS -967.7 ps)
     - -269.5 ps at global route after repair (TNS -2,161.9 ps)
     - 48 of 34,600, -161.5 ps (scan inputs of tile 7); scan outputs -205.4 ps
     - 48 of 34,600, -279.8 ps (broadcast into tile 7); scan ports pass
     - 44 endpoints, -548.1 ps (broadcast into tiles 6 and 7)
     - 0, +1.3 ps (met at every corner in both modes)
   * - hold at FF (failing endpoints, WNS)
     - 0 ps
     - -120.1 ps
     - -132.7 ps
     - 2,935, -134.8 ps
     - 2,861 of 34,519, -134.8 ps
     - -220.3 ps
     - 3, -26.5 ps
     - -35.9 ps
     - +1.6 ps after the tree (5,805 hold buffers)
     - -37.8 ps at global route after repair (3,814 hold buffers at the tree, 300 at global route)
     - 1,261 of 34,595, -57.5 ps
     - 1,464 of 34,595, -54.9 ps
     - 45 endpoints, -10.3 ps
     - 157, -13.6 ps
   * - port skew of clk at SS (port registers over, worst against the mean)
     - 58.8 ps
     - ``-``
     - ``-``
     - ``-``
     - 1,055 of 1,322, 269.5 ps
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - passes
     - passes
     - ``-``
     - 0 (the port-skew items pass)
   * - clock slew at TT (pins over, worst)
     - 60 ps
     - ``-``
     - ``-``
     - ``-``
     - 188 of 14,577, 445.5 ps
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 33 of 14,615, 174.9 ps
     - 46 of 14,615, 148.8 ps
     - ``-``
     - 27, 112.6 ps
   * - slew and capacitance at SS (pins over, worst)
     - 0.32 ns, 23.04 fF
     - ``-``
     - ``-``
     - ``-``
     - slew 719, 0.5725 ns, capacitance 0, 17.73 fF
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - slew 405, 0.626 ns
     - slew 127, 0.707 ns
     - ``-``
     - 81, 0.583 ns
   * - static IR drop (worst)
     - 1.5%
     - ``-``
     - ``-``
     - ``-``
     - 1.23% (8.62 mV on VSS)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1.45% (VSS)
     - 1.45% (VSS, 10.1 mV)
     - ``-``
     - within the top's share (the IR check passes)

The route and balance columns come from the flow's own reports. Top-route-2
gives the router's count after its one pass and the flow's timing on the final
extracted database. Top-route-1, top-route-3, top-balance-1 and top-route-4
ended at global route, so their slack is read on global-route parasitics after
the repair stage and is an estimate of the routed result, with no count of
failing endpoints. The hold of top-balance-1 is after its trial hold repair
(-132.6 ps before it). The top-signoff-1 column comes from the sign-off tool's
report on the layout of top-route-2, with the DRC deck run on 348 of the die's
1,736 windows and the stock cells' rules left out as for the tile. The flat
timing column is neither, since ``scripts/flat_timing.sh`` timed the final
netlist and parasitics of top-route-2 in OpenSTA with the tile's netlist of
tile-signoff-3 under every instance.

Where two sources disagree, the sign-off figures are the ones that count.
``top_signoff.rst`` gives the IR drop as passing at 1.5%, which is the limit,
while the report gives 1.23% on VSS (1.17% on VDD). The router left 81,254
violations on the layout in which sign-off counts 64,705, and the flow's hold
of -132.7 ps is -134.8 ps in sign-off. No top run after top-route-2 reached
detailed route, so routing, DRC, LVS, the clock checks, slew and IR drop have
not been measured since top-signoff-1. Runs top-grid-1 (the grid alone, on the
floorplan) and top-signoff-partial-1 (no group of these classes finished) are
not in the table.

The top-signoff-2 column comes from the sign-off tool's report on the final top
of top-route-9 (the routed database, without the ECO stage), with the DRC deck
on 348 of the die's 1,736 windows and the rules that stock blocks break too
left out, as before. Between top-signoff-1 and top-signoff-2 the router
violations fell from 64,705 to 583, DRC markers of the judged rules from 12,915
to 54, LVS shorts from 2,733 to 48, hold endpoints from 2,861 to 1,261 and the
port-register skew came within its limit; what is left of routing, DRC and
LVS lies in one window of the band.

The top-signoff-3 column comes from the sign-off tool's report on the final top of
top-route-10 (the routed database, without the ECO stage); its DRC check failed only on
its stale pending row, since no judged rule of the deck fails in its windows (run
top-drc-1 repeats the check without the row). Against top-signoff-2 the router
violations fell from 583 to 11, DRC markers from 54 to 0, LVS shorts from 48 to 6,
clock slew from 174.9 to 148.8 ps (46 pins against 33) and slew misses from 405 to
127, the scan ports came within their budgets, while hold grew from 1,261 to 1,464
endpoints (-54.9 against -57.5 ps) and setup worsened from -161.5 to -279.8 ps on the
broadcast into tile 7. The equivalence and RTL checks, which passed in top-signoff-2,
fail here (``top_signoff.rst``).

top-route-11 is judged at global route only, on an estimate whose resistance was scaled
to match extraction (``layer_rc.tcl``), so its figures are not read the same way as the
sign-off columns. Hold fell to 45 endpoints at -10.3 ps with the second clock balance;
setup is the broadcast into tiles 6 and 7 alone (``top_route.rst``).
