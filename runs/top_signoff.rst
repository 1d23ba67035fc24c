Top sign-off
============

Run top-signoff-2
-----------------

The final top of run top-route-9 (RTL of commit 8f9a684, flow of commit
d2d240b: top-route-7's placement, tree, global route, balance and repair,
routed again in detail for 18 passes, 582 router violations left, final
database read from the routed one since the ECO stage was stopped) was put
through the whole of ``signoff run signoff/abe_top.toml --out
build/signoff/abe_top -j 8 --record`` against the tile's views and GDS of run
tile-rebuild-2 (signed off in tile-signoff-8). It took 65 minutes (3,923 s),
beside flat timing (flat-timing-3) and the scan shift simulation. The DRC deck
ran on 348 of the die's 1,736 windows.

::

    SIGNOFF FAIL abe_top (not signed off): 21 passed; failed: levels; open: macros, routing,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The levels check failed only on the pending row ``abe_top:levels``, under which
nothing failed any more; the row was removed and ``signoff run
signoff/abe_top.toml --only levels`` then gave ``PASS levels 1 of 1 items
passed`` (run top-levels-1). Everything else that failed is on the pending
list. The tool's own lines: ``runs/excerpts/top-signoff-2.txt``.

=========================  ==================================  ==================================
figure                     top-signoff-1 (top-route-2)         top-signoff-2 (top-route-9)
=========================  ==================================  ==================================
checks passed              20                                  21
setup WNS at SS, func      -227.4 ps (reset fan-out, 146       -161.5 ps (scan inputs of tile 7,
                           endpoints)                          48 endpoints); scan outputs of
                                                               tile 6 -205.4 ps (12 of 352)
setup at TT and FF         -82.9 ps, -17.9 ps                  -54.7 ps, -24.5 ps (scan ports)
hold WNS at FF             -134.8 ps, 2,861 endpoints          -57.5 ps, 1,261 endpoints
                                                               (tiles' return data into the
                                                               rings' return registers)
port register skew         269.5 ps (1,055 of 1,322 over)      within 58.8 ps (passes)
clock slew over 60 ps, TT  188 pins, worst 445.5 ps            33 pins, worst 174.9 ps
slew over 0.32 ns, SS      719 pins, worst 0.573 ns            405 pins, worst 0.626 ns
routing (router rules)     64,705                              583 listed, 549 in the 20 um
                                                               window at x 240, y 60 um and 26
                                                               in the one above it
DRC, judged rules          12,915 markers in 27 rules          54 markers in 5 rules, all at
                                                               x 240 to 250, y 60 to 80 um
LVS                        2,733 shorts                        48 shorts
static IR drop             1.23% VSS, 1.17% VDD (ideal         1.45% VSS, 1.40% VDD (limit 1.5%)
                           supplies over M9)
power                      186.3 mW                            192.3 mW (an estimate)
crossings                  failed (72 unlisted)                passes
equivalence, gate-level    pass (RTL before the reset          pass (RTL of commit 8f9a684)
simulation                 change)
macros                     early abstract (11 differences)     early abstract (11 differences)
wire length                1,655,730 um                        1,708,140 um
=========================  ==================================  ==================================

The project's own scripts on this layout: ``make scan-shift`` passes through
all 6 chains of the tile and all 60 chains of the top (311 s); ``make
check-targets`` passes (floorplan check of both levels with the top's pin
table; drop split 0.471% + 1.396% = 1.866% on VDD and 0.448% + 1.449% =
1.897% on VSS against 2%); ``make four-state`` passes; flat timing in
``runs/flat_timing.rst``.

What is left has three causes. The router's one open window in the band (x
240 to 260, y 60 to 80 um) carries the routing, DRC and LVS items. Hold is one
class, the tiles' return data into the rings' return registers, which the top's
tree clocks later than the tiles' output registers. The setup misses are the
scan ports of tiles 6 and 7, timed in function mode against their budget and
crossing the die, and, in flat timing, the broadcast's update index into tile
7. The slew items are long wires whose repair on the routed wires the stopped
ECO stage would have made.

Run top-signoff-1
-----------------

The final top of run top-route-2 (RTL of commit 5dabb5b, one pass of the
detailed router, routed against the tile's early abstract) was put through
the whole of ``signoff run signoff/abe_top.toml --record`` on six threads,
with the tile's routed views and GDS of run tile-route-2 (run
top-signoff-1, flow of commit 32e2112, configuration of commit 88f7141). It
took 3 hours 26 minutes, an hour and a half of them in the DRC deck, which ran
on 348 of the die's 1,736 windows.

