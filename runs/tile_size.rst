Tile size and the LANES setting
===============================

The tile was synthesized at each allowed value of ``LANES`` with the flow's
own settings (``flow/abe_tile/config.mk``, ORFS synthesis at the slow corner,
LVT, RVT and SLVT allowed) and the RTL of commit 008c49b. The script is
``scripts/lanes_trial.sh``; each run writes its report under
``build/lanes/LANES/``.

=====  ========  ======  ============  ==========  ===================
LANES  cells     flops   area (um2)    SLVT cells  block cycles
=====  ========  ======  ============  ==========  ===================
1      48,382    6,375   5,891         19,170      about 4,160
2      54,594    6,962   6,664         19,188      2,138 (bench)
4      60,592    7,322   7,352         21,089      not built
=====  ========  ======  ============  ==========  ===================

Every setting is about twice the planned 28,000 cells. The statement of work
calls that count an estimate, and the extra cells are real function: the row
store (2,144 flops), the dQ register file (2,048 flops with 64 clock gates,
about 1,790 um2) and the 256 broadcast input flops are fixed by the
architecture at every ``LANES``, and ABC maps the arithmetic into many small
ASAP7 cells.

``LANES`` = 1 comes nearest the planned count, but its key cadence of 128
cycles gives blocks of about 4,160 cycles against the specification's
throughput limit of 2,150, so it cannot be used. ``LANES`` = 2 is the smallest
setting that meets the limit, and the design is built there. Nothing was padded
or cut to reach a size.

The block-cycle figure at ``LANES`` = 2 comes from the bench's workload run.
The figure at ``LANES`` = 1 is the cadence arithmetic of the specification, not
a measurement.

The SLVT count after synthesis is 35% of the cells at ``LANES`` = 2, above the
32% limit. The share after placement and repair is recorded in the tile's
placement record.
