Paros-ABE specification
=======================

Paros-ABE computes the backward pass of attention for one head of dimension 64.
It is hardened in ASAP7 as one macro with two levels: eight copies of the tile
``abe_tile`` and the top ``abe_top``. Each tile holds one query row. The top
holds the key and value buffer, the spill rings, the tree adder, the dK and dV
accumulators, the stream interfaces and the AHB-Lite registers.

The ports, registers, stream framing and reset behavior that are seen outside
the engine are given in the Paros-ABE interface specification.

The size parameter ``LANES`` (1, 2 or 4) sets the dot lanes of each tile and
the lanes of the tree adder. The design is built at ``LANES`` = 2, and every
cycle count below is for that value unless stated.

Number formats
--------------

Q, K, V and dO are BF16. LSE, D, SCALE and every output are FP32. Every FP32
result is rounded to nearest, ties to even. Subnormal inputs of every operator
are read as zero of the same sign, and a result whose rounded magnitude is below
2^-126 is replaced by zero of the same sign. Rounding happens with an unbounded
exponent first, so a value that rounds up to 2^-126 is kept. A rounded magnitude
of 2^128 or more becomes an infinity of the same sign.

Every NaN that an operator produces is the canonical quiet NaN, ``0x7fc00000``
in FP32 and ``0x7fc0`` in BF16. The sign and payload of a NaN input are never
passed on.

Rounding an exact value
~~~~~~~~~~~~~~~~~~~~~~~

Several operators form an exact value ``N * 2^k`` with a sign ``s``, an integer
``N > 0`` and an integer ``k``, and then round it to FP32. Let ``p`` be the index
of the leading one of ``N``. If ``p > 23``, ``N`` is shifted right by ``p - 23``
and rounded to nearest even from the bits shifted out. A carry out of the
24-bit significand increments the exponent. The biased exponent is
``p + k + 127`` (after the carry). A biased exponent of 255 or more gives an
infinity of sign ``s``, and one of 0 or less gives zero of sign ``s``.

FP32 operators
~~~~~~~~~~~~~~

``mul32(a, b)``
  NaN if either input is NaN, or if an infinity meets a zero. Infinity with
  the exclusive-or of the signs if either input is infinite. Zero with that
  sign if either input is zero. Otherwise the exact product of the two 24-bit
  significands is rounded as above.

``add32(a, b)``
  NaN if either input is NaN, or for infinities of opposite signs. An infinity
  if either input is infinite. If both are zero, the result is -0 only when
  both are -0, and +0 otherwise. If exactly one is zero, the result is the
  other input. Otherwise the exact sum is formed: a zero exact sum gives +0,
  and any other is rounded as above.

``sub32(a, b)``
  ``add32(a, -b)``, where ``-b`` flips the sign bit of ``b``.

``mulbf(a, b)``
  The product of two BF16 values as an FP32 value. The rules of ``mul32``
  apply, with 8-bit significands. The exact product always fits in 24 bits,
  so only the exponent range can change the value (overflow to infinity, or a
  result below 2^-126 flushed to zero).

``bf16(x)``
  FP32 to BF16: NaN gives the canonical BF16 NaN. Otherwise the upper 16 bits
  of ``x`` are rounded to nearest even on the lower 16 bits, so values beyond
  the BF16 range become infinities. ``x`` is never subnormal here.

Dot products
------------

For key ``j``, the tile with query row ``i`` forms ``S = q . k`` and
``dP = dO . v`` in two floating accumulators of the same design. Each
accumulator rounds once, at the end.

Products
~~~~~~~~

The product of two BF16 values ``a`` and ``b`` enters the accumulator as a term
``(t, e)``:

* If either is NaN, or an infinity meets a zero, the product sets the NaN flag.
* Otherwise, if either is infinite, it sets the positive or the negative
  infinity flag, by the exclusive-or of the signs.
* Such special products, and every product with a zero (or flushed) input,
  enter as ``t = 0`` and ``e = 0``.
