Top placement at 850 MHz
========================

The top was synthesized with the tiles as hardened blocks and placed with the
tile's own abstract and SS timing view (``make top-place``, four threads, RTL
of commit 008c49b, flow of commit 399c45c, tile views from the tile placement
record). Slack is at SS with 5% OCV and the specification's uncertainties,
ideal clocks and wires estimated from placement, so every figure here is an
estimate of the routed result.

Floorplan
---------

The floorplan script derives the die from the tile's abstract. With the real
tile of 107.73 um the die is 555.07 x 308.34 um (1.80:1): the 4 x 2 tile array
with 8 um channels, the K/V column on the west and the accumulator column on
the east, the eight rings in one row across the south band, each with its own
channel of 35.9 um on its pin edge, and 24.3 um of logic rows along the south
edge. An earlier run with a stand-in tile of 85.86 um gave a die of
459.76 x 255.42 um; its figures are not used here.

Result
------

=========================  =========================================
figure                     value (top-place-3)
=========================  =========================================
cells                      64,377 (LVT 18,642, RVT 40,209, SLVT 5,526)
SLVT share                 8.6%
utilization                74%
scan chains                11 of 1,322 clk flops and one of 151 hclk
                           flops, besides the tiles' 48
setup WNS / TNS at SS      +5.4 ps / 0
hold WNS at FF             -12.1 ps before any hold repair
=========================  =========================================

First placement
---------------

In the first placement with the real tile (top-place-2) every one of the 18
failing endpoints was a tile's ``scan_in`` pin fed straight from a top
``scan_in`` port on the west edge::

    Startpoint: scan_in[42] (input port clocked by clk)
    Endpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
                                -327.9   slack (VIOLATED)

The net to the far tile is about 500 um long. Repair had only upsized the port
buffer (to BUFx24) and put no repeater on the wire, because no slew limit was
broken. These paths carry data only in shift mode, at 10 ns, but the tile's
timing view cannot see the scan enable, so the function mode times them at the
core clock with half the period as input budget.

Fix
---

``repair_design`` now runs with ``-max_wire_length 150``, so every long wire
gets a repeater at least every 150 um. The placement repair stage was run again
from the stitched database of top-place-2 (top-place-3); the flow's scripts
are otherwise unchanged.

====================  ===============  ===============
figure                top-place-2      top-place-3
====================  ===============  ===============
setup WNS at SS       -327.9 ps        +5.4 ps
setup TNS at SS       -2,571 ps        0
hold WNS at FF        -12.1 ps         -12.1 ps
cells                 63,002           64,377
SLVT share            8.8%             8.6%
utilization           73%              74%
====================  ===============  ===============

The worst path of top-place-3 is still a scan input to the far tile, now with
+5.4 ps, followed by the reset synchronizer's fan-out to the rings (+7.1 ps).

The floorplan check (``scripts/check_floorplan.py top``) was run by hand on
top-place-3, with the routing limit M7 given in a settings file of its own,
since the top's stages set their layers in the scripts: die 555.066 x
308.340 um at 1.8:1, 755 signal pins on the south and west edges, supply up to
M9, twelve own chains of at most 1,312 flops, no cell outside the core, and a
widest tile channel of 8.1 um. Its first run reported five broken chains,
because repair had put inverter pairs on long scan wires and the check traced
only through buffers; it now traces through inverters as well and passes. The
top's check is not yet part of CI.

Not run here: clock tree, routing, the global-route overflow of this die, IR
analysis and hold repair.

Tile port budgets
-----------------

The tile's port budgets come from top-place-3. The broadcast reaches the far
tile's pins at most 937 ps after the clock (``g_tile[7].u_tile/bc_data[247]``),
80% of the period, and a return pin needs about 330 ps to its ring flop
including setup, which leaves 35% of the period as the tile's output delay.
On the placed tile with these budgets, the input paths keep at least +98.9 ps
and the output paths +562 ps, and the tile's worst slack stays +69.1 ps.
