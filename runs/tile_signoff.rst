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