Result
------

::

    SIGNOFF FAIL abe_top (not signed off): 20 passed; failed: crossings, macros, routing, drc,
    lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt,
    faults, record

The function and logic groups pass: lock, size, structure, design, bench (16
items), equivalence, coverage, gate-level simulation (24 items), rtl,
mutants, placement, parasitics, corners, power, exceptions, constrained, sdc,
IR drop and goals. Everything that fails comes from the state of the layout,
except the crossings.

======================  ==========================================
figure                  top-signoff-1
======================  ==========================================
setup WNS, func         -227.4 ps SS, -82.9 ps TT, -17.9 ps FF
hold WNS, func          -118.2 ps SS, -126.6 ps TT, -134.8 ps FF
hold endpoints at FF    2,861 of 34,519 (TNS -101.8 ns)
port register skew      269.5 ps at SS (limit 58.8 ps)
slew over 0.32 ns       719 pins SS, 142 TT, 131 FF (worst 0.573 ns)
clock slew over 60 ps   188 pins at TT (worst 445.5 ps)
static IR drop          passes 1.5%, with ideal supplies over M9
power                   186.3 mW on the workload (tiles at 10.56 mW each)
router violations       shorts 21,892, end-of-line keep-out 25,168,
                        metal spacing 8,090, cut spacing 3,470
DRC markers             27 rules, 348 of 1,736 windows
LVS shorts              2,733 (VDD to VSS among them)
wire length             1,655,730 um
======================  ==========================================

The tool's own lines for the failed checks::

    FAIL  crossings    1 of 2 items passed, 315 s
            fail unlisted/func: 72 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_regs.u_status_mirror.u_reset_sync.stage[0] (hclk), ...
    FAIL  slack        26 of 36 items passed, 2573 s
            fail setup/func/SS: -0.22742 ns (at least 0), _90742_/QN to u_drain.u_position_gate.u_icg/ENA; 146 of 34524 endpoints miss, by 8.298 ns in all
            fail hold/func/FF: -0.13475 ns (at least 0), g_ring[3].u_ring.chain_data[195]$_DFF_P_/QN to u_out.g_entry[2].data[195]$_DFF_P_/D; 2861 of 34519 endpoints miss, by 101.8 ns in all
    FAIL  clocks       11 of 16 items passed, 4753 s
            fail port_skew/func/SS/clk: 0.26951 ns (at most 0.05882), u_accumulator.drained_data[62]$_DFF_P_/CLK at 1.099, mean 0.8292; 1055 of 1322 port registers over
            fail slew/func/TT: 445.51 ps (at most 60), g_ring[1].u_ring.return_data[66]$_DFF_P_/CLK; 188 of 14577 pins over
    FAIL  electrical   7 of 13 items passed, 2569 s
            fail slew/func/SS: 719 pins over; worst wire27932/A 0.5725 ns (at most 0.32), wire29082/A 0.5642 ns (at most 0.32)
    FAIL  macros       18 of 19 items passed, 5983 s
            fail lef/abe_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  lvs          6 of 7 items passed, 6704 s
            fail shorts: 2733 shorts: clk to clknet_2_1__leaf_u_in.g_entry[0].entry_clk to ... VDD to VSS to _00005_ to _00007_, ...
    FAIL  drc          3 of 30 items passed, 12339 s
            fail rule/M4.AUX.3: 3810 of 'M4 may not bend' at (437.08, 72.36) in abe_top, ...
            fail rule/V6.S.1-2-3: 122 of 'Min. spacing between V6 : 45nm' at (107.73, 77.92) in abe_top, ...
    OPEN  levels       0 of 1 items passed, 0 s

Causes
------

The crossings between ``clk`` and ``hclk`` had never been listed, since CI
runs only the function groups. The specification's section on clock-domain
crossings names them all, and the configuration now has four entries: the
START and status synchronizers, the reset, and the SCALE, QBLOCKS, CHUNKS and
status word qualified by those synchronizers. The check then passes on its own
(``signoff run signoff/abe_top.toml --only crossings``, in an output folder of
its own)::

    PASS  crossings    6 of 6 items passed, 202 s

The routing, DRC and LVS failures are the router's open violations after its
one pass. Most lie in the band of rows under the tile array (y 60 to 82 um),
and many are between signal wires and the supply's straps and vias. The
macros failure is the early
abstract that the top was routed against.

