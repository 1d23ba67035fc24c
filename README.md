# Paros-ABE

Paros-ABE is the attention-backward engine of a training accelerator. For one
head of dimension 64 it computes dQ, dK and dV from BF16 Q, K, V and dO with
FP32 LSE and D, bit-exact to the reference model in `model/`. It is hardened in
ASAP7 at 850 MHz as one macro: eight `abe_tile` partitions, each holding one
query row, and the `abe_top` level with the key and value buffer, eight spill
rings, the tree adder, the dK and dV accumulators, two 256-bit streams and
AHB-Lite registers, 12 SRAMs in all.

![abe_top placed, with the tiles as blocks](runs/abe_top_place_small.png)

The design is **not signed off**: the tile is, the top is not. The RTL, the
bit-exact model and the testbench are complete at full size. The tile has been
built from synthesis through an ECO on its routed database to GDS and hand-off
views, and passes the whole of `signoff run`: SIGNOFF PASS, 26 checks passed
(run tile-signoff-6). On two new machines since, the tile was rebuilt from the
committed files with an empty build folder and reproduced that build pass for
pass (the same router counts, slack +13.9 ps and hold +5.0 ps) in 95 and 100
minutes to its final database (runs tile-rebuild-1 and tile-rebuild-2), and
the whole of `signoff run` on each gave SIGNOFF PASS, 28 checks passed (runs
tile-signoff-7 and tile-signoff-8, `runs/tile_signoff.rst`).

The top has been built to its final database and GDS once, with a detailed
route held to one pass of the router (run top-route-2), and put through the
whole of `signoff run`: SIGNOFF FAIL on routing, DRC, LVS, timing, clocks and
slew (run top-signoff-1). The latest build (run top-route-7, this session)
caps the global router's extra iterations at 15 and takes the tree's double
spacing off before global route (with the cap, the router otherwise ran all
its iterations again once for each of 294 double-spaced nets), so that global
route takes 35 minutes (2 hours 37 minutes in top-route-6), and routes long
critical nets on the low-resistance layers. Its detailed router is the first
to bring the count down pass by pass: 69,038 violations after its first pass of 13.5 minutes on fourteen threads (97,945 in
top-detail-1), 158 after its 17th pass; 582 after the 18th, where the router's schedule widens its search, the session's stop ended the router in its 19th pass, before it wrote a database. Setup on the global route after
repair is -269.5 ps at SS (the broadcast into tile 7) and hold -37.8 ps at FF.
Its ECO stage, final database, GDS and sign-off have not run yet.
The figures below come from the runs named in the table (RTL of commit
5dabb5b for runs before top-route-5 and of commit 8f9a684 after; flow of
commit 32e2112 for top-route-2 and top-signoff-1, of commit c9ffc36 for
tile-eco-4 and tile-signoff-6, of commit 00df600 for tile-rebuild-1 and
top-route-6, of commit 1e6a3ba for tile-rebuild-2 and tile-signoff-8, and of
commit cfd122b with the per-pass router report of commit fd5cf90 for
top-route-7). Figures before detailed routing use estimated wires, and the
memories have typical-only timing views, so every figure on a memory path is
an estimate.

