Paros-ABE specification
=======================

Paros-ABE computes the backward pass of attention for one head of dimension 64.
It is hardened in ASAP7 as one macro with two levels: eight copies of the tile
``abe_tile`` and the top ``abe_top``. Each tile holds one query row. The top
holds the key and value buffer, the spill rings, the tree adder, the dK and dV
accumulators, the stream interfaces and the AHB-Lite registers.

The ports, registers, stream framing and reset behaviour that are visible
outside the engine are given in the interface specification (``interface.rst``).
This document gives the function bit for bit, the pipeline, the sequencing and
the physical plan.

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

exp2
~~~~

``exp2`` uses a table of 65 entries,
``T[i] = round(2^(i/64) * 2^23)`` for ``i`` = 0 to 64, so that
``T[0] = 0x800000`` and ``T[64] = 0x1000000``. The table is generated by
``model/gen_exp2_rom.py`` from the reference model.

* NaN gives NaN, +inf gives +inf and -inf gives +0.
* ``x >= 128`` gives +inf, and ``x <= -128`` gives +0.
* Otherwise ``F = floor(x * 2^23)`` (exact, since ``|x| < 2^8``),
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
ready. At a chunk boundary the eight K/V beats of the last key follow the last
update phase, which adds about 8 cycles.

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
