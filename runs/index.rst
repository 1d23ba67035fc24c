Runs
====

Each row is one run of a level through the flow. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, and
hold at the fast corner. Placement-stage figures use ideal clocks and
estimated wires, so they are estimates of the routed result. A dash means that
the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lanes-1, lanes-2, lanes-4
     - abe_tile
     - 008c49b
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 5,891 / 6,664 / 7,352
     - tile_size.rst
   * - tile-place-1
     - abe_tile
     - 008c49b
     - detailed placement
     - +69.1
     - 0
     - -0.1 (not repaired)
     - ``-``
     - ``-``
     - 6,669 (synthesis)
     - tile_place.rst
   * - top-place-1
     - abe_top
     - 008c49b
     - detailed placement, with a stand-in tile of 85.86 um
     - -58.1
     - -680.9
     - -12.1 (not repaired)
     - 9,355 (global-route trial)
     - ``-``
     - 28,516 (synthesis, tiles aside)
     - superseded by top-place-2
   * - top-place-2
     - abe_top
     - 008c49b
     - detailed placement
     - +5.5 (function), -327.9 (scan inputs)
     - -2,571
     - -12.1 (not repaired)
     - not measured
     - ``-``
     - 28,516 (synthesis, tiles aside)
     - top_place.rst
   * - top-place-3
     - abe_top
     - 008c49b
     - detailed placement, repair rerun from top-place-2 with repeaters on long wires
     - +5.4
     - 0
     - -12.1 (not repaired)
     - not measured
     - ``-``
     - 28,516 (synthesis, tiles aside)
     - top_place.rst
   * - tile-route-1
     - abe_tile
     - 5dabb5b
     - detailed route, four passes of the router
     - +9.8 (global route)
     - 0
     - +1.0 (global route)
     - 0
     - 1,061 router violations
     - 57,742 cells, 69.1% of the core
     - tile_route.rst
   * - top-route-1
     - abe_top
     - 5dabb5b
     - global route (repair on it not finished); tiles by their early views
     - -51.2 after the tree, -605.0 at global route
     - -217.4, then -42,124
     - -115.1 after the tree (buffer limit), -200.4 at global route
     - 0 (1,592 in the placement trial with 25% held back everywhere)
     - ``-``
     - 64,377 cells placed, then 15,386 hold buffers
     - top_route.rst
   * - tile-signoff-1, tile-signoff-2
     - abe_tile
     - 5dabb5b
     - full sign-off of tile-route-1 (SIGNOFF OPEN; routing, DRC, LVS and slew open)
     - +30.3 (extracted)
     - 0
     - +1.7 (extracted, FF)
     - ``-``
     - 822 router violations, 46 markers in 36 of 121 windows
     - 57,742 cells, 69.1% of the core
     - tile_signoff.rst
   * - tile-route-2
     - abe_tile
     - 5dabb5b
     - detailed route, six passes of the router, final database, GDS and views
     - +1.3 (extracted, flow timing)
     - 0
     - +0.5 (extracted, flow timing)
     - 0
     - 279 router violations
     - 57,751 cells, 69.1% of the core
     - tile_route.rst
   * - tile-signoff-3
     - abe_tile
     - 5dabb5b
     - full sign-off of tile-route-2 (SIGNOFF OPEN; routing, DRC, LVS and slew open)
     - +1.3 (extracted)
     - 0
     - +1.0 (extracted, FF)
     - ``-``
     - 204 router violations, 4 markers in 36 of 121 windows
     - 57,751 cells, 69.1% of the core
     - tile_signoff.rst
   * - top-route-2
     - abe_top
     - 5dabb5b
     - detailed route held to one pass, final database and GDS; tiles by their early views and early abstract
     - -56.9 after the tree, -254.5 at global route after repair, -227.4 extracted (flow timing)
     - -2,710, then -7,607, then -8,381
     - -57.9 after the tree (buffer limit), -150.7 at global route, -132.7 extracted
     - 0 (22 extra iterations)
     - 81,254 router violations
     - 84,655 standard cells (15,421 hold buffers)
     - top_route.rst
   * - top-signoff-partial-1
     - abe_top
     - 5dabb5b
     - first sign-off groups of top-route-2 (lock, size, placement and grid pass; structure failed on 37 unread AHB inputs, since listed); stopped before its timing groups ended
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 84,655 standard cells
     - top_route.rst

   * - top-signoff-1
     - abe_top
     - 5dabb5b
     - full sign-off of top-route-2 (SIGNOFF FAIL; crossings, macros, routing, DRC, LVS, slack, clocks and slew fail; crossings since listed and passing)
     - -227.4 (extracted)
     - -8,298
     - -134.8 (extracted, FF)
     - ``-``
     - shorts 21,892 and more, markers in 27 rules over 348 of 1,736 windows, 2,733 LVS shorts
     - 12,950 um2 of standard cells
     - top_signoff.rst
   * - tile-eco-1
     - abe_tile
     - 5dabb5b
     - ECO on the routed tile of tile-route-2 (slew and hold repair, 670 nets routed again); stopped in the third router pass on DRT-1231
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 5,806, then 673, then 656 at 70% of the third pass
     - 200 cells added (22 slew, 178 hold buffers)
     - tile_route.rst
   * - top-route-3
     - abe_top
     - 5dabb5b
     - clock tree with chains to every tile, memory and off-mean register group, then global route (placement of top-route-2, tiles by their early views)
     - -45.6 after the tree (M5 clock estimate), -704.3 at global route, -293.3 after repair
     - -225.6, then -113,319, then -14,658
     - +1.2 after the tree, -233.1 at global route, -220.3 after repair
     - 0 (29 extra iterations)
     - ``-``
     - 8,828 hold buffers, 860 chain and sink buffers
     - top_route.rst
   * - top-balance-1
     - abe_top
     - 5dabb5b
     - the chains of top-route-3's tree moved to new taps on global-route parasitics (eight rounds of incremental routing), then the repair stage, then a trial hold repair
     - -513.6 balanced, -265.4 after repair
     - -36,872, then -5,290
     - -132.6 balanced, -26.5 after hold repair (8,686 buffers, 3 endpoints)
     - 0 (incremental)
     - ``-``
     - 30 of 313 chains beyond 20 ps of the mean
     - top_route.rst
   * - top-grid-1
     - abe_top
     - 5dabb5b
     - power grid alone on the floorplan, deck run flat on 48 windows of 10 um, before and after the grid changes
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - M6.W.2 232 and V7.M7.EN.1 41 before, 0 after
     - ``-``
     - top_signoff.rst
   * - tile-route-3
     - abe_tile
     - 5dabb5b
     - global route with default spacing on the dQ register file's clock nets and a slew margin, detailed route to convergence (seven passes), final database, GDS and views
     - -6.9 at global route, +15.8 extracted (flow timing)
     - 0
     - -2.0 (extracted, flow timing)
     - 0
     - 0 router violations
     - 57,721 cells
     - tile_route.rst
   * - tile-signoff-4
     - abe_tile
     - 5dabb5b
     - full sign-off of tile-route-3 (SIGNOFF FAIL; routing, DRC and LVS pass but their pending rows were still listed; hold -2.8 ps on one scan path, slew on 25 pins)
     - +15.8 (extracted)
     - 0
     - -2.8 (extracted, FF)
     - ``-``
     - 0
     - 7,654 um2 of standard cells
     - tile_signoff.rst
   * - tile-eco-3
     - abe_tile
     - 5dabb5b
     - ECO on tile-route-3 (11 slew and 157 hold buffers, 336 nets routed among the kept wires); stalled and stopped after six router passes
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 3,151, then 1,402, down to 1,256
     - 168 cells added, resized or moved
     - tile_route.rst
   * - tile-eco-4
     - abe_tile
     - 5dabb5b
     - the same ECO with the whole tile routed again from its guides (eight router passes), final database, GDS and views
     - +13.9 (extracted, flow timing)
     - 0
     - +3.9 (extracted, flow timing)
     - ``-``
     - 0 router violations
     - 57,889 cells
     - tile_route.rst
   * - tile-signoff-5
     - abe_tile
     - 5dabb5b
     - full sign-off of tile-eco-4 (SIGNOFF FAIL only on pending rows that no longer fail)
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - tile-signoff-6
     - abe_tile
     - 5dabb5b
     - full sign-off of tile-eco-4 with those rows removed: SIGNOFF PASS, 26 checks passed
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - top-route-4
     - abe_top
     - 5dabb5b
     - floorplan with the new grid to global route, clock balance and repair with hold (tiles by the views of tile-route-3)
     - -24.8 after the tree, -556.4 balanced at global route, -137.2 after repair
     - -114, then -23,006, then -2,898
     - +1.0 after the tree, -97.3 balanced, -35.9 after repair
     - 0 (12 extra iterations)
     - ``-``
     - 11,437 and 4,304 hold buffers
     - top_route.rst
   * - top-detail-1
     - abe_top
     - 5dabb5b
     - detailed route of top-route-4's global route against the routed abstract of tile-eco-4, stopped in the second pass
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 97,945 router violations after the first pass (88,733 at 20% of the second)
     - ``-``
     - top_route.rst
   * - top-route-5
     - abe_top
     - 8f9a684
     - floorplan with the pin strip, tree balanced at SS and FF with memory and broadcast leads; global route not finished when the machine it ran on was replaced, and its databases were lost
     - -44.4 after the tree's repair
     - -207.9
     - +1.4 after the tree's repair
     - ``-``
     - ``-``
     - 5,308 hold buffers at the tree (11,437 in top-route-4)
     - top_route.rst
   * - tile-rebuild-1
     - abe_tile
     - 8f9a684
     - synthesis to final database and views on a new machine, reproducing tile-eco-4 pass for pass (95 minutes)
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - 0
     - 0 router violations
     - 54,597 cells synthesized
     - tile_signoff.rst
   * - tile-signoff-7
     - abe_tile
     - 8f9a684
     - full sign-off of tile-rebuild-1: SIGNOFF PASS, 28 checks passed
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - top-route-6
     - abe_top
     - 8f9a684
     - floorplan to global route against the views of tile-rebuild-1 (no overflow after 40 extra iterations, 2 h 37 min; setup -3,441.6 ps and hold -422.3 ps before balance and repair); balance, repair and detailed route not run
     - -99.4 after the tree's repair
     - -967.7
     - +1.6 after the tree's repair
     - 0 (40 extra iterations)
     - ``-``
     - 12,448 um2 of cells in 40,504 um2 of rows (30.7%), 5,805 hold buffers
     - top_route.rst
   * - tile-rebuild-2
     - abe_tile
     - 8f9a684
     - synthesis to final database, GDS and views on another new machine (flow of commit 1e6a3ba, eight threads): the same router counts as tile-rebuild-1 (23,901 after the first pass, 0 after the ninth; ECO route 0), 100 minutes
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - 0
     - 0 router violations
     - 54,597 cells synthesized
     - tile_signoff.rst
   * - tile-signoff-8
     - abe_tile
     - 8f9a684
     - full sign-off of tile-rebuild-2 on four threads in 19 minutes: SIGNOFF PASS, 28 checks passed
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - top-route-7
     - abe_top
     - 8f9a684
     - synthesis to detailed route beside tile-rebuild-2 (placement, tree and global route on the tile's early views; balance, repair and detailed route on its final views); the global router's double-spacing loop removed (35 min, 325 overflow left on M4 and M6), resistance-aware layers; the router brings the count down pass by pass for the first time, to 158 violations after 17 of its 24 passes; 582 after the 18th, where the router's schedule widens its search; the session's stop ended the router during its 19th pass and no routed database was written; ECO, final and sign-off not run
     - -269.5 after repair at global route
     - -2,161.9
     - -37.8 after repair at global route
     - 325 (15 extra iterations)
     - 158 router violations after the 17th pass (fewest); no routed database
     - 3,814 hold buffers at the tree and 300 at global route
     - top_route.rst
   * - top-route-8
     - abe_top
     - 8f9a684
     - band spread trial on top-route-7's repaired database: band cells in bins over 75% padded and legalised (densest band bin 98% to 80%); the router left 76,540 and 16,233 violations after two passes against 69,038 and 9,884 without it, the hot spot moved into the mouth of ring channel 2; stopped, stage taken out
     - -259.0 at global route
     - ``-``
     - -42.7 at global route
     - ``-``
     - 16,233 router violations after the second pass
     - 2,195 cells moved
     - top_route.rst
   * - top-route-9
     - abe_top
     - 8f9a684
     - detailed route of top-route-7's repaired database started again (18 passes, 6,524 s on fourteen threads), the same counts pass for pass; ECO stage stopped after its router's first pass (49,828); final database, GDS and views from the routed database
     - -205.1 (flow, extracted)
     - -2,852.4
     - -51.1 (flow, extracted, FF)
     - ``-``
     - 582 router violations, 553 in one window
     - 77,465 standard cells
     - top_route.rst
   * - top-route-10
     - abe_top
     - 8f9a684
     - the top from its floorplan against the routed tile's abstract (flow of commit 251433f: port flops on the scan chains, return registers and ring memories ahead of the mean, repair margins); detailed route in 16 passes (5,278 s on fourteen threads) to 11 violations; ECO stage stopped at its repair (8,932 nets to route again); final database, GDS and views from the routed database
     - -279.8 (flow, extracted)
     - -2,445.5
     - -58.3 (flow, extracted, FF)
     - 223 at global route
     - 11 router violations (9 shorts), 10 in the band over ring memory 4
     - 79,705 standard cells, 12,825 um2
     - top_route.rst
   * - top-route-11
     - abe_top
     - ea26949
     - the top from synthesis (scan input stage registers in the RTL) to the repaired global route (flow of commits ea26949 to 91530f5: global-route resistance scaled 1.45 from extraction, the clock balance rewritten); repair stopped once on a legaliser failure and run again; detailed route not started
     - -548.1 (global route, scaled estimate)
     - -7,632.4
     - -10.3 (global route, scaled estimate, FF)
     - 323 at global route
     - ``-``
     - ``-``
     - top_route.rst
   * - so_place-11
     - abe_top
     - ea26949
     - equiv and rtl alone on top-route-11's stitched and placed top (a scratch configuration on 3_place.odb): PASS equiv 6 of 6, PASS rtl 6 of 6
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route.rst
   * - mutants-r11
     - abe_top
     - ea26949
     - signoff run --only mutants: 27 of 30 caught (one proved equivalent) and 20 of 20 in control; survivors 7, 12 and 22 traced to no output change
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - mutants.rst
   * - top-signoff-2
     - abe_top
     - 8f9a684
     - full sign-off of top-route-9 on eight threads in 65 minutes: SIGNOFF FAIL, 21 passed; levels failed on a stale pending row only (passes alone in top-levels-1); open: macros, routing, DRC, LVS, slack, clocks, electrical
     - -205.4 (scan output of tile 6; -161.5 on data endpoints)
     - ``-``
     - -57.5 (FF, 1,261 endpoints)
     - ``-``
     - 54 markers in 5 rules; 48 LVS shorts; 583 routing items
     - 12,595 um2 of standard cells
     - top_signoff.rst
   * - top-signoff-3
     - abe_top
     - 8f9a684
     - full sign-off of top-route-10 on fourteen jobs in 56 minutes: SIGNOFF FAIL, 21 passed; failed: equiv and rtl (the port flops on the tiles' scan inputs), drc (its stale pending row only); open: routing, LVS, slack, clocks, electrical; macros and levels pass
     - -279.8 (broadcast into tile 7; scan ports +168.4)
     - -2,427
     - -54.9 (FF, 1,464 endpoints)
     - ``-``
     - DRC deck's judged rules pass; 6 LVS shorts; 11 routing items
     - 12,825 um2 of standard cells
     - top_signoff.rst
   * - flat-timing-3
     - engine
     - 8f9a684
     - flat timing of the final netlists and SPEFs of tile-signoff-8 and top-route-9 in both modes at SS and FF; all 16 accumulate loops positive (worst +134.7 ps)
     - -241.2
     - -6,660.6
     - -56.8 (FF, 1,404 endpoints)
     - ``-``
     - ``-``
     - ``-``
     - flat_timing.rst
   * - tile-release-1
     - abe_tile
     - 8f9a684
     - ``signoff run signoff/abe_tile.toml --release`` on the build of tile-rebuild-2, two threads, 48 minutes: SIGNOFF PASS, 28 checks passed
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - top-route-12
     - abe_top
     - ea26949
     - the planned broadcast tree (commit 14d33f9) on top-route-11's repaired global route: 276 of 282 bits rebuilt, setup -548.1 to -8.7 ps on the scaled estimate; detailed route to 276 violations after pass 9 (43,122 after pass 0), lost with the machine in pass 10
     - -8.7 (global route, scaled estimate)
     - -14.2
     - -10.3 (global route, scaled estimate, FF)
     - 323 at global route
     - 276 router violations after pass 9 (route not finished)
     - ``-``
     - top_route.rst
   * - tile-rebuild-3
     - abe_tile
     - ea26949
     - synthesis to final database, GDS and views on another new machine, beside the top's early stages (eight threads): the same router counts as tile-rebuild-2 (23,901 after the first pass, 0 after the eighth; ECO route 0), 116 minutes
     - +13.9 (flow, extracted)
     - 0
     - +3.9 (flow, extracted, FF)
     - 0
     - 0 router violations
     - 57,889 cells final
     - tile_signoff.rst
   * - top-route-13
     - abe_top
     - ea26949
     - rebuild on a new machine beside tile-rebuild-3 (early stages on the tile's early views), every broadcast bit on the planned tree (commit 1ef87f4); detailed route to 0 violations in 17 passes (5,246 s on fourteen threads); ECO stage stopped three times on DRT-1231 and left out; final database, GDS and views from the routed database
     - +1.3 (flow, extracted)
     - 0
     - -13.6 (flow, extracted, FF)
     - 216 at global route
     - 0 router violations
     - 56,448 cells synthesized, 12,448 um2
     - top_route.rst
   * - tile-signoff-9
     - abe_tile
     - ea26949
     - full sign-off of tile-rebuild-3 on four threads (1,251 s), beside top-signoff-4: SIGNOFF PASS, 27 checks passed
     - +13.9 (extracted)
     - 0
     - +5.0 (extracted, FF)
     - ``-``
     - 0
     - 7,669 um2 of standard cells
     - tile_signoff.rst
   * - top-signoff-4
     - abe_top
     - ea26949
     - full sign-off of top-route-13's routed top on ten threads (3,121 s): SIGNOFF FAIL, 20 passed; failed equiv, rtl, routing and lvs on their stale pending rows alone, levels on the tile's run beside it, macros on the early tile master; open slack (hold), clocks, electrical
     - +1.3 (extracted)
     - 0
     - -13.6 (extracted, FF, 157 endpoints)
     - ``-``
     - 0 routing items; DRC judged rules pass; LVS clean
     - 12,448 um2 of standard cells
     - top_signoff.rst
   * - top-equiv-2, top-levels-2
     - abe_top
     - ea26949
     - ``--only equiv,rtl`` after the rows' removal: PASS equiv, PASS rtl; ``--only levels,macros`` after the tile's run: PASS levels, FAIL macros (the early tile master)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_signoff.rst
   * - top-macros-1
     - abe_top
     - ea26949
     - final stage of commit 8db91be on top-route-13 (the early tile master taken out), then ``--only macros,levels``: macros passes every item of the design (fails only on its own pending row, removed), PASS levels
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_signoff.rst
