Tile sign-off
=============

The final tile of run tile-route-1 (RTL of commit 5dabb5b, database
``build/abe_tile/6_final.odb`` and its GDS) was put through the whole of
``signoff run signoff/abe_tile.toml`` on six threads, in both modes at SS, TT
and FF. Run tile-signoff-1 had no ``--record``; run tile-signoff-2 repeated it
with ``--record`` after the pending rows were brought up to date, and wrote
the tile's figures to ``runs/signoff.csv``. Both runs gave the same figures.

Result
------

::

    SIGNOFF OPEN abe_tile (not signed off): 22 passed; open: routing, drc, lvs, electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================  ==========================================
figure                  value (run tile-signoff-2)
======================  ==========================================
setup WNS, func         +30.3 ps SS, +101.1 ps TT, +129.7 ps FF
hold WNS, func          +14.2 ps SS, +5.2 ps TT, +1.7 ps FF
setup WNS, shift        +4,789 ps SS
hold WNS, shift         +14.2 ps SS, +5.2 ps TT, +1.7 ps FF
clock latency           307 ps SS (clock skew 68 ps, port skew 22 ps)
static IR drop          0.42% (limit 0.5%), 2.97 mV
power                   10.6 mW on the sustained workload (clock 2.6)
cells, utilization      57,742, 69.1%
wire length, vias       304,445 um, 653,625
router violations       822
DRC markers             46 in the 36 windows that the deck ran
LVS shorts              96
coverage, mutants       100% lines and branches, 96.7% (control 80%)
======================  ==========================================

The first run failed shift-mode hold by up to 20.5 ps on about 290 inputs and
scan inputs. The shift SDC took every input at 0 after the mean clock, while
the function SDC takes them 35.3 ps after it, and both modes are driven by the
same top flops. The shift SDC now uses the same absolute bound, and shift hold
passes at every corner.

Open items
----------

Every routing, DRC and LVS failure lies in the dQ register file (about x 55
to 97 um, y 60 to 101 um), around the nets of its word clock gates, with a
few near the row store's clock gates::

    fail rules/Lef58EolKeepOut/M2: 213 ... clknet_0_u_dq_file/g_word[12].word_clk and u_dq_file/net2084 at 85.216 73.242 um
    fail rules/Short/M2: 108 ...
    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (87.58, 74.03) in abe_tile ...
    fail shorts: 96 shorts: ... clknet_0_u_dq_file/g_word[11].word_clk to clknet_0_u_dq_file/g_word[14].word_clk ...

The 822 router violations are the router's own 1,061 from its fourth pass, as
sign-off counts them (end-of-line keep-out 409, shorts 208, metal spacing 88,
end-of-line spacing 74, cut spacing 40, cut shorts 3). The DRC deck ran on 36
of the die's 121 windows, so the 46 markers are a sample. The LVS shorts are
the router's open shorts.

The slew failures are in the same region::

    fail slew/func/SS: 18 pins over; worst u_dq_file/place2621/A 0.3471 ns (at most 0.32)
    fail slew/func/FF: 7 pins over; worst u_dq_file/place2041/A 0.3581 ns (at most 0.32)

The register file packs 64 words of flops with a clock gate each, and global
placement runs at a density of 0.68, about the tile's utilization, so the file
gets no spare room. The next tile run pads its cells and repairs slew with a
margin; it is listed in signoff/pending under ``abe_tile:routing``,
``abe_tile:drc``, ``abe_tile:lvs`` and ``abe_tile:electrical``.

A second pass of the router over the routed database was tried on four
threads, to see whether more passes alone would clear the violations. It had
not finished its first pass after 50 minutes, and counted 995 violations at
70% of the die, so that route was not followed.

Notes from the run
------------------

- LVS traces the GDS's metal and vias to the cells' pins, since the kit has no
  LVS deck, and no device is extracted.