Hold and the port skew come from the tree: gated branches reached up to
210 ps apart and memories clocked up to 201 ps late, with hold repair stopped
at the resizer's buffer limit. Run top-route-3 rebuilt the tree with chains to
every memory, tile and off-mean gate group (see the top's routing record).
Setup at SS is the reset fan-out into u_drain and the broadcast to tile 7, and
slew is on wire repeaters whose routed wires are longer than their estimate;
the top has no repair on extracted wires yet.

Every failed check but the crossings is listed in signoff/pending under its
``abe_top:`` key.

Where the layout failures come from
-----------------------------------

The markers and router violations of top-signoff-1 were sorted by the
nearest supply shape on the same layer (within 60 nm), from the run's own
shape and wire lists. The DRC counts cover only the 348 windows the deck ran.
The proposed grid changes below have not been run.

==============================================  ==============  ===================
cause                                           DRC markers     router violations
==============================================  ==============  ===================
the grid's own M5-to-M8 landing stacks          2,386           0
(M6.W.2 2,035, V7.M7.EN.1 351)
signal wires against the M2-to-M5 rail stacks'  6,918           9,405
M3 and M4 pads
signal wires against the landing stacks' M6     647             1,040
and M7 pads and V5 to V7 arrays
signal wires against M5 straps and VIA45        94              160
signal routing alone                            2,867           54,085
==============================================  ==============  ===================

The core's M5 straps stand every 2.7 um, which is 56.25 M5 tracks, so no strap
centre lies on a track, and the M2-to-M5 stack under each strap at every rail
puts its M4 pad on a track only at one rail in eight. Every landing of the
1.6 um M8 straps is a 20-cut array whose M6 pad (1.536 um) exceeds the M6
width limit of 0.64 um. Two M8 straps cross the 11 um band between the rings
and the tiles, so the band carries two rows of these blockages across the
whole die, where the wires of tile row 0 come down to the ring channels.
V7.M7.EN.1 comes from the platform's M8-to-M7 via rule, which gives M7 no
enclosure at the array's end cuts.

The LVS short from VDD to VSS is not in the grid: no VDD shape touches a VSS
shape. 154 signal nets are shorted to both supplies by the router, mostly at
the rail stacks' pads, which joins the two supplies through them.

The changes that follow for ``flow/abe_top/pdn.tcl``: a core strap pitch of a
whole number of M5 tracks (2.688 um, 56 tracks) with strap centres on tracks,
pads snapped to the M3 and M4 tracks, landing arrays held to eight rows so
their M6 pad stays under 0.64 um, and a fixed M8-to-M7 via with the enclosure
that the deck asks for. The M8 pitch of 10.8 um does not divide the tile row
pitch of 115.83 um, so the landings differ from tile to tile, which the
specification's power grid section avoids with a pitch that divides the row
pitch, so that one tile IR run holds for all eight.

Grid changes (top-grid-1)
-------------------------

The changes above went into ``flow/abe_top/pdn.tcl`` and were checked on the
grid alone, on the top's floorplan database: the grid was streamed out with
the tile's GDS and the platform's deck was run flat on 48 windows of
10 x 10 um (12 chosen to hold core rows, the band under the tiles, tile
edges and every kind of memory, and 36 at random), with every shape within
0.6 um of a window kept. The whole die was not run.

================================  ==========  ==========  ==========  ==========
rule                              12 chosen,  12 chosen,  36 random,  36 random,
                                  before      after       before      after
================================  ==========  ==========  ==========  ==========
M6.W.2                            67          0           165         0
V7.M7.EN.1                        16          0           25          0
any other rule that sign-off      0           0           0           0
counts
================================  ==========  ==========  ==========  ==========

- The core's M5 straps stand every 2.688 um (56 tracks) with every centre on
  a track, and the rail stacks' M3 and M4 pads are put on their tracks
  (``-ongrid {M3 M4}``). Of 56,784 stacks, all M3 and M4 pads are now centred
  on a track, against none and 12.4% before. The memories' straps are
  snapped to tracks too.
- The landing arrays from M5 to M8 stop at eight cuts, which keeps their M6
  pad at 0.600 um, under the 0.64 um limit.
- Where an M5 strap ends inside an M8 strap (106 landings under the ring
  memories), the platform's M8-to-M7 rule fits one cut more than the M7-to-M6
  rule below it, and that end cut has no M7 enclosure. Those V7 arrays are
  rebuilt with the V6 row count after pdngen. A fixed via for the whole
  connection was tried first, but pdngen then dropped 259 partial landings,
  144 of them at tile edges, which moved the tile's feed points.
- The memories' M4-to-M5 via is given a cut pitch of its own, since at the
  default it takes the name of a tile via with a smaller M4 pad and the
  stream-out merges the two, which put the memories' pads into the tiles in
  a first trial (540 M4.W.3 markers in 12 windows).

The M8 and M9 straps did not move, and the tile landings file is byte for
byte the one before. Not checked: the markers against signal wires (off-track
pads), which need a routed top; the top's IR drop with eight-cut landings
instead of twenty; and the die outside the 48 windows.

Third sign-off: the top of top-route-10 (top-signoff-3)
-------------------------------------------------------

``signoff run signoff/abe_top.toml --out build/signoff/abe_top -j 14 --record`` on the
final top of top-route-10 (built from its routed database, see ``top_route.rst``), with
the tile views of tile-signoff-8, 3,359 s. Before it the pending rows ``abe_top:macros``
and ``top_early_views`` were removed, since this top was placed against the routed
tile's abstract. Verdict (``runs/excerpts/top-signoff-3.txt``)::

    SIGNOFF FAIL abe_top (not signed off): 21 passed; failed: equiv, rtl, drc;
    open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

Against top-signoff-2:

- macros passes (the routed tile's abstract), and levels passes.
- drc: the deck's judged rules pass in its windows; the check failed only on its
  pending row, which then had nothing left under it (``nothing fails under the pending
  row abe_top:drc: remove the row``). The row was removed and ``--only drc,levels`` run
  again as top-drc-1 (below).
- routing: 11 items (Short 9 on M2 to M4, Metal Spacing 2), ten of them in the band
  over ring memory 4 at x 313 to 342 um, y 74 to 77 um, and one at ring memory 3's
  edge (583 in top-signoff-2); lvs: 6 shorts traced from them (48), among them VDD to
  a signal net.
- slack: setup -279.8 ps at SS in function mode on 48 endpoints (TNS -2.427 ns): 22
  broadcast bits into tiles 6 and 7 (worst ``bc_data[14]`` into tile 7), 23 in the tree
  adder's lanes and 3 in the rings; no scan port fails any more, the worst scan-port path
  has +168.4 ps (-205.4 ps in top-signoff-2). Hold at FF -54.9 ps on 1,464 endpoints
  (1,261 at -57.5 ps): the rings' return registers 300, the accumulator's value memory's
  write data 256, the tree adder's operands 224, the quarter registers 145, the feed
  registers 125, the input stream's entries 110, the output stream 108 and the chain
  registers 70, the rings' pipeline class of ``top_route.rst`` spread over its stages.
- clocks: clock slew over 60 ps at TT on 46 pins (33), worst 148.8 ps (174.9 ps) on
  ``u_drain.blocks_left[8]``; the port-skew items pass.
- electrical: slew over 0.32 ns on 127 pins at SS (405), worst 0.707 ns on a wire
  repeater.
- equiv fails where top-signoff-2 passed: ``48 of 5308 macro inputs differ from the
  synthesised netlist``, the tiles' ``scan_in`` pins, which the port flops of this build
  now drive in place of the ``scan_in`` ports. Inside a tile they reach only scan inputs
  of flops, which the tile's ``scan_en`` (the top's, held at 0) leaves unread, but the
  check compares a macro's inputs as they stand, and its ``[[inserted]]`` list takes only
  top-level ports (``g_tile*/scan_in*`` there stops the check: ``matches no port of the
  final netlist``, a trial with a scratch configuration). Every register of the final
  netlist is proved equal to the synthesized netlist's.
- rtl fails where top-signoff-2 passed: ``775 of 14644 registers' next states differ
  from the RTL`` (the tree adder's ``operands[1]`` first) and ``150 of 5308 macro inputs
  differ`` (``bc_dot_index[4:0]`` and ``bc_kind`` of every tile, besides their
  ``scan_in``). The same check on top-route-9's final top, run alone with a scratch
  configuration, passes (6 of 6, 142 s), and equiv proves this netlist's registers
  equal to the synthesized netlist's, which top-route-9's equalled too; so the new
  failures come with this build's changes, whose only change of logic is the port
  flops' scan wiring. How the check reaches these registers from there was not found.
  The port flops stay in question until a build either drops them from the tiles'
  chains or puts the scan path's registers into the RTL; neither has been tried.

top-drc-1: ``signoff run signoff/abe_top.toml --only drc,levels --out
build/signoff/top-drc-1 -j 8`` after the ``abe_top:drc`` row was removed.
Result: ``PASS  drc  3 of 3 items passed, 2242 s`` and ``PASS  levels``; 242,592 markers
lie in the 17 rules that stock blocks break too, which the check does not judge.

Fourth sign-off: the routed top of top-route-13 (top-signoff-4)
----------------------------------------------------------------

``make signoff`` (its run started at 02:54 UTC, after the ECO stage had been left out and
the final stage's supply fix) built the final database (301 s), the GDS and the views
(379 s in all), then ran ``signoff run signoff/abe_tile.toml -j 4 --record``
(tile-signoff-9, 1,251 s) and ``signoff run signoff/abe_top.toml -j 10 --record``
(top-signoff-4, 3,121 s) side by side. The top is the routed database of top-route-13
without the ECO stage's repairs. Verdicts (``runs/excerpts/tile-signoff-9.txt``,
``runs/excerpts/top-signoff-4.txt``)::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL abe_top (not signed off): 20 passed; failed: equiv, rtl, macros, routing, lvs, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against top-signoff-3, by check:

- routing, lvs, equiv and rtl pass every item of the design; each failed only on its
  own pending row (``nothing fails under the pending row ...: remove the row``), which
  the rows' removal ends. The routing check finds no violation on the routed top, LVS
  traces no short or open (6 shorts in top-signoff-3), and equivalence and the RTL
  check pass with the scan input stages in the RTL (both failed in top-signoff-3). Run
  again after the rows' removal, ``--only equiv,rtl`` (top-equiv-2) gave PASS equiv and
  PASS rtl.
- drc passes its judged rules on 348 of the die's 1,736 windows (228,091 markers in the
  17 rules that stock blocks break too).
- levels failed because it reads the tile's verdict when the run starts, and the
  tile's run beside it had not ended; ``--only levels,macros`` afterwards (top-levels-2)
  gave ``PASS levels``. ``make signoff`` now runs the tile's sign-off first.
- macros failed on ``lef/abe_tile: 11 differences from the LEF that the layout was made
  with`` (the implant obstructions): the top was placed with the tile's early abstract,
  whose master stayed in the database under the name ``abe_tile`` after the detailed
  route swapped the routed abstract in under every tile, and the check finds the master
  by that name. The final stage now takes the unused master out (commit 8db91be).
- slack: **setup met at every corner in both modes** (+1.3 ps at SS; -279.8 ps in
  top-signoff-3). Hold misses at FF on 157 endpoints, worst -13.6 ps (a ring's return
  registers into its quarter registers; 1,464 endpoints and -54.9 ps in top-signoff-3),
  at TT on 19 (-6.1 ps) and at SS on 7 (-3.9 ps, the tree adder's sums into the
  accumulator's operands).
- clocks: clock slew over 60 ps at TT on 27 of 14,663 pins, worst 112.6 ps on
  ``u_drain.blocks_left[1]`` (46 pins, 148.8 ps); the port-skew items pass.
- electrical: slew over 0.32 ns on 81 pins at SS, worst 0.583 ns on a resizer repeater
  and 0.506 ns at the broadcast tree's west buffer of bit 216 (127 pins, 0.707 ns).
- figures: 56,448 cells synthesized, 12,448 um2 of cells, 1.603 m of wire, 105.85 mW,
  70,084 timed endpoints.

Hold, slew and clock slew are what the ECO stage repairs on the extracted wires (484
hold endpoints and 365 slew violations in its stopped runs); the tree's root legs need a
repeater in the tree stage.

The ``make signoff`` run of top-route-13 (started at 02:54 UTC, the fourth start of the
command in this build) ended at 04:30 UTC with exit status 2. Wall times from
``build/signoff_times.txt``: views 379 s (final, GDS and views of the top; everything else
was up to date), tile sign-off 1,251 s and top sign-off 3,121 s side by side, scan shift
334 s (pass: 6 of 6 tile chains, 60 of 60 top chains), flat timing 1,888 s
(flat-timing-5), check-targets 31 s (fail: the top's floorplan check on its scan chains
alone, 49 misses; the tile's check passes), four-state 6 s (pass). Before it, the tile's
build took 116 minutes and the top's, from floorplan to the routed database, about 4 h
50 min of wall time with the stops and restarts described in ``runs/top_route.rst``.

top-macros-1: the final stage of commit 8db91be built again (``make views``, 6_final,
GDS and views; the only change is the unused early tile master taken out, ``final:
unused tile master of library abe_tile taken out``), then ``signoff run
signoff/abe_top.toml --only macros,levels --out build/signoff/top-macros-1 -j 4``:
macros passes every item of the design (19 of 20; the 20th is its own pending row,
since removed) and ``PASS levels``. The views in ``build/views`` come from this final
database.
