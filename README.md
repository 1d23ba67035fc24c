# Paros-ABE

Paros-ABE is the attention-backward engine of a training accelerator. For one
head of dimension 64 it computes dQ, dK and dV from BF16 Q, K, V and dO with
FP32 LSE and D, bit-exact to the reference model in `model/`. It is hardened in
ASAP7 at 850 MHz as one macro: eight `abe_tile` partitions, each holding one
query row, and the `abe_top` level with the key and value buffer, eight spill
rings, the tree adder, the dK and dV accumulators, two 256-bit streams and
AHB-Lite registers, 12 SRAMs in all.

![abe_top routed (run top-route-13): the eight tiles and twelve memories as blocks, the band and channels of standard cells around them](runs/abe_top_final_small.png)

**The design is not signed off.** `abe_tile` is: the whole of `signoff run`
gives SIGNOFF PASS, 28 checks passed, on each of three builds (runs
tile-signoff-6, -7 and -8), and `signoff run --release` gives SIGNOFF PASS as
well (run tile-release-1). `abe_top` is not signed off.

Latest build (top-route-13, RTL of commit ea26949, flow to commit b141aed), on a
new machine from an empty build folder: the tile was rebuilt (tile-rebuild-3)
while the top's floorplan, placement, tree and first global route ran beside it
on the tile's early views, and `make signoff` took the top on from its clock
balance. With every broadcast bit on the planned broadcast tree (M6 and M7 over
tile row 0, five buffers deep to every tile), the top **routed to 0 router
violations** in 17 passes (the first time; 11 left in top-route-10), and the
routed, extracted top reads setup **+1.3 ps** at SS (-279.8 ps in
top-signoff-3) and hold -13.6 ps at FF in the flow's timing. The ECO stage,
which should repair that hold and 85 pins over their slew limit (25 of them at
the tree's west buffers, whose root legs run up to 235 um), stopped three times
on scan-enable pins without an access point (DRT-1231) and was left out: the
final top is the routed database (`runs/top_route.rst`). Its sign-off (top-signoff-4) ended `SIGNOFF FAIL` with 20 checks passed:
routing, LVS, DRC, equivalence and the RTL check now pass on the design (the
first four failed only on their own stale pending rows, since removed), setup
is met at every corner in both modes, and levels passes once the tile's
verdict exists (`make signoff` now runs the tile's sign-off first); open are
hold (-13.6 ps at FF on 157 endpoints), slew (81 pins at SS), clock slew (27
pins at TT); the macros check, which read the tile's early abstract left in
the database, passes on the final database built again with that master taken
out (top-macros-1) (`runs/top_signoff.rst`).

Release 1.0 (see Release below) was cut from the layouts of top-route-9 and is
unchanged; the builds of top-route-10 to -13 came after it and are not releases.

The figures below come from the runs named in the table. The tile's from RTL
of commit ea26949 and its stage scripts of commit 1e6a3ba (tile-rebuild-3,
tile-signoff-9); the top's from RTL of commit ea26949 and flow of commit b141aed
(top-route-13; its final stage built again at commit 8db91be for top-macros-1), its sign-off top-signoff-4 and flat timing flat-timing-5 run by
`make signoff` at commit b141aed; rows that name top-signoff-2, flat-timing-3 or
top-route-9 are the release's figures (flow of commit d2d240b, sign-off at commit
d899488). The views in `build/views/` were built by `make views` inside `make
signoff` from top-route-13 and tile-rebuild-3; their note names the run and
commit. The memories have typical-only timing views, so every figure on a memory
path is an estimate.

RTL freeze: the RTL was frozen at commit 5dabb5b. It changed twice after
freeze: in commit 8f9a684 (a reset register beside each unit of the top, with
the reset fan-out of runs top-route-4 and top-signoff-1 as its reason), and in
commit ea26949 (a register on each tile chain's scan input, with the scan-port
misses of top-signoff-2 and the equivalence failures of top-signoff-3 as its
reason). Bench, coverage and mutants were run on each, and the RTL is frozen
again at commit ea26949. An
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | tile: WNS +13.9 ps at SS, TNS 0 (tile-signoff-9); top: **setup met at every corner in both modes, WNS +1.3 ps at SS**, TNS 0 (top-signoff-4; -279.8 ps in top-signoff-3); flat timing of the engine: WNS +1.3 ps at SS in function mode, hold -13.6 ps at FF on 158 endpoints (tile outputs -4.5 ps), accumulate loops all positive, worst +134.7 ps (flat-timing-5) | tile-signoff-9, top-signoff-4, flat-timing-5 |
| hold | met at FF, 8 ps uncertainty | tile +5.0 ps at FF (sign-off, both modes); top **-13.6 ps at FF on 157 endpoints** (a ring's return registers into its quarter registers), -6.1 ps at TT on 19 and -3.9 ps at SS on 7, on the routed top without the ECO stage's repairs (top-signoff-4; -54.9 ps on 1,464 in top-signoff-3) | tile-signoff-9, top-signoff-4 |
| fabric clock | 400 MHz, 75 ps setup uncertainty, asynchronous to clk | crossings bounded by set_max_delay in both modes; the crossings check passes at both levels | tile-signoff-8, top-signoff-2 |
| modes | function and scan shift at 100 MHz | both SDCs per level; every timing check of the tile passes in both modes; the top's shift mode has the same figures as function mode (setup met, the same hold misses) | tile-signoff-9, top-signoff-4 |
| scan | full scan, clock gating throughout | tile 6 chains of 1,160 or 1,161 flops; top 60 chains (48 through the tiles, each between two top flops beside its ports; the scan input stage registers are in the RTL), longest 1,311 flops; the shift simulation passes through all 6 chains of the final tile netlist and all 60 chains of the final top with its tiles (top-route-13) | `make scan-shift` in `make signoff` on tile-rebuild-3 and top-route-13 |
| stream budgets | 470 ps in, 530 ps out, AHB 1.1 ns | in the SDC against the mean clock arrival, read again after each tree | constraints/ |
| tile outline | square, 60% starting utilization | 107.73 um square, 59.8% at the floorplan, 68.8% final | runs/outlines.rst, tile-signoff-6 |
| top outline | 1.8:1, streams on the south edge, AHB and clocks west | 555.07 x 308.34 um (1.80:1); 516 pins on the south edge and 239 on the west, in the pin plan's order; the pin table written from the final top's LEF equals `doc/pin_table.txt`; the floorplan check passes on the final top | runs/outlines.rst, `scripts/check_floorplan.py` on top-route-9 |
| channels between tiles | 10 um at most | 8.1 um | floorplan check on top-route-9 |
| routing layers | tiles M1-M5, top M1-M7, M8-M9 power | tile routes on M2-M5 with its straps on M5; top signals on M2-M7 over 80,321 routed nets, its mesh on M8 and M9 (both checked on the final layouts) | floorplan check on tile-rebuild-2 and top-route-9 |
| SLVT | 32% of cells at most, per level | tile 0.61% (final); top 7.79% (6,037 of 77,465 cells, final of top-route-9); 7.63% (6,084 of 79,705) in top-route-10, counted from its final database | floorplan check; top-route-10 by a count of cell names |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile 0.47% (3.29 mV), fed at the top's M8 landings (tile-signoff-6); top: the IR check passes with ideal supplies over its 51 VDD and 52 VSS pin shapes on M9, 1.40% on VDD (9.77 mV) and 1.45% on VSS (10.1 mV) on the grid with eight-cut landings (top-signoff-2); both levels together 1.866% on VDD and 1.897% on VSS (`make check-targets`) | tile-signoff-6, top-signoff-2 |
| power | none given | tile 10.56 mW on the sustained workload (tile-signoff-9); top 105.85 mW in the sign-off's power figure (top-signoff-4), an estimate since the memories' and tiles' power is the configured figure | tile-signoff-9, top-signoff-4 |
| throughput | mean block interval 2,150 cycles at most | 2,138 cycles, mean and longest | bench `+test=workload` |
| size | 28,000-cell tiles, 18,000-cell top (estimates) | tile 54,597 cells synthesized, 57,889 final; top 56,448 cells at synthesis (top-signoff-4), 12,448 um2 of standard cells in the final layout | runs/tile_size.rst, runs/top_size.rst |
| function | bench, coverage, mutants | 12 of 12 runs pass at both levels; coverage 100% of lines and branches at both levels, with three written exclusions at the top; mutants: tile 29 of 30 and 17 of 20 in control, top 27 of 30 (one proved equivalent) and 20 of 20 in control (mutants-r11, RTL of commit ea26949); every survivor traced to no output change | runs/mutants.rst, `signoff run --only bench,coverage,mutants` in CI |

## What is closed and what is open

Closed:
- the specification, the interface specification with the pin plan and its
  pin table (`doc/pin_table.txt`, written from the final top's abstract LEF),
  the design review table and the integration notes (`doc/`)
- the bit-exact model and its cases, the RTL of both levels at full size, and
  the testbench, which passes all twelve runs at both levels in the sign-off
  tool, with 100% line and branch coverage and mutation scores above their
  bars; every surviving mutant of both draws has either been caught by a
  stronger case or traced to no change at any output (`runs/mutants.rst`);
  coverage runs in CI (`runs/ci.rst`)
- RTL freeze (at commit ea26949, after two changes with reports as their
  reasons); equivalence, the RTL check and gate-level simulation of the final
  top pass on top-route-13 (top-signoff-4, top-equiv-2)
- constraints of both levels in both modes; the flow-only multicycle on
  `scan_en` and `test_mode` in the tile's SDC is held by a bench assertion
  (`runs/bench_assertions.rst`); the top's clock-domain crossings are listed
  and pass
- the tile: SIGNOFF PASS from the whole of `signoff run` (tile-signoff-6, -7,
  -8, -9) and from `signoff run --release` (tile-release-1), rebuilt from an
  empty build folder in 100 minutes (tile-rebuild-2) and in 116 beside the
  top's early stages (tile-rebuild-3)
- the top's function and most layout checks in top-signoff-4: lock, size,
  design, structure, bench, coverage, crossings, gate-level simulation,
  placement, grid, mutants, parasitics, corners, exceptions, constraints, SDC,
  power, IR drop, DRC (judged rules) and goals; levels alone afterwards
  (top-levels-2); the scan ports within their budgets
- the top's detailed route: 0 router violations after 17 passes
  (top-route-13), and on it the sign-off's routing, DRC (judged rules) and LVS
  checks, equivalence and the RTL check, and setup at every corner in both
  modes (top-signoff-4, top-equiv-2)
- the top's port registers within 5% of the period of the clock's mean (the
  port-skew items of the clocks check pass; 269.5 ps in top-signoff-1)
- the core reset's fan-out: a reset register beside each unit (commit
  8f9a684); no reset path is among the 60 failing setup endpoints of the
  final top in the flow's timing at SS
- the static IR drop of both levels within their shares (tile 0.47%, top
  1.45%, 1.897% together at worst; the memories' power is the configured
  figure, so these are estimates)
- the project's own scripts on the final layouts: the scan shift simulation
  through all 6 chains of the tile and all 60 of the top (`make scan-shift`),
  the four-state run (`make four-state`), flat timing with the accumulate-loop
  report, all 16 loops positive at SS, worst +134.7 ps (`make flat-timing`,
  flat-timing-5 in `make signoff` on top-route-13), and the floorplan check with
  the pin table on the final top;
  the scan shift, flat timing, target checks and router map were each seen to
  fail on a bad input
- hand-off views of both levels from the final databases (`make views` in
  `make signoff`, top-route-13; release 1.0's from top-route-9, below)

Open (each is listed in `signoff/pending`, with its best figure and cause):
- **the top's sign-off**: top-signoff-4 (top-route-13) ended `SIGNOFF FAIL`
  with 20 checks passed; of its failed checks, equiv, rtl, routing and lvs
  failed only on their own stale pending rows (removed; `--only equiv,rtl`
  then passes), levels on the order of the runs (passes alone), and macros on
  the tile's early abstract left in the database (the final stage takes it out
  since commit 8db91be; macros then passes, top-macros-1); open: slack (hold),
  clocks and electrical (`runs/top_signoff.rst`,
  `runs/excerpts/top-signoff-4.txt`)
- hold: -13.6 ps at FF on 157 endpoints, the rings' return registers into
  their quarter registers the worst (1,464 endpoints, -54.9 ps in
  top-signoff-3), with -6.1 ps at TT and -3.9 ps at SS on a few tree-adder
  sums; the final top is the routed database without the ECO stage's repairs
- the top's ECO stage: its repair (484 hold endpoints, 365 slew violations)
  ran, but its incremental route stopped three times on DRT-1231 at
  scan-enable pins of registers that it had not changed, also with every net
  within 2 um taken off and one free site beside each changed cell; the cause
  is not proven
- slew on 81 pins at SS (worst 0.583 ns on a resizer repeater, 0.506 ns at the
  broadcast tree's west buffers, whose root legs of up to 235 um need a
  repeater) and clock slew over 60 ps on 27 pins at TT (worst 112.6 ps)
- `make signoff` has not yet run as one command from a fresh clone: in
  top-route-13 the tile and the top's early stages were started by hand, and
  `make signoff` was started four times (after the broadcast tree's fix, the
  ECO stage's stops and the final stage's supply fix). Its parts took about
  6 hours of wall time with the stops (tile 116 minutes beside the top's early
  stages, the top's detailed route 87 minutes, the two sign-offs side by side
  52 minutes), so one uninterrupted run is at the edge of a six-hour session
- `make check-targets` fails the top's floorplan check on its scan chains
  alone (49 misses): the check still expects 12 chains from the scan ports and
  breaks each tile chain after its scan input stage register, a structure it
  was not brought up to since top-route-10; the scan shift simulation passes
  all 60 chains. Its other items pass (pin order and pin table, SLVT 9.06%,
  layers, channels 8.1 um, drop split 1.233% and 1.032%)
- the tile is about twice the planned cell count (`runs/tile_size.rst`) and
  the top three times (`runs/top_size.rst`)

Only the `signoff` command's `SIGNOFF PASS` signs a level off; the tile has
it and the top does not.

## Release 1.0

`VERSION` reads 1.0. Release 1.0 is commit b7b8825, which writes `VERSION`
(the commits after it change only the README, the records and the
pending rows), built from the
databases of runs tile-rebuild-2 and top-route-9:

- `signoff run signoff/abe_tile.toml --release`: `SIGNOFF PASS abe_tile: 28
  passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`
  (tile-release-1, 48 minutes on two threads)
- `signoff run signoff/abe_top.toml --record` (top-signoff-2, 65 minutes on
  eight threads): `SIGNOFF FAIL abe_top (not signed off): 21 passed; failed:
  levels; open: macros, routing, drc, lvs, slack, clocks, electrical; not
  applicable: frozen, antenna, rebuilt, faults, record`, and `--only levels`
  after the stale pending row was removed: `PASS levels` (top-levels-1)
- `signoff run signoff/abe_top.toml --release` was not run: the top fails its
  plain sign-off, the release bars allow nothing open, and the run (about an
  hour) did not fit the session's time; its verdict is not recorded
- `make signoff` was not run as one command: the tile's build, the top's
  stages, the two sign-offs, flat timing, scan shift, four-state and the
  target checks were run one by one (records in `runs/`)

The release is **not signed off**: abe_top misses routing, DRC, LVS, setup,
hold, slew and clock slew as listed above. Its views are hand-off views of
the best routed top, for floorplanning and integration trials, and not for
tape-out.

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
| `make signoff` | both levels from a clean checkout to GDS (three jobs: the top's floorplan, placement, tree and first global route run beside the tile's build on the tile's early views), then `signoff run --record` on both levels side by side and the project's own scripts; each part's wall time goes to `build/signoff_times.txt` |
| `make tile-views-early` | the tile's views from its global route, which the top's early stages read |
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