RTL freeze: the RTL was frozen at commit 5dabb5b. It changed once after
freeze, in commit 8f9a684 (a reset register beside each unit of the top, with
the reset fan-out of runs top-route-4 and top-signoff-1 as its reason; bench,
coverage and mutants were run on it, equivalence and gate-level simulation
wait for a final netlist), and is frozen again at that commit. An RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | tile sign-off: WNS +13.9 ps at SS, TNS 0 (tile-signoff-6, and again tile-signoff-7 and tile-signoff-8 on the rebuilds), accumulate loops +134.7 ps (flow timing); top at global route after repair: WNS -137.2 ps, TNS -2,898 ps (broadcast into tile 7, reset fan-out into the rings, top-route-4); top after the tree's repair: WNS -99.4 ps, TNS -967.7 ps (top-route-6); top at global route after balance and repair: WNS -269.5 ps, TNS -2,161.9 ps (broadcast into tile 7, top-route-7); routed and extracted: -227.4 ps in the top's sign-off (146 endpoints, TNS -8,298 ps); flat timing of the engine on the final netlists of tile-route-2 and top-route-2: WNS -302.9 ps (broadcast into tile 7), accumulate loops +132.9 ps | tile-signoff-6, top-route-4, top-route-6, top-route-7, top-signoff-1, runs/flat_timing.rst |
| hold | met at FF, 8 ps uncertainty | tile +5.0 ps at FF (sign-off, both modes); top -35.9 ps at FF at global route after repair (11,437 hold buffers at the tree, 4,304 at global route, top-route-4); +1.6 ps at FF after the tree's repair with 5,805 hold buffers (top-route-6); -37.8 ps at FF at global route after repair, with 3,814 hold buffers at the tree and 300 at global route (top-route-7); -134.8 ps at FF in the top's sign-off (2,861 endpoints); flat timing -135.9 ps at SS (TNS -37.1 ns, 1,314 endpoints) | tile-signoff-6, top-route-4, top-route-6, top-route-7, top-signoff-1, runs/flat_timing.rst |
| fabric clock | 400 MHz, 75 ps setup uncertainty, asynchronous to clk | crossings bounded by set_max_delay in both modes; the crossings check passes at the tile, and at the top with its four entries | tile-signoff-3, runs/top_signoff.rst |
| modes | function and scan shift at 100 MHz | both SDCs per level; every timing check of the tile passes in both modes; shift setup +4,802 ps at SS | tile-signoff-6, CI |
| scan | full scan, clock gating throughout | tile 6 chains of 1,160 or 1,161 flops; top 60 chains (48 through the tiles, 11 of 1,311 or 1,312 clk flops ordered by clock gate, one of 151 hclk flops); the shift simulation passes through all 6 chains of the final tile netlist (tile-eco-4) and all 60 chains of the final top with its tiles (top-route-2) | `make scan-shift`, tile-eco-4, top-route-2 |
| stream budgets | 470 ps in, 530 ps out, AHB 1.1 ns | in the SDC against the mean clock arrival, read again after each tree | constraints/ |
| tile outline | square, 60% starting utilization | 107.73 um square, 59.8% at the floorplan, 68.8% final | runs/outlines.rst, tile-signoff-6 |
| top outline | 1.8:1, streams on the south edge, AHB and clocks west | 555.07 x 308.34 um (1.80:1); pins as the pin plan gives them; the floorplan check passes | runs/outlines.rst, `scripts/check_floorplan.py` |
| channels between tiles | 10 um at most | 8.1 um | floorplan check |
| routing layers | tiles M1-M5, top M1-M7, M8-M9 power | tile routes on M2-M5 with its straps on M5 (checked on the final tile); top on M2-M7 with its mesh on M8 and M9 | floorplan check, flow/ |
| SLVT | 32% of cells at most, per level | tile 0.61% (final); top 7.7% (final of top-route-2) | floorplan check on tile-eco-4 and top-route-2 |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile 0.47% (3.29 mV), fed at the top's M8 landings; the top passes its 1.5%, fed over its M9 pin shapes (grid of top-route-2) | tile-signoff-6, top-signoff-1 |
| power | none given | tile 10.56 mW on the sustained workload; top 186.3 mW with its tiles, an estimate since the memories' power is the configuration's figure | tile-signoff-6, top-signoff-1 |
| throughput | mean block interval 2,150 cycles at most | 2,138 cycles, mean and longest | bench `+test=workload` |
| size | 28,000-cell tiles, 18,000-cell top (estimates) | tile 54,597 cells synthesized, 57,889 final; top 56,254 cells with 3,378 buffers at synthesis | runs/tile_size.rst, tile-eco-4 |
| function | bench, coverage, mutants | 12 of 12 runs pass at both levels; coverage 100% of lines and branches at both levels, with three written exclusions at the top; mutants: tile 29 of 30 and 17 of 20 in control, top 28 of 30 (one proved equivalent) and 19 of 20 in control; every survivor traced to no output change | runs/mutants.rst, `signoff run --only bench,coverage,mutants` in CI |

## What is closed and what is open

Closed:
- the specification, the interface specification with the pin plan, the design
  review table and the integration notes (`doc/`)
- the bit-exact model and its cases, the RTL of both levels at full size, and
  the testbench, which passes all twelve runs at both levels in the sign-off
  tool, with 100% line and branch coverage and mutation scores above their
  bars; every surviving mutant of both draws has either been caught by a
  stronger case or traced to no change at any output (`runs/mutants.rst`);
  coverage runs in CI (`runs/ci.rst`)
- RTL freeze (at commit 8f9a684, after one change with a report as its reason)
- constraints of both levels in both modes; the flow-only multicycle on
  `scan_en` and `test_mode` in the tile's SDC is held by a bench assertion
  (`runs/bench_assertions.rst`); the top's clock-domain crossings are listed
  and pass
- the four-state simulation (`make four-state`, Icarus), in which no control
  output of the top is unknown after reset
- the project's own scripts: the scan shift simulation (`make scan-shift`),
  flat timing with the accumulate-loop report (`make flat-timing`), the
  target checks (`make check-targets`) and the map of the router's violations
  (`scripts/route_drc_map.py`), each seen to fail on a bad input
