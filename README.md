# Paros-ABE

Paros-ABE is the attention-backward engine of a training accelerator. For one
head of dimension 64 it computes dQ, dK and dV from BF16 Q, K, V and dO with
FP32 LSE and D, bit-exact to the reference model in `model/`. It is hardened in
ASAP7 at 850 MHz as one macro: eight `abe_tile` partitions, each holding one
query row, and the `abe_top` level with the key and value buffer, eight spill
rings, the tree adder, the dK and dV accumulators, two 256-bit streams and
AHB-Lite registers, 12 SRAMs in all.

![abe_top placed, with the tiles as blocks](runs/abe_top_place_small.png)

The design is **not signed off**. The RTL, the bit-exact model and the
testbench are complete at full size and the RTL is frozen. Both levels have
their own clock-tree and routing stages. The tile has reached GDS, with its
detailed route held to four passes of the router and 1,061 violations left.
The top has its clock tree and a global route with no overflow, but no
detailed route or GDS. The full `signoff run` of either level is still open. The figures below come from the
runs named in the table (RTL of commit 5dabb5b, flow of commit 2e36f0f and
later, as each record says). Figures before detailed routing use estimated
wires, and the memories have typical-only timing views, so these figures are
estimates.

RTL freeze: the RTL was frozen with the commit that added this line, at the
RTL of commit 5dabb5b. An RTL change from now on needs a reason from a report,
a review or a failing test, named in its commit.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | tile, routed and extracted in the flow's timing: WNS +30.3 ps, TNS 0, accumulate loops +101.7 ps; top after its tree: WNS -51.2 ps, TNS -217 ps, and at global route before repair -605.0 ps (broadcast to the far tiles) | runs tile-route-1, top-route-1 (estimates) |
| hold | met at FF, 8 ps uncertainty | tile -0.4 ps on one endpoint after routing; top -115.1 ps after its tree, where hold repair stopped at the buffer limit | same runs |
| fabric clock | 400 MHz, 75 ps setup uncertainty, asynchronous to clk | crossings bounded by set_max_delay in both modes; early sign-off passes | CI, `signoff --early` |
| modes | function and scan shift at 100 MHz | both SDCs per level; early sign-off passes sdc, constrained and exceptions | CI |
| scan | full scan, clock gating throughout | tile 6 chains of 1,160 or 1,161 flops; top 60 chains (48 through the tiles, 11 of up to 1,322 clk flops, one of 151 hclk flops); the shift simulation passes through all 6 chains of the final tile netlist and all 60 top chains on the placed netlists | `make scan-shift`, runs tile-place-1, top-route-1 |
| stream budgets | 470 ps in, 530 ps out, AHB 1.1 ns | in the SDC against the mean clock arrival, read again after each tree | constraints/ |
| tile outline | square, 60% starting utilization | 107.73 um square, 59.8% at the floorplan, 69.1% after the tree and repair | runs/outlines.rst, tile-route-1 |
| top outline | 1.8:1, streams on the south edge, AHB and clocks west | 555.07 x 308.34 um (1.80:1); pins as the pin plan gives them; the floorplan check passes | runs/outlines.rst, `scripts/check_floorplan.py` |
| channels between tiles | 10 um at most | 8.1 um | floorplan check on top-route-1 |
| routing layers | tiles M1-M5, top M1-M7, M8-M9 power | tile routes on M2-M5 with its straps on M5; top on M2-M7 with its mesh on M8 and M9 | flow/ |
| SLVT | 32% of cells at most, per level | tile 0.5%, top 8.7% | tile-route-1, floorplan check of the placed top |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | not measured yet; the tile's run is fed at the top's M8 landings (`signoff/abe_tile.sources.toml`) | open |
| throughput | mean block interval 2,150 cycles at most | 2,138 cycles, mean and longest | bench `+test=workload` |
| size | 28,000-cell tiles, 18,000-cell top (estimates) | tile 54,594 cells at LANES 2; top 56,254 cells with 3,378 buffers | runs/tile_size.rst, top synthesis |
| function | bench, coverage, mutants | 12 of 12 runs pass at both levels; coverage 100% of lines and branches at both levels, with three written exclusions at the top; mutants 28 of 30 and 17 of 20 at the top, 29 of 30 and 16 of 20 at the tile (RTL of 5dabb5b) | `signoff run --only bench,coverage,mutants`, in CI |

## What is closed and what is open

Closed:
- the specification, the interface specification with the pin plan, the design
  review table and the integration notes (`doc/`)
- the bit-exact model and its cases, the RTL of both levels at full size, and
  the testbench, which passes all twelve runs at both levels in the sign-off
  tool, with 100% line and branch coverage and mutation scores above their
  bars; coverage runs in CI
- RTL freeze
- constraints of both levels in both modes; the early sign-off run passes on
  both levels
- the four-state simulation (`make four-state`, Icarus), in which no control
  output of the top is unknown after reset
- the project's own scripts: the scan shift simulation (`make scan-shift`),
  flat timing with the accumulate-loop report (`make flat-timing`), and the
  target checks (`make check-targets`), each seen to fail on a bad input
- the tile's clock tree, global route, detailed route (with violations left),
  final database, GDS and hand-off views

Open (each is listed in `signoff/pending`):
- the tile's 1,061 router violations (the router is held to four passes in
  this first pass), and its hold of -0.4 ps
- the top's timing at global route (-605 ps before repair), detailed route,
  GDS and views; the top was built against the tile's early views
- the top's clock tree: six memories land 31 to 176 ps behind their 30 ps
  lead, and hold repair stopped at the resizer's buffer limit with -115 ps
- the full `signoff run` of both levels, and with it gate-level simulation,
  equivalence, crossings, layout checks, IR drop, DRC and LVS
- flat timing on the final netlists, and the scan shift simulation of the
  top's final netlist
- a flow-only multicycle on `scan_en` and `test_mode` in the tile's function
  SDC has a written reason but no proof yet
- mutants that show only when a clock gate's test enable rises survive the
  function bench (one at the tile level)
- the tile is about twice the planned cell count (see `runs/tile_size.rst`)

The `signoff` command has not been run in full, so no level is signed off.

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
| `make tile-abstract`, `make top-views` | the hand-off LEF and Liberty views (SS, TT, FF, one corner a session) |
| `make views` | every hand-off view of both levels in `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts |
| `make scan-shift` | the scan shift simulation through every chain of both final netlists |
| `make flat-timing` | flat timing of the whole engine from both levels' sign-off netlists and SPEFs, accumulate-loop report first |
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
