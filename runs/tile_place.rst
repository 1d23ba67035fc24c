Tile placement at 850 MHz
=========================

The tile was taken from the RTL of commit 008c49b through ORFS synthesis and
the project's own floorplan, power-grid, scan and placement stages
(``make tile-place``, four threads, 19 minutes from a clean build). Slack is at
SS with 5% OCV, 35 ps setup and 8 ps hold uncertainty, ideal clocks and wires
estimated from placement, so every figure here is an estimate of the routed
result.

Vt mix
------

The first synthesis allowed SLVT in ABC, which gave SLVT to 34.3% of the
cells, over the specification's limit of 32%. Synthesis now maps to LVT and
RVT only, and SLVT is left to the timing repair after placement, which takes it
only where a path needs it.

Repair margin
-------------

Repair after placement was run with three setup margins on the same database.
The margin holds back slack that the clock tree and routing will take.

=============  ============  ===========
setup margin   WNS at SS     SLVT cells
=============  ============  ===========
0 ps           -5.6 ps       1
40 ps          +33.3 ps      47
80 ps          +69.1 ps      124
=============  ============  ===========

The flow keeps 80 ps.

Result
------

=========================  =========================================
figure                     value
=========================  =========================================
cells after placement      53,115 (LVT 23,934, RVT 29,057, SLVT 124)
die                        107.73 um square, 431 pins on the south
                           edge on M5
utilization                59.8% at the floorplan, 64.5% placed
scan chains                6, of 1,160 or 1,161 flops
setup WNS / TNS at SS      +69.1 ps / 0
hold WNS at FF             -0.1 ps (an input pin to its capture flop,
                           ideal clock, not yet repaired)
accumulate loops at SS     +154.7 ps
=========================  =========================================

The worst path is the tail's shared multiplier (``u_tail/operand_b`` to
``u_tail/u_mul/low_1``). The worst accumulate-loop path starts at the
precomputed shift register and ends in the accumulator::

    Startpoint: u_gradient_accumulator/shift[2]$_SDFF_PP1_
    Endpoint: u_gradient_accumulator/accumulator[27]$_DFF_P_
                                 950.6   data arrival time
                                 154.7   slack (MET)

The loop from accumulator to accumulator has +188 ps (dP) and +216 ps (S), so
the one-cycle loops of the plan close without any change to the RTL.

Not run: clock tree, routing, hold repair, IR analysis. The tile is about
twice the planned 28,000 cells (see the tile size record), so its side is
107.7 um instead of the planned 85 um, and the top's floorplan is derived from
the measured side.