- Equivalence compares function mode only (scan_en and test_mode at 0), and
  16 of 21,325 compare points rest on 20,000 random cycles.
- One set of RC rules serves the slow and the fast corner.
- The kit has no antenna rules, so the antenna check does not apply.

Second build (tile-signoff-3)
-----------------------------

The final tile of run tile-route-2 (six router passes) was put through the
whole of ``signoff run signoff/abe_tile.toml --record`` on four threads, beside
the top's detailed route, in 52 minutes. The open items' reasons that the run
quotes are the rows of signoff/pending as they stood before it (run
tile-signoff-1's figures); the rows were brought up to the figures below after
it. The verdict is the same, with smaller counts::

    SIGNOFF OPEN abe_tile (not signed off): 22 passed; open: routing, drc, lvs, electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================  ==========================================  ==============
figure                  tile-signoff-3                              tile-signoff-2
======================  ==========================================  ==============
setup WNS, func         +1.3 ps SS, +91.1 ps TT, +117.4 ps FF       +30.3 ps SS
hold WNS, func          +12.7 ps SS, +6.5 ps TT, +1.0 ps FF         +1.7 ps FF
setup WNS, shift        +4,802 ps SS                                +4,789 ps SS
clock latency           298 ps SS (skew 59 ps, port skew 29 ps)     307 ps
static IR drop          0.48% (limit 0.5%), 3.37 mV                 0.42%
power                   10.56 mW (clock 2.55)                       10.6 mW
cells, utilization      57,751, 69.1%                               57,742, 69.1%
wire length, vias       305,907 um, 655,343                         304,445 um
router violations       204                                         822
DRC markers             4 (M4.S.2), 36 of 121 windows               46
LVS shorts              33                                          96
slew over 0.32 ns       41 pins SS, 19 TT, 19 FF (worst 0.367 ns)   18 SS, 6 TT, 7 FF
mutants, coverage       96.7% (control 80%), 100% lines/branches    same
======================  ==========================================  ==============

Two more router passes cut the violations that sign-off counts from 822 to 204
(end-of-line keep-out 102, shorts 49, metal spacing 23, cut spacing 16,
end-of-line spacing 12, cut shorts 2; M2 121, M3 36, M4 29, vias 18), the DRC
markers from 46 to 4 and the LVS shorts from 96 to 33. All of them, and every
slew failure, still lie in the dQ register file, most at the nets of its word
clock gates::

    fail rules/Short/M2: 25 ... clknet_0_u_dq_file/g_word[14].word_clk and clknet_2_3__leaf_u_dq_file/g_word[14].word_clk at 85.864 70.623 um ...
    fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (85.63, 70.33) in abe_tile ...
    fail slew/func/SS: 41 pins over; worst u_dq_file/_19759_/B 0.3667 ns (at most 0.32)

Setup at SS fell from +30.3 to +1.3 ps with a tree that came out differently
on the rebuilt machine; it is still met. The padding of the register file's
cells named above as the next step was tried on a copy of the flow in the
previous build and did not lower the router's counts after its first two
passes, so it is not in the flow. Slew on extracted wires still needs a
repair stage on the routed database, which the flow does not have yet.

The floorplan check on the final tile passes with no miss (SLVT 0.57%, 329 of
57,751 cells; top signal and supply layer M5; 6 chains, the longest 1,161),
and the shift simulation passes through all 6 chains of its final netlist.

Routed clean (tile-signoff-4)
-----------------------------

The final tile of run tile-route-3, routed with no violation left, was put
through the whole of ``signoff run signoff/abe_tile.toml --record`` on eight
threads in 23 minutes::

    SIGNOFF FAIL abe_tile (not signed off): 21 passed; failed: routing, drc, lvs, slack;
    open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

Routing, DRC and LVS now pass. They fail only on their own pending rows::

    fail pending/*: nothing fails under the pending row abe_tile:routing: remove the row

Two items are left. Hold misses by 2.8 ps at FF on one scan path in both
modes, and slew is over the libraries' limit on 25 pins at SS, all inside
the dQ register file::

    fail hold/func/FF: -0.002752 ns (at least 0), u_tail/u_mul/low_1[29]$_DFF_P_/QN to
        u_dq_file/g_word[46].value[14]$_DFF_P_/SI; 1 of 14003 endpoints miss
    fail slew/func/SS: 25 pins over; worst u_dq_file/_15882_/A 0.3516 ns (at most 0.32)

The slew margin at global route did not reach these pins, because the
sign-off extraction of the routed wires reads higher than the global
route's estimate. Both are left to the ECO stage on the routed database,
which repairs on extracted wires. Setup is +15.8 ps at SS, the tile's power
10.55 mW, and the static drop passes.

Signed off (tile-signoff-5 and tile-signoff-6)
----------------------------------------------

The final tile of run tile-eco-4 was put through the whole of
``signoff run signoff/abe_tile.toml --record`` on ten threads in 22 minutes
(tile-signoff-5). Every check passed on the design, and the run failed only
because the pending rows of routing, DRC, LVS and slew were still listed::

    SIGNOFF FAIL abe_tile (not signed off): 22 passed; failed: routing, drc, lvs, electrical
    fail pending/*: nothing fails under the pending row abe_tile:electrical: remove the row

With those rows removed, the whole run was made again on twelve threads in
18 minutes (tile-signoff-6)::

    SIGNOFF PASS abe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

=========================  ==============  ==============  ==============
figure                     tile-signoff-3  tile-signoff-4  tile-signoff-6
=========================  ==============  ==============  ==============
router violations          204             0               0
DRC markers                4               0               0
LVS shorts                 33              0               0
pins over the slew limit   41 (SS)         25 (SS)         0
setup WNS at SS            +1.3 ps         +15.8 ps        +13.9 ps
hold WNS at FF             +1.0 ps         -2.8 ps         +5.0 ps
static drop                0.48%           0.47%           0.47%
power                      10.56 mW        10.55 mW        10.56 mW
=========================  ==============  ==============  ==============

The notes of the run still apply: the kit has no LVS deck, so the GDS's metal
and vias are traced to the cells' pins and no device is extracted, the kit
has no antenna rules, and one set of RC rules serves the slow and the fast
corner.

Rebuild on a new machine (tile-rebuild-1, tile-signoff-7)
---------------------------------------------------------

The machine that held the earlier builds was replaced, so the tile was
rebuilt from the committed files with build/ empty (flow of commit 00df600,
RTL of commit 8f9a684, whose change does not touch the tile): ``make
tile-place``, ``make tile-views-placed`` and ``make tile-abstract`` with
``TILE_THREADS=8``, beside the top's own runs. The detailed route counted
23,901, 5,206, 4,366, 263, 20, 3, 3 and 0 violations, and the ECO stage's
route 24,703, 4,910, 4,305, 249, 8, 5, 5 and 0, the counts of tile-eco-4, with
168 cells changed and 336 nets routed again by the ECO. Stage times (``run
time`` lines of the logs):

=========================  ==========
stage                      time (s)
=========================  ==========
synthesis                  95
floorplan, grid, scan      71
global placement           245
repair and legalisation    89
tree                       108
global route               371
detailed route             2,242
extraction and ECO         2,339
final                      91
views, three corners       78
=========================  ==========

That is 95 minutes to the final database, against about three hours on the
earlier machine. ``make tile-abstract`` does not stream the GDS, so the first
full ``signoff run`` of the rebuild failed on DRC and LVS with no file to read
(``error run: files.gds: there is no file build/abe_tile/6_final.gds``), and
passed every other check. After ``make tile-gds`` (``signoff run --only drc,lvs``:
both passed) the whole run was made again on four threads in 28 minutes
(tile-signoff-7)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  equiv        5 of 5 items passed, 193 s
    PASS  crossings    2 of 2 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  slack        30 of 30 items passed, 418 s
    PASS  corners      11 of 11 items passed, 418 s
    PASS  routing      6 of 6 items passed, 563 s
    PASS  rtl          6 of 6 items passed, 650 s
    PASS  bench        15 of 15 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 820 s
    PASS  constrained  19 of 19 items passed, 820 s
    PASS  clocks       10 of 10 items passed, 821 s
    PASS  sdc          20 of 20 items passed, 821 s
    PASS  coverage     3 of 3 items passed, 1142 s
    PASS  power        3 of 3 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  gatesim      24 of 24 items passed, 1300 s
    PASS  ir           2 of 2 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of tile-signoff-6: setup +13.9 ps at SS, hold +5.0 ps,
power 10.557 mW, 54,597 synthesized cells, 7,668.7 um2 of cells. The DRC
group's notes: the deck ran on 36 of the die's 121 windows, and 13,274 markers
lie in 13 rules that stock blocks break too and are not judged.

Second rebuild on another new machine (tile-rebuild-2, tile-signoff-8)
----------------------------------------------------------------------

The machine was replaced again, with an empty build folder. ``make tile-abstract
tile-gds TILE_THREADS=8`` (flow of commit 1e6a3ba, RTL of commit 8f9a684) rebuilt
the tile from synthesis in 100 minutes, with the same counts as tile-rebuild-1:
the detailed route left 23,901 violations after its first pass and none after
its ninth, and the ECO stage's route ended at 0 with slack +13.9 ps and hold
+5.0 ps. Stage times in seconds: floorplan, grid and scan 76, global placement
258, placement 81, tree 112, global route 374, detailed route 2,414, extraction
and ECO 2,465, final 100, views 80.

``signoff run signoff/abe_tile.toml -j 4`` on it gave, in 19 minutes::

    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tool's whole output is in ``runs/excerpts/tile-signoff-8.txt``.

Release run (tile-release-1)
----------------------------

``signoff run signoff/abe_tile.toml --release --out
build/signoff/abe_tile_release -j 2`` on the build of tile-rebuild-2, beside
the top's sign-off, took 2,868 s::

    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal tile-signoff-8's (setup +13.9 ps, hold +5.0 ps, 10.557 mW,
54,597 synthesized cells).

Third rebuild on another new machine (tile-rebuild-3)
-----------------------------------------------------

The machine was replaced once more, with an empty build folder. ``make tile-abstract
tile-gds TILE_THREADS=8`` (the tile's stage scripts unchanged since commit 1e6a3ba, RTL of commit
ea26949) rebuilt the tile while the top's synthesis, floorplan, placement, tree and first
global route ran beside it on up to six threads, reading the tile's early views (written
by make from the tile's global route 23 minutes in). Its router passes left 23,901,
5,206, 4,366, 263, 20, 3, 3 and 0 violations, and the ECO stage's route 24,703, 4,910,
4,305, 249, 8, 5, 5 and 0, as in the earlier rebuilds; the final database reads 57,889
cells, setup +13.9 ps at SS and hold +3.9 ps at FF in the flow's own timing. Stage times
in seconds: synthesis 102, floorplan 14, grid 29, scan 28, global placement 262,
placement 89, tree 108, global route 411, early views 17 and 18, detailed route 3,066,
extraction 19 and ECO 2,645, final 105, views 37, 37 and 29: 116 minutes, 16 more than
alone on the machine, most of them in the detailed route and the ECO stage beside the
top's global route.

``signoff run signoff/abe_tile.toml -j 4 --record`` on it (tile-signoff-9), started by
``make signoff`` beside the top's sign-off, took 1,251 s::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal tile-signoff-8's (setup +13.9 ps, hold +5.0 ps, 10.557 mW, 54,597
synthesized cells). The tool's lines are in ``runs/excerpts/tile-signoff-9.txt``.