* Otherwise ``e = ea + eb``, the sum of the two biased exponents (2 to 508),
  and ``t = +-(ma * mb) * 2^17`` as a 40-bit two's-complement integer, where
  ``ma`` and ``mb`` are the 8-bit significands with their hidden ones and the
  sign is the exclusive-or of the signs.

The value of a term is ``t * 2^(e - 285)``.

Lane sum and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

In dot cycle ``c`` (0 to 64/LANES - 1), lane ``l`` takes element
``c * LANES + l``. The terms of one cycle are aligned to their largest
exponent ``X`` and summed:

``G = sum over l of (t_l >>> min(X - e_l, 63))``

where ``>>>`` is an arithmetic right shift of the 40-bit value, which
truncates toward minus infinity.

The accumulator holds a 40-bit two's-complement integer ``A`` and an exponent
``M``, both zero at the start of each key. In each dot cycle:

``M' = max(M, X)``

``A' = (A >>> min(M' - M, 63)) + (G >>> min(M' - X, 63))``

The window is 40 bits. A term is below ``2^33`` in magnitude, so 64 of them sum
below ``2^39`` and the sum never overflows at any ``LANES``. The order of
elements (cycle by cycle, lane 0 first) is part of the definition, because
each alignment truncates.

Because ``M'`` depends only on the exponents, the hardware computes both shift
amounts one stage ahead of the loop. The loop itself holds one right shift of
``A`` and one 40-bit add, and is one cycle long.

Result
~~~~~~

After the last cycle, the NaN flag, or both infinity flags, give NaN. One
infinity flag gives that infinity. Otherwise ``A = 0`` gives +0, and any other
``A`` is rounded as ``|A| * 2^(M - 285)`` with the sign of ``A``.

Tail
----

From ``S`` and ``dP`` (FP32), with the row's ``LSE`` and ``D`` and the job's
``SCALE``:

==========  ======================================
step        definition
==========  ======================================
x           ``sub32(mul32(SCALE, S), LSE)``
P           ``exp2(x)``
dS          ``mul32(P, sub32(dP, D))``
P16, dS16   ``bf16(P)``, ``bf16(dS)``
==========  ======================================

SCALE is applied inside ``P`` only. The softmax scale is not applied to ``dQ``
or ``dK``, which leave the engine unscaled.

LSE is the base-2 log-sum-exp of the forward pass,
``LSE = log2(sum over keys of 2^(SCALE * S))``, so that ``P = 2^(SCALE * S - LSE)``.
A softmax in the natural base folds ``log2(e)`` into both SCALE and LSE.

exp2
~~~~

``exp2`` uses a table of 65 entries,
``T[i] = round(2^(i/64) * 2^23)`` for ``i`` = 0 to 64, so that
``T[0] = 0x800000`` and ``T[64] = 0x1000000``. The table is generated by
``model/gen_exp2_rom.py`` from the reference model.

* NaN gives NaN, +inf gives +inf and -inf gives +0.
* ``x >= 128`` gives +inf, and ``x <= -128`` gives +0.
* Otherwise ``F = floor(x * 2^23)``, the floor of the exact product, so that a
  tiny negative ``x`` such as ``-2^-30`` gives ``F = -1`` and a result just
  below 1.0,
  ``n = F >> 23`` (arithmetic), ``f = F mod 2^23``, ``i = f >> 17`` and
  ``r = f mod 2^17``.
* ``m = T[i] + (((T[i+1] - T[i]) * r) >> 17)``, which lies in
  ``[2^23, 2^24)``.
* If ``n + 127 <= 0`` the result is +0. Otherwise it is the FP32 value with
  biased exponent ``n + 127`` and significand ``m``.

Update
------

For each element ``e`` of key ``j``:

===========  ==========================================================
value        definition
===========  ==========================================================
dQ[e]        ``add32(dQ[e], mulbf(dS16, k[e]))``, in key order
dK partial   ``mulbf(dS16, q[e])``
dV partial   ``mulbf(P16, dO[e])``
===========  ==========================================================

``dQ`` starts each query block at +0, and the first key's product goes through
the adder, so ``add32(+0, -0)`` gives +0.

Tree adder
----------

For each element of each key, the tree adder sums the eight tiles' dK partials,
and separately their dV partials. For eight FP32 inputs ``x_0`` to ``x_7``:

* Any NaN, or infinities of both signs, gives NaN. Otherwise any infinity gives
  that infinity.
* Each finite input gives a term ``u = +-(m << 4)`` as a 32-bit
  two's-complement integer and an exponent ``e``. For a normal input, ``m`` is
  the 24-bit significand with its hidden one and ``e`` the biased exponent. A
  zero gives ``u = 0`` and ``e = 0``.
* With ``X`` the largest exponent,
  ``U = sum over t of (u_t >>> min(X - e_t, 63))``. The window is 32 bits
  and the sum stays below ``2^31``.
* ``U = 0`` gives +0. Otherwise ``|U| * 2^(X - 154)`` is rounded with the sign
  of ``U``.

The accumulators then hold, for each element of each key,
``acc = add32(acc, sum)`` across the query blocks of a chunk. The first block of
a chunk writes the sum.

Operation
---------

A job is ``CHUNKS`` chunks of 32 keys and, for each chunk, ``QBLOCKS`` query
blocks of eight rows. Row ``r`` of a block is held by tile ``r``. The stream
framing is in the interface specification.

Per chunk, the input stream carries 256 K/V beats and then 66 row-load beats per
block. The output stream carries 64 dQ beats after each block, and after the
last block of a chunk 512 beats of dK and dV, key by key.

Key cadence
~~~~~~~~~~~

Every key passes through two phases in every tile, on dedicated multipliers:

* The dot phase forms ``S`` and ``dP``, ``LANES`` elements a cycle, in
  64/LANES cycles.
* After the tail, the update phase forms dQ and the partials, two elements a
  cycle (one at ``LANES`` = 1), in 32 cycles (64 at ``LANES`` = 1).

The key cadence is 128/LANES cycles, set by the tree adder. The dot phase of
key ``j+1`` starts one cadence after that of key ``j``. The update phase of key
``j`` starts ``TAIL_GAP`` = 24 cycles after its last dot cycle, so it overlaps
the dot phase of key ``j+1``.

==========================  ==============  ====================
resource (``LANES`` = 2)    use per key     busy cycles per 64
==========================  ==============  ====================
tile dot phase              64 elements     32
tile update phase           64 elements     32
return bus, 128 bits        4,096 bits      32
spill ring port (1RW)       16 writes,      32
                            16 reads
tree adder                  128 elements    64
K RAM (128 bits)            8 + 8 reads,    16 (24)
                            8 writes in a
                            chunk's last
                            block
V RAM (128 bits)            8 reads,        8 (16)
                            8 writes
dK and dV accumulators      8 reads and     16 (24) each
                            8 writes each,
                            8 drain reads
==========================  ==============  ====================

Block timing
~~~~~~~~~~~~

A block's broadcast holds 66 row-load beats, then 32 keys at the cadence,
then the tail gap and the last update phase:
``66 + 31 * 64 + 32 + 24 + 32 = 2,138`` cycles between the starts of
consecutive row loads when the input is always valid and the output always
ready. The interval is 2,138 cycles across a chunk boundary too.

The next block's row load follows the last update phase directly. The tile
reads its row store for dot and update beats in the same pipeline stage in
which row beats write it, so the broadcast order is the access order.

Block end and dQ staging
~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a block every tile sends its dQ over the return bus, two FP32 a
cycle, all tiles at once. Each ring's packer writes it into eight words of a
free slot of that ring, and the rings are then read in turn to ``out_data``.

* Staging waits until a slot of every ring is free, meaning that the tree
  adder has read every word of the key that it held. The slot is reserved
  for dQ until its last word has been read out.
* Staging waits until the previous block's dQ has left its ring.
* The next block's first update phase waits until staging is done.

Back-pressure therefore stalls the engine and never overwrites.

Chunk end
~~~~~~~~~

During the last block of a chunk, K/V beat ``n`` of the next chunk is accepted
as soon as its words have had their last read (the V word after the dot phase
of key ``n/8``, the K word after its update phase). Only the last key's eight
beats remain when the block ends.

The accumulators drain key by key: eight dK beats, then eight dV beats, of each
key. The tree's write of key ``j`` in the first block of the next chunk waits
until the drain has read key ``j``. When the tree and the drain want an
accumulator in the same cycle, the tree wins, and the drain's next beat comes a
cycle later.

Spill rings
~~~~~~~~~~~

Each ring is a 64 x 256 memory of four slots of 16 words. A key's slot holds
its 64 dK and 64 dV partials: word ``w`` holds elements ``4w`` to ``4w + 3`` as
two return beats, the earlier one in bits 127:0. A dQ slot uses eight words in
the output beat layout. Slots are taken in order and freed when their last
word has been read. Ring port priority is packer write, then tree read, then
dQ read-out.

Floorplan
---------

The floorplan follows the data flow. Key and value rows enter on the south edge
and pass through the K/V buffer to the broadcast north to the tiles. The tiles'
partials return south to the spill rings, and the tree adder below the rings
feeds the accumulators and the output stream.

Every size in this section is a planning estimate at ``LANES`` = 2, and the
first synthesis and placement replace it with measured figures. The memory
sizes are those of the platform's LEF views.

================  =====  =============  ======================
memory            count  size (µm)      use
================  =====  =============  ======================
fakeram_256x128   2      16.72 x 84.0   K and V buffer
fakeram7_64x256   8      33.25 x 46.8   spill rings
fakeram7_256x256  2      33.25 x 84.0   dK and dV accumulators
================  =====  =============  ======================

Every pin of these memories lies on its left edge on M4.

Tile
~~~~

The tile is square, and its side is the square root of its synthesized cell
area divided by 0.6, the starting utilization. Until the first synthesis the
cell area is estimated as follows.

=============================================  ==========
cells                                          area (µm²)
=============================================  ==========
6,200 scan flops (SDFHx1, 0.3645 µm² each)     2,260
21,800 other cells at about 0.095 µm² each     2,070
all cells                                      4,330
outline at 60% utilization                     7,220
=============================================  ==========

This gives a side of about 85 µm.

The tile routes on M1 to M5. Its 431 signal pins lie on the south edge on M5,
as the interface specification places them. Even at every second M5 track
(0.096 µm) they take only about 41 µm of the edge. The tile's power grid is M1
and M2 rails under vertical M5 straps, and the M5 straps are its power pins.

Top
~~~

The top is 1.8 times as wide as it is high. The tile array and the two memory
columns beside it set the width, and the height follows from the ratio. Every
edge keeps a clearance of four rows (1.08 µm).

========================================================  ============
north band, from west to east                             width (µm)
========================================================  ============
edge clearance, west and east                             2.2
K/V buffer column, two fakeram_256x128                    16.7
channel of the K/V column                                 about 20
tile array, four tiles of 85 µm and three 8 µm channels   364
channel of the accumulator column                         about 20
accumulator column, two fakeram7_256x256                  33.3
die width                                                 about 456
========================================================  ============

========================================================  ============
from north to south                                       height (µm)
========================================================  ============
tile array, two rows of 85 µm and one 8 µm channel        178
ring row, fakeram7_64x256                                 46.8
logic rows along the south edge                           about 26.6
edge clearance, north and south                           2.2
die height (456 / 1.8)                                    about 253.5
========================================================  ============

The die height is rounded up to whole rows and the width to whole sites. The
two memory channels share out what is left of the width. If the logic rows
would come out lower than 20 µm, the die grows at the same ratio.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis and placement replaced the estimates above. The tile came
out at 54,594 cells and 6,669 µm², about twice the estimate, because the row
store, the dQ register file and the broadcast input flops are fixed by the
architecture and the arithmetic maps into many small cells. Its side is
107.73 µm. The floorplan script derives the top from the tile's abstract by the
same rules:

==================================  ============
figure                              µm
==================================  ============
tile side                           107.73
tile channels                       8.0
memory column channels              24.01
ring channels                       35.86
logic rows along the south edge     24.30
die                                 555.07 x 308.34
==================================  ============

The figures come from the tile and top placement records in ``runs/``.

The tiles form a 4 x 2 array, all in R0, with channels of 8 µm between them
(the limit is 10 µm). Tile ``t`` stands in row ``t / 4`` and column
``t mod 4``, counted from the south-west. Each memory column is two memories
stacked, 168 µm high, beside the 178 µm of the array and level with its south
edge. The K/V buffer memories are mirrored (MY) so that their pins face east
toward the array, and the accumulator memories are placed in R0 with their
pins facing west. Each column faces the array across a channel of its own,
which holds the flops at the memory pins.

The channels between the tiles hold no cells. Row 1 has its pins facing the
channel between the two rows, and the top reaches them over row 0 on M6 and
M7, which the tiles leave free. Row 0 stands directly
on the ring row, with its pins facing the rings and their channels.

The ring row spans the core below the array, one ring in each eighth of the
core width (about 56.8 µm). Each ring is placed in R0 at the east end of its
eighth, which leaves a channel of about 23.5 µm on its west side. The channel
faces the ring's pins and holds its write packer and read capture. The east
edge of each ring has no pins and borders the next ring's channel, so no two
pin edges face each other. On its 46.8 µm pin edge a ring has ``rd_out`` on
every M4 track of the lowest 12.3 µm and ``wd_in`` on every track from 19.5 to
31.8 µm, which brings 512 data wires into each channel at full M4 density.

The two tiles of a column feed two neighboring rings below the array, the tile
of row 0 the western one. The ring of tile ``t`` is therefore the one in eighth
``2 * (t mod 4) + t / 4``, counted from the west.

The logic rows along the south edge hold the tree adder and the sequencer, with
the stream logic at the center below the stream pins.

======  =====  =========================================================
edge    pins   contents
======  =====  =========================================================
south   516    ``in_valid``, ``in_ready``, 32 byte lanes of ``in_data``
               and ``out_data``, ``out_valid``, ``out_ready``
west    239    AHB-Lite (113), ``hresetn``, ``hclk``, ``clk``,
               ``rst_n``, ``scan_en``, ``test_mode``, 60 ``scan_in``
               and 60 ``scan_out``
north   0
east    0
======  =====  =========================================================

The stream pins are placed on M5 at a pitch of eight tracks (0.384 µm), and the
516 pins take about 198 µm in the middle of the south edge (456 µm in the
estimate, 555 µm as placed). Their order
is given in the interface specification (Pin plan). The west pins are placed on
M4 at a pitch of four tracks (0.192 µm) from the south end. They take about
44 µm and stay beside the logic rows and the ring row, below the array.

=========  ==========  ==========================================
level      signals     power
=========  ==========  ==========================================
abe_tile   M1 to M5    M1 and M2 rails, M5 straps
abe_top    M1 to M7    M1 and M2 rails, M5 straps, M8 and M9 mesh
=========  ==========  ==========================================

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry only the top's power mesh, with horizontal straps on M8 and
vertical straps on M9. Over the tiles the M8 straps have a pitch of 30 µm or
less, and every crossing with a tile's M5 strap gets a stacked via down to M5.
Over each memory, M5 straps take up its M4 rails and join the mesh in the same
way. The top's own rows have M1 and M2 rails joined to the mesh through M5
straps.

An M8 pitch that divides the tile row pitch (85 + 8 = 93 µm), such as 23.25 µm,
lands at the same points on every tile, so one tile IR run holds for all eight.

The static IR drop limit of 2% per rail is split between the levels, because
their drops add.

=========  =====  ==============
level      share  at 0.63 V (mV)
=========  =====  ==============
abe_tile   0.5%   3.15
abe_top    1.5%   9.45
total      2.0%   12.6
=========  =====  ==============

The tile's IR run is fed only at the points where the top's M8 straps land on
its M5 straps, which counts the drop along a strap between landings in the
tile. The top's run counts the drop from its power pins down to those landings.

IR analysis takes the memories' power as follows, about 70 mA per rail at
0.63 V in all.

=================  =====  ==========  ==========
memory             count  each (mW)   all (mW)
=================  =====  ==========  ==========
fakeram7_64x256    8      3           24
fakeram_256x128    2      4           8
fakeram7_256x256   2      6           12
all memories       12                 44
=================  =====  ==========  ==========

Clocks and timing
-----------------

``clk`` enters on the west edge and drives one tree for the top's flops, the
twelve memories and the eight tile clock pins. The tree reaches each tile's
clock pin earlier than the top's registers by the tile's own insertion delay,
so that the registers on the two sides of a tile boundary are clocked
together. At the top, the clock reaches every port register within 58.8 ps (5%
of the period) of their mean arrival.

The memories' clock pins are clocked ahead of the top's registers: 45 ps at SS
and 35 ps at FF. The lead follows from the memory view and the tree. The
memory view asks 50 ps of hold on its address, enable and data pins at every
corner, and a memory's chain and the flops that write it share only the first
stages of the tree, so the 5% derate of the hold check takes about 45 ps more
at FF between them. With a lead of 20 ps at FF, write data missed hold by up
to 32.9 ps on 1,791 memory pins (a trial tree on the placement of run
top-route-4); a larger lead would turn each picosecond of hold won at the
memory into setup lost on the write paths and on other flops' hold, so the
remaining misses are left to hold repair. The lead is paid from the setup of
the write paths into the memories, which are one register stage from their
flops, and it gives the read paths out of the memories the same amount more.

The broadcast's output registers, which drive its 256 bits into all eight
tiles, are clocked ahead by 60 ps at SS and 35 ps at FF, because the tile's
slow view asks up to 186 ps of setup at ``bc_data``; the lead is paid from the
setup of the K/V buffer's read into the broadcast.

The tree builder builds the tree for the registers and clock gates only. Each
tile and each memory then gets a buffer of its own beside its clock pin, driven
from the point of the register tree (the clock port's net or a net of the
tree's buffers, never behind a clock gate) whose arrival puts the tile's
registers on the mean of the top's, or the memory its lead ahead of it, at
both corners. The tile's insertion delay is taken from the
``max_clock_tree_path`` arc of its slow and its fast view.

``hclk`` also enters on the west edge and drives a small tree of its own for the
AHB-Lite registers and the ``hclk`` side of the crossings. In shift mode both
clocks have a period of 10 ns.

=========================  =============================  ===========
check                      corner                         uncertainty
=========================  =============================  ===========
setup, ``clk``             SS, 0.63 V, 100 C, 5% OCV      35 ps
setup, ``hclk``            SS, 0.63 V, 100 C, 5% OCV      75 ps
hold, both clocks          SS and FF                      8 ps
=========================  =============================  ===========

SLVT cells are held to 32% of the cells in each tile and in the top.

Accumulate loops
~~~~~~~~~~~~~~~~

The two accumulate loops of a tile take one cycle each and cannot be split,
because the order of summation is part of the numerics (Dot products). With the
shift amounts computed a stage ahead, each loop holds one alignment shift of the
40-bit ``A`` and one 40-bit add.

=====================================================  ==========
item                                                   time (ps)
=====================================================  ==========
period                                                 1176.4
setup uncertainty                                      -35
clock to output and setup of the loop flops            about -150
5% OCV on the loop and on its own clock branches       about -60
left for the shift and the add                         about 930
=====================================================  ==========

The flop figure is from the SS Liberty of SDFHx1 at a clock slew of 40 ps (about
105 ps to the output and 40 ps of setup). The OCV figure is about 47 ps on the
path itself and the rest on the clock. A planning estimate of about 1,180 ps for
the loop in RVT cells does not fit. The loops are therefore designed first, at
the gate level, built in LVT and SLVT cells and placed tightly. The report of
these paths in all eight placed tile instances under the top's clock tree must
show positive setup slack at SS.

Other paths
~~~~~~~~~~~

Every other datapath is pipelined for the period, and every memory output is
captured in a flop beside the macro. Because the tile's ports are flopped inside
the tile (Tile ports, in the interface specification), a path across a tile
boundary runs from a top flop to a tile flop. The broadcast and return paths
cross up to about 300 µm and carry the same register depth for every tile. The
tile's port budgets are set from the first top placement and kept in its
sign-off configuration. Every tile input is driven by a top flop through
repeaters, so the tile takes its inputs at least 3% of the period (35.3 ps)
after the mean clock arrival. The top holds that bound, because its hold checks
use the tile's own hold arcs. Without it, the tile's hold buffers on its inputs
took the 20% of the period that is left to them for setup.

The memories' Liberty models are typical only (0.7 V and 25 C, with a fixed
218 ps from clock to read data), so every timing figure on a path to or from a
memory is an estimate, at SS and at FF alike.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` are asynchronous. These signals cross between them:

* ``rst_n``, synchronized in ``clk`` for the core and separately in ``hclk``
  for CORE_IN_RESET
* the START request, from ``hclk`` to ``clk``
* SCALE, QBLOCKS and CHUNKS, qualified by the START synchronizer
* the core's status word, which carries BUSY, DONE and the acknowledgement of
  START, qualified by a change toggle. The word is held still for the whole
  handshake, and across a core reset too, because the ``hclk`` copy of it stays
  in reset until the core has cleared it, which the minimum ``rst_n`` pulse
  ensures (Paros-ABE interface specification, Clocks and resets)

The SDC bounds each direction to one core period (1176.4 ps, without clock
latency) by a ``set_max_delay`` and drops its hold check by a
``set_false_path -hold``. ``rst_n`` gets the same pair. The shift-mode SDC
keeps the same pairs, because the SDFH flops keep their setup and hold arcs on
D in shift.

Clock gating and operand isolation
----------------------------------

Every group of eight or more flops with a common enable is clock gated through
``abe_clock_gate``, one ICGx1_ASAP7_75t_R. Each word of the dQ register file has
a gate of its own. The operand registers of every multiplier are gated while its
phase is idle. Its inputs then hold still and its logic does not switch. This
isolates the operands without adding gates to the multiplier's input path
(Hardware Optimizations for Low-Power Processors, sections 5.1 and 5.3).

The test enable of every gate is ``scan_en`` or ``test_mode``, which opens every
gate while shifting and in test mode.

Test
----

The design is full scan. After synthesis the project's own script replaces every
flop by an SDFH scan flop, and the chains are stitched in placement order. No
flop has an asynchronous reset.

=========  ======  ====================  ====================
level      chains  flops per chain       capacity at 1,600
=========  ======  ====================  ====================
abe_tile   6       about 1,050           9,600 flops
abe_top    12      about 1,330           19,200 flops
=========  ======  ====================  ====================

The tile's flop count of about 6,200 is a planning estimate. At ``LANES`` = 4,
about 7,100 flops still give only about 1,190 a chain. The top's own chains
were set at twelve once its first generic synthesis counted about 14,540
``clk`` flops and 151 ``hclk`` flops (the rings alone hold about 7,400), since
eight chains of 1,600 could not hold them. The chain ports are
listed in the interface specification (Top ports). Two rules apply to every
chain:

* No chain mixes ``clk`` and ``hclk`` flops. Chain 59 holds the ``hclk``
  flops, and every other chain holds ``clk`` flops.
* No chain ends on the first stage of a synchronizer, so a first stage that can
  go metastable in a capture cycle always passes through another flop before it
  reaches a scan output.

In shift mode, ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns and
every port has half the period as its budget. ``test_mode`` holds every memory
disabled, which keeps shifting from writing a memory, and holds the clock gates
open (Top ports, in the interface specification).

Verification
------------

The specification and the reference model come before the RTL. The Python model
in ``model/`` is the reference for every result of this specification, bit for
bit. It writes the test cases into
``tests/cases/``: the register settings, the input stream and the expected
output stream of each job. Files taken from elsewhere go in ``tests/fixtures/``.

The self-checking top-level testbench in ``tb/`` is written from the two
specifications, independently of the RTL. It drives both streams and the
AHB-Lite port, compares every output beat and register read with the case, bit
for bit, and tests each tile where it stands. It has at most twelve runs, which
take under 40 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - content
   * - ``+test=smoke``
     - a short job, with its own LSE and D in every row
   * - ``+test=workload``
     - a sustained job of two or more chunks with the input always valid and
       the output always ready. It prints ``FIGURE block_cycles N`` (mean) and
       ``FIGURE block_cycles_max N``, judged by the throughput goal of the
       interface specification, and gives the activity for power.
   * - ``+test=stalls`` (``+seed=1`` and ``+seed=2``)
     - seeded random stalls on both streams
   * - ``+test=special``
     - NaN, infinities, zeros, flushed subnormals, a -0 product on the first
       key and overflowing partials
   * - ``+test=backpressure``
     - long ``out_ready`` stalls at block ends and across a chunk end, among
       them one of 2,000 cycles late in a drain, then a second job with
       stalls of 55 cycles at its first chunk's block ends. The free ring
       slots absorb these, so every block interval of that job must stay
       within the throughput goal.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it
       ends, and a full job after it
   * - ``+test=fabric_reset``
     - ``hresetn`` alone during a job, a write and a read in the first
       ``hclk`` cycle after it, and START while the job runs
   * - ``+test=ahb``
     - every ERROR case, START followed by each configuration write and by
       START, counts at zero, and STATUS read in every cycle across START and
       a job's end
   * - ``+test=core_stopped``
     - START as ``rst_n`` falls and while it is low with ``clk`` stopped
   * - ``+test=chunks`` (``+seed=3``)
     - a job of several chunks and blocks with seeded stalls

``signoff`` judges each level by its configuration, ``signoff/abe_tile.toml``
and ``signoff/abe_top.toml``, which include the locked limits
``signoff/abe_tile.limits.toml`` and ``signoff/abe_top.limits.toml``. The tile
has no testbench of its own, and its power comes from the top's workload run.
The project's own scripts cover what ``signoff`` does not measure:

* a scan shift simulation through every chain
* a four-state simulation (Icarus) in which no control output is unknown after
  reset
* flat timing across the hierarchy, with the report of the accumulate loops in
  all eight placed tile instances
* a floorplan check of the placed design and the flow's settings (utilization,
  keep-outs, channel widths, pin edges, macro orientation, scan chains and
  their lengths, routing layers)
* the SLVT count of each level

CI runs on every landing. It runs ``signoff run --only lock,design,bench``,
with mutants once the testbench passes and coverage from RTL freeze, then the
flow through global placement, ``signoff run --early`` on each level, the
floorplan check, and elaboration at ``LANES`` 1, 2 and 4. ``make signoff``
rebuilds every level from a clean checkout to GDS and runs ``signoff`` and the
scripts above. It runs outside CI. Each target not yet met is listed in
``signoff/pending`` with its figure.
