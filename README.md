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
testbench are complete at full size, and both levels are synthesized and placed
at 850 MHz. Clock trees, routing, GDS, the hand-off views and the full sign-off
run are still open. The figures below come from the runs named in the table, on
the RTL of commit 008c49b and the flow of commit b6e9d03. Placement figures
use ideal clocks and estimated wires, and the memories have typical-only
timing views, so these figures are estimates of the routed result.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 850 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | tile: WNS +69.1 ps, accumulate loops +154.7 ps; top: WNS +5.4 ps, TNS 0 | runs tile-place-1, top-place-3 (placement, estimate) |
| hold | met at FF, 8 ps uncertainty | tile -0.1 ps, top -12.1 ps before any hold repair | same runs, ideal clocks |
| fabric clock | 400 MHz, 75 ps setup uncertainty, asynchronous to clk | crossings bounded by set_max_delay in both modes; early sign-off passes | CI, `signoff --early` |
| modes | function and scan shift at 100 MHz | both SDCs per level; early sign-off passes sdc, constrained and exceptions | CI |
| scan | full scan, clock gating throughout | tile 6 chains of 1,161 flops; top 11 chains of 1,322 clk flops and one of 151 hclk flops; 95 clock gates in a tile | runs tile-place-1, top-place-3 |
| stream budgets | 470 ps in, 530 ps out, AHB 1.1 ns | in the SDC against the mean clock arrival; judged only after the clock tree | constraints/ |
| tile outline | square, 60% starting utilization | 107.73 um square, 59.8% at the floorplan, 64.5% placed | run tile-place-1 |
| top outline | 1.8:1, streams on the south edge, AHB and clocks west | 555.07 x 308.34 um (1.80:1) derived from the tile's abstract; pins placed by the floorplan script as the pin plan gives them (the floorplan check of the top is not run yet) | top-place-3 |
| channels between tiles | 10 um at most | 8 um | top-place-3 |
| routing layers | tiles M1-M5, top M1-M7, M8-M9 power | set in the flows; nothing is routed yet | flow/ |
| SLVT | 32% of cells at most, per level | tile 0.2%, top 8.6% | placement runs |
| static IR drop | 2% per rail (0.5% tile, 1.5% top) | not run | open |
| throughput | mean block interval 2,150 cycles at most | 2,138 cycles, mean and longest | bench `+test=workload` |
| size | 28,000-cell tiles, 18,000-cell top (estimates) | tile 54,594 cells at LANES 2; top 56,254 cells with 3,378 buffers | runs/tile_size.rst, top synthesis |
| function | bench, coverage, mutants | 12 of 12 runs pass at both levels; coverage passes at the top (run on the RTL of 008c49b with the first eleven runs); mutants 27 of 30 and 17 of 20 at the top, 29 of 30 and 16 of 20 at the tile | `signoff run --only bench,coverage,mutants` |

## What is closed and what is open

Closed:
- the specification, the interface specification with the pin plan, the design
  review table and the integration notes (`doc/`)
- the bit-exact model and its cases, the RTL of both levels at full size, and
  the testbench, which passes all twelve runs at both levels in the sign-off
  tool, with coverage and mutation scores above their bars
- constraints of both levels in both modes; the early sign-off run passes on
  both levels
- the four-state simulation (`make four-state`, Icarus), in which no control
  output of the top is unknown after reset
- synthesis, floorplan, power grid, scan insertion and placement of both
  levels, both meeting 850 MHz setup at placement (estimates with ideal
  clocks)

Open (each is listed in `signoff/pending` where the tool would judge it):
- clock trees, routing, antenna repair, fill, GDS and the hand-off views
- the full `signoff run` of either level, gate-level simulation, equivalence,
  crossings, layout checks, IR drop, DRC and LVS
- hold repair of both levels, and the global-route overflow of the top's
  full-size die
- the project's own scripts of the plan: scan shift simulation, flat timing with the accumulate-loop report for all eight
  placed tiles, and the SLVT, channel and IR-split checks
- RTL freeze has not been declared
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

`build/` holds every generated file and is never committed; it may be a link
to a folder elsewhere.

## Documents

- `doc/spec.rst`: the specification, with the numerics bit for bit, the
  pipeline, the floorplan and the clocking
- `doc/interface.rst`: ports, registers, stream framing, resets and the pin plan
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of the runs that decided something