- the top from synthesis to its final database and GDS (dirty: one router
  pass), with the floorplan check passing on the final layout (SLVT 7.7%,
  channels 8.1 um, signal layers up to M7) and the shift simulation passing
  through all 60 chains of the final netlists, and its full `signoff run`
  recorded (run top-signoff-1, `runs/top_signoff.rst`)
- flat timing of the whole engine on both levels' final netlists with their
  SPEFs, whose accumulate-loop report shows all 16 loops positive (worst
  +132.9 ps at SS, `runs/flat_timing.rst`), in both modes at SS and FF
- the tile: synthesis, placement, clock tree, a detailed route that converges
  with no violation left, an ECO stage on the routed database that repairs
  slew and hold on extracted wires and routes the tile again from its guides,
  GDS and hand-off views, with SIGNOFF PASS from the whole of `signoff run`
  (run tile-signoff-6, `runs/tile_signoff.rst`); the shift simulation passes
  through its six chains and the floorplan check passes on its final layout
- the top's power grid on the routing tracks, with its own M6 and V7 markers
  cleared on 48 windows of the grid alone (run top-grid-1)

Open (each is listed in `signoff/pending`):
- the top's sign-off: the only top routed to the end is top-route-2 (one
  router pass, 81,254 violations left), which top-signoff-1 failed on
  routing, DRC, LVS (2,733 shorts), setup -227.4 ps at SS, hold -134.8 ps at
  FF, port-register skew up to 270 ps and slew on 719 pins
- the top's detailed route: top-route-7 is the first build whose router
  brings the count down pass by pass (to 158 violations after 17 of its 24 passes; 582 after the 18th, where the router's schedule widens its search, the session's stop ended the router in its 19th pass, before it wrote a database); what it left lies in the band under tile
  row 0 at x = 220 to 340 um, where 322 hold buffers and 120 wire repeaters
  share one 20 um window above a ring memory
- the top's timing at global route: setup -269.5 ps at SS on the broadcast
  into tiles 6 and 7 and on their scan ports, which needs the planned
  broadcast tree on M6 and M7 that has not been built
- the top's ECO stage on its routed database (`flow/abe_top/eco.tcl`), its
  final database, GDS, views and sign-off have not run on the current flow
- the core reset change (commit 8f9a684) has not been checked for
  equivalence nor simulated at gate level, for want of a final top netlist
- the engine's flat timing on the final netlists (setup -302.9 ps and hold
  -135.9 ps at SS on the netlists of tile-route-2 and top-route-2) has not been
  run with the final tile
- `make signoff` from a clean checkout has not been run as one command; the
  tile's part of it now takes about 100 minutes, and the top reached the end
  of its detailed route 3 h 30 min after a start beside the tile (on the
  tile's early views, run top-route-7)
- hand-off views of the top (`make views`) and release 1.0 wait for a routed
  top; no `VERSION` file has been written
- the tile is about twice the planned cell count (see `runs/tile_size.rst`)
  and the top three times (see `runs/top_size.rst`)

Only the `signoff` command's `SIGNOFF PASS` signs a level off; the tile has
it (run tile-signoff-6) and the top does not.

## Using the repository

The tools the project needs are the machine's `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` signs a level off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3
with the `klayout` module (`$PYTHON_EXE`), and pytest (installed by
`.ci/run`).

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing (`.ci/run` calls it through `scripts/ci.sh`) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make lint` | elaborates both levels at `LANES` 1, 2 and 4 |
| `make four-state` | the four-state Icarus run of the top after reset |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make tile-gds`, `make top-gds` | a level through clock tree, global and detailed route, final database and GDS |
| `make tile-abstract`, `make top-views` | the hand-off LEF and Liberty views, one corner a session (tile SS, TT and FF; top SS and FF) |
| `make views` | every hand-off view of both levels in `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts |
| `make scan-shift` | the scan shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the whole engine from both levels' sign-off netlists and SPEFs, accumulate-loop report first |
| `python3 scripts/route_drc_map.py REPORT --def DEF --lef LEF --png PNG` | counts the detailed router's violations by type, layer and region and draws them over the die |
| `make check-targets` | the targets that `signoff` does not judge (SLVT share, outlines, channels, pin sides, layers and the split of the drop) on both final layouts and both signoff reports |

`build/` holds every generated file and is never committed; it may be a link
to a folder elsewhere.

## Documents

- `doc/spec.rst`: the specification, with the numerics bit for bit, the
  pipeline, the floorplan and the clocking
- `doc/interface.rst`: ports, registers, stream framing, resets and the pin plan
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
