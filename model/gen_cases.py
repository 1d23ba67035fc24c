#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from abe_model import DIM, KEYS, ROWS, Block, Chunk, Job, input_beats, run_job, unpack
from abe_numerics import (
    EXP2_TABLE,
    add32,
    bf16,
    bf16_from_float,
    bf16_is_zero,
    dot_accumulate,
    exp2_fp32,
    float_from_bf16,
    float_from_fp32,
    fp32_fields,
    fp32_from_float,
    fp32_is_inf,
    fp32_is_nan,
    mul32,
    mulbf,
    sub32,
    tail,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent

SCALE_EIGHTH = fp32_from_float(0.125)

# log2(e) / 8, so that mul32(SCALE, S) rounds
SCALE_LOG2E = fp32_from_float(math.log2(math.e) / 8)


# inputs

def normal_bf16(rng, sigma=1.0):
    return bf16_from_float(rng.gauss(0.0, 1.0) * sigma)


def normal_vector(rng, sigma=1.0):
    return [normal_bf16(rng, sigma) for _ in range(DIM)]


def value(bits):
    return 0.0 if bf16_is_zero(bits) else float_from_bf16(bits)


def forward(q, do, chunk_k, chunk_v, scale):
    """LSE and D of one row from the forward softmax in base 2, in float64."""
    scale_value = float_from_fp32(scale)
    scores = [scale_value * math.fsum(value(a) * value(b) for a, b in zip(q, k)) for k in chunk_k]
    top = max(scores)
    weights = [2.0 ** (s - top) for s in scores]
    total = math.fsum(weights)
    lse = top + math.log2(total)
    p = [w / total for w in weights]
    out = [math.fsum(p[j] * value(chunk_v[j][e]) for j in range(KEYS)) for e in range(DIM)]
    d = math.fsum(value(do[e]) * out[e] for e in range(DIM))
    return fp32_from_float(lse), fp32_from_float(d)


def realistic_job(seed, chunks, qblocks, scale=SCALE_EIGHTH):
    rng = random.Random(seed)
    job = Job(scale=scale, chunks=[])
    for _ in range(chunks):
        k = [normal_vector(rng) for _ in range(KEYS)]
        v = [normal_vector(rng) for _ in range(KEYS)]
        blocks = []
        for _ in range(qblocks):
            q = [normal_vector(rng) for _ in range(ROWS)]
            do = [normal_vector(rng) for _ in range(ROWS)]
            pairs = [forward(q[r], do[r], k, v, scale) for r in range(ROWS)]
            blocks.append(Block(q=q, do=do, lse=[p[0] for p in pairs], d=[p[1] for p in pairs]))
        job.chunks.append(Chunk(k=k, v=v, blocks=blocks))
    return job


# special values

# Each row carries its own special values, and some columns and keys are set
# aside so that infinities and huge values stay in their own rows, columns or
# keys. A NaN input reaches dS on every key of its row and so every dK output.

SIGNED_ZERO = (0x0000, 0x8000)
EDGE_KEYS = {28: 0x3FC0, 29: 0x3FC1, 30: 0x3FBF, 31: 0xBFC0}
ONE = 0x3F80
MINUS_ONE = 0xBF80


def huge_bf16(rng):
    return (rng.getrandbits(1) << 15) | (0xFC << 7) | rng.getrandbits(7)


def special_chunk_kv(rng):
    k = [normal_vector(rng) for _ in range(KEYS)]
    v = [normal_vector(rng) for _ in range(KEYS)]
    for j in range(KEYS):
        zero = SIGNED_ZERO[j & 1]

        # free q columns
        k[j][50] = zero
        k[j][51] = zero
        k[j][54] = zero
        k[j][55] = EDGE_KEYS.get(j, zero)
        k[j][58] = zero
        k[j][60] = 0x8000
        k[j][61] = 0x8000
        k[j][62] = 0x0000
        k[j][63] = 0x0000

        # q[59] = -inf gives S = -inf while this column stays positive
        k[j][59] &= 0x7FFF
        if bf16_is_zero(k[j][59]):
            k[j][59] = ONE

        # huge columns, reached only by the subnormal row
        k[j][53] = huge_bf16(rng)
        v[j][52] = huge_bf16(rng)

        # free dO columns
        v[j][48] = zero
        v[j][49] = zero
        v[j][56] = 0x0000
        v[j][57] = 0x8000

    # subnormal keys
    for j, pattern in zip((3, 4, 5), (0x0040, 0x807F, 0x0001)):
        k[j][50] = pattern
        v[j][49] = pattern ^ 0x8000
        k[j][j] = pattern
        v[j][j + 8] = pattern

    # zero keys, with k[59] kept positive and the -0 and +0 columns kept
    for e in range(DIM):
        if e not in (53, 59) and e < 60:
            k[20][e] = SIGNED_ZERO[e & 1]
        if e != 52:
            v[21][e] = 0x8000

    # infinity in k and a zero under q[59] = -inf
    k[26][58] = 0x7F80
    k[27][59] = 0x0000
    return k, v


def realistic_row(rng, sigma=1.0):
    q = normal_vector(rng, sigma)
    do = normal_vector(rng)
    q[53] = 0x0000
    q[58] = normal_bf16(rng) | 0x8000
    if bf16_is_zero(q[58]):
        q[58] = MINUS_ONE
    q[50] = SIGNED_ZERO[rng.getrandbits(1)]
    for e in (48, 52, 56, 57):
        do[e] = SIGNED_ZERO[e & 1]
    return q, do


def flat_row(rng, do_sigma=1.0):
    # q is zero apart from q[58], so S = +0 and x = -LSE on every key but 26
    q = [SIGNED_ZERO[e & 1] for e in range(DIM)]
    q[58] = MINUS_ONE
    do = normal_vector(rng, do_sigma)
    for e in (48, 52, 56, 57):
        do[e] = SIGNED_ZERO[e & 1]
    return q, do


def negative_zero_pair(q, do, k, v, lse, d, scale):
    """k[30][54] and k[31][54] for which this row's dQ[54] flushes to -0 on key 31."""
    ds = []
    for j in (30, 31):
        s = dot_accumulate(q, k[j])
        ds.append(tail(s, dot_accumulate(do, v[j]), lse, d, scale).ds16)

    # any pair of normal products whose sum lies in (-2^-126, 0) will do
    first_key = bf16(fp32_from_float(1.5 * 2.0 ** -126 / float_from_bf16(ds[0])))
    first = mulbf(ds[0], first_key)
    guess = bf16(fp32_from_float(-2.0 * 2.0 ** -126 / float_from_bf16(ds[1])))
    for second_key in sorted(range(guess - 16, guess + 17), key=lambda x: abs(x - guess)):
        second = mulbf(ds[1], second_key)
        if (second >> 23) & 0xFF and add32(first, second) == 0x80000000:
            break
    else:
        raise ValueError("no key pair flushes dQ[54] to -0")
    return first_key, second_key


def special_job(seed):
    rng = random.Random(seed)
    scale = SCALE_LOG2E
    k, v = special_chunk_kv(rng)
    one = fp32_from_float(1.0)

    # block 0
    rows = []

    q, do = realistic_row(rng)
    rows.append((q, do) + forward(q, do, k, v, scale))

    # P = 1, dV[56] cancels to +0 and dV[57] overflows in the tree
    q, do = flat_row(rng)
    do[56], do[57] = 0x3FC0, 0x7F40
    rows.append((q, do, 0x00000000, one))

    q, do = flat_row(rng)
    do[56], do[57] = 0xBFC0, 0x7F40
    rows.append((q, do, 0x00000000, dot_accumulate(do, v[0])))

    # dS near 2^95 on every key, and q[51] = 2^100 overflows the dK partial
    q, do = flat_row(rng)
    q[51] = 0x7180
    rows.append((q, do, fp32_from_float(5.0), 0xF1800000))

    # dS near -2^-113 on every key, and flushed partials
    q, do = flat_row(rng, 2.0 ** -120)
    q[51] = 0x2780
    rows.append((q, do, fp32_from_float(3.0), 0x08800000))
    k[30][54], k[31][54] = negative_zero_pair(q, do, k, v, fp32_from_float(3.0), 0x08800000, scale)

    # zero row, where D equals dP on every key
    q = [SIGNED_ZERO[e & 1] for e in range(DIM)]
    q[58] = MINUS_ONE
    do = [SIGNED_ZERO[(e >> 1) & 1] for e in range(DIM)]
    do[3] = 0x0001
    rows.append((q, do, one, 0x00000000))

    # subnormal row, whose flushed inputs meet huge values
    q, do = realistic_row(rng)
    q[50], q[53], q[10], q[20] = 0x7E80, 0x0023, 0x0011, 0x8070
    do[49], do[52], do[30] = 0x7E80, 0x8041, 0x0002
    rows.append((q, do) + forward(q, do, k, v, scale))

    q, do = realistic_row(rng, 3.0)
    rows.append((q, do) + forward(q, do, k, v, scale))
    blocks = [rows]

    # block 1: exp2 edges, x = target exactly on key 28
    rows = []
    for target, d in ((0x43000000, 0xC0800000), (0xC3000000, 0), (0xC2FC0000, 0), (0x00000000, 0)):
        q = [SIGNED_ZERO[e & 1] for e in range(DIM)]
        q[55] = ONE
        q[58] = MINUS_ONE
        do = normal_vector(rng, 2.0 ** -30)
        for e in (48, 52, 56, 57):
            do[e] = 0x0000
        if target == 0x43000000:
            do[48] = 0x4080
        scaled = mul32(scale, dot_accumulate(q, k[28]))
        lse = sub32(scaled, target)
        assert sub32(scaled, lse) == target
        rows.append((q, do, lse, d))

    # x near +-2^18 on the edge keys
    q = [SIGNED_ZERO[e & 1] for e in range(DIM)]
    q[55] = 0x4980
    q[58] = MINUS_ONE
    do = normal_vector(rng, 2.0 ** -30)
    for e in (48, 52, 56, 57):
        do[e] = 0x0000
    rows.append((q, do, 0x00000000, 0x00000000))

    # D equals dP on the last key
    q, do = realistic_row(rng)
    lse, _ = forward(q, do, k, v, scale)
    rows.append((q, do, lse, dot_accumulate(do, v[31])))

    # infinite q and NaN inputs
    q, do = realistic_row(rng)
    q[59] = 0xFF80
    do[0] = 0xFFC1
    rows.append((q, do, 0x00000000, 0x7FA00001))

    # subnormal LSE and D
    q, do = realistic_row(rng)
    rows.append((q, do, 0x00000005, 0x80000003))
    blocks.append(rows)

    chunk = Chunk(k=k, v=v, blocks=[])
    for rows in blocks:
        chunk.blocks.append(Block(q=[r[0] for r in rows], do=[r[1] for r in rows],
                                  lse=[r[2] for r in rows], d=[r[3] for r in rows]))
    return Job(scale=scale, chunks=[chunk, positive_infinity_chunk(rng, scale, len(blocks)),
                                    nan_value_chunk(rng, scale, len(blocks)),
                                    infinite_query_chunk(rng, scale, len(blocks))])


INFINITE_KEY = 9
INFINITE_COLUMN = 40


def positive_infinity_chunk(rng, scale, qblocks):
    # k is +inf in one column of one key. Row 0 of each block, which tile 0 holds, has
    # q above zero there and so S = +inf on that key. Every other row has q below zero
    # there, so S is -inf and P is +0, and the key's dQ product is NaN in that column only.
    k = [normal_vector(rng) for _ in range(KEYS)]
    v = [normal_vector(rng) for _ in range(KEYS)]
    finite_k = [list(key) for key in k]
    k[INFINITE_KEY][INFINITE_COLUMN] = 0x7F80
    blocks = []
    for _ in range(qblocks):
        rows = []
        for r in range(ROWS):
            q, do = normal_vector(rng), normal_vector(rng)
            magnitude = ONE if bf16_is_zero(q[INFINITE_COLUMN]) else q[INFINITE_COLUMN] & 0x7FFF
            q[INFINITE_COLUMN] = magnitude if r == 0 else magnitude | 0x8000

            # LSE and D of the first row as if that key were finite
            rows.append((q, do) + forward(q, do, finite_k if r == 0 else k, v, scale))
        blocks.append(block_of(rows))
    return Chunk(k=k, v=v, blocks=blocks)

# (key, column, pattern): every column is even, so each NaN sits in dot lane 0
NAN_VALUES = ((0, 0, 0x7F81), (13, 22, 0xFFC0), (31, 62, 0x7FFF))
NAN_ROW_PATTERNS = (0x0000, 0x8000, 0x0003)


def nan_value_chunk(rng, scale, qblocks):
    # V is NaN in one column of three keys, so dP is NaN on those keys in every row
    # and every dQ output of the chunk is NaN. Row 0, which tile 0 holds, has no other
    # special value, so a NaN that the dot phase reads as a number or drops leaves its
    # dQ finite. There dO is tiny in block 0 and a zero or a subnormal in later blocks.
    k = [normal_vector(rng) for _ in range(KEYS)]
    v = [normal_vector(rng) for _ in range(KEYS)]
    finite_v = [list(key) for key in v]
    for j, e, pattern in NAN_VALUES:
        v[j][e] = pattern
    blocks = []
    for b in range(qblocks):
        rows = []
        for r in range(ROWS):
            q, do = normal_vector(rng), normal_vector(rng)
            for i, (_, e, _) in enumerate(NAN_VALUES):
                if r == 0 and b == 0:
                    do[e] = bf16_from_float(rng.gauss(0.0, 1.0) * 2.0 ** -28)
                    if bf16_is_zero(do[e]):
                        do[e] = 0x3180
                elif r == 0 or r == 1:
                    do[e] = NAN_ROW_PATTERNS[i]
            rows.append((q, do) + forward(q, do, k, finite_v, scale))
        blocks.append(block_of(rows))
    return Chunk(k=k, v=v, blocks=blocks)

INFINITE_QUERY_ROW = 5
INFINITE_QUERY_COLUMN = 36


def infinite_query_chunk(rng, scale, qblocks):
    # q is -inf in one even column of row 5 in block 0 and +inf there in block 1, which puts
    # the infinity in dot lane 0 of tile 5. k stays positive in that column, so S of the row
    # is -inf on every key in block 0 and +inf in block 1. In block 0, P is +0, the row's dQ
    # is +0 and dK is NaN in that column only.
    k = [normal_vector(rng) for _ in range(KEYS)]
    v = [normal_vector(rng) for _ in range(KEYS)]
    for j in range(KEYS):
        k[j][INFINITE_QUERY_COLUMN] &= 0x7FFF
        if bf16_is_zero(k[j][INFINITE_QUERY_COLUMN]):
            k[j][INFINITE_QUERY_COLUMN] = ONE
    blocks = []
    for b in range(qblocks):
        rows = []
        for r in range(ROWS):
            q, do = normal_vector(rng), normal_vector(rng)

            # LSE and D as if q were finite
            lse, d = forward(q, do, k, v, scale)
            if r == INFINITE_QUERY_ROW:
                q[INFINITE_QUERY_COLUMN] = 0xFF80 if b == 0 else 0x7F80
            rows.append((q, do, lse, d))
        blocks.append(block_of(rows))
    return Chunk(k=k, v=v, blocks=blocks)

# low-order numerics

# V is the same for every key and q is zero in most rows, so that S = 0, x =
# -LSE, and P, dP and dS are the same for every key of such a row.

def fixed_point(x):
    """F = floor(x * 2^23) of exp2."""
    sign, exponent, fraction = fp32_fields(x)
    magnitude = fraction | 1 << 23
    signed = -magnitude if sign else magnitude
    return signed << (exponent - 127) if exponent >= 127 else signed >> (127 - exponent)


def tie_x(start):
    """First x from start on with bit 2 of F set and a P that rounds up from at most one unit above a BF16 tie."""
    x = start
    while True:
        p = exp2_fp32(x)
        low = p & 0xFFFF
        if fixed_point(x) & 4 and (low == 0x8001 or (low == 0x8000 and p >> 16 & 1)):
            return x
        x += 1


def paired_keys(rng):
    # key 2i + 1 is key 2i negated with the last mantissa bit flipped, so each
    # pair leaves one unit in the last place of k in dQ. A run of pairs whose
    # units halve is followed by one pair that takes a whole unit back, which
    # cancels dQ to a few bits.
    k = [[0] * DIM for _ in range(KEYS)]
    for e in range(DIM):
        top = rng.randrange(-2, 2)
        run = 3 + e % 4
        for pair in range(KEYS // 2):
            step = pair % run
            last = step == run - 1
            exponent = top if last else top - 1 - step
            sign = rng.getrandbits(1)
            odd = sign if last else 1 - sign
            k[2 * pair][e] = sign << 15 | (127 + exponent) << 7 | rng.getrandbits(6) << 1 | odd
            k[2 * pair + 1][e] = k[2 * pair][e] ^ 0x8001
    return k


def exponent_of(bits):
    return (bits >> 7) & 0xFF


def offset_row(rng, k, v, scale):
    # with one V for every key, D from the forward pass is dP to within rounding,
    # so it is moved to give dS of the usual size
    q, do = normal_vector(rng), normal_vector(rng)
    lse, d = forward(q, do, k, v, scale)
    return q, do, lse, fp32_from_float(float_from_fp32(d) + rng.gauss(0.0, 1.0))


# in row 4, where dS = 1, each of these columns cancels on key 2 to the last bit or
# two of the larger operand, 2^-23, -2^-24 and -3 * 2^-24
CANCELLING_KEYS = {59: (ONE, 0x3400, MINUS_ONE), 61: (ONE, 0xB380, MINUS_ONE), 63: (ONE, 0xB440, MINUS_ONE)}


def precision_chunk(rng, scale):
    zero = [0x0000] * DIM
    v_row = normal_vector(rng)
    k = paired_keys(rng)
    for e, column in CANCELLING_KEYS.items():
        for j in range(KEYS):
            k[j][e] = column[j] if j < len(column) else 0x0000
    v = [list(v_row) for _ in range(KEYS)]
    rows = []

    # P = 1, and the lower half of dS is 0x8010 under an even upper half
    do = normal_vector(rng)
    dp = dot_accumulate(do, v_row)
    d = (dp ^ 0x80000000) + (3 << 23)
    while sub32(dp, d) & 0x1FFFF != 0x08010:
        d += 1
    rows.append((zero, do, 0x00000000, d))

    # dO[2] moves the dP sum up by exactly 16 binades and dO[4] cancels it, and
    # the other pairs cancel within their cycle. D is 3 units of bit 5 of the
    # first product below dP, and P lies next to a BF16 tie.
    do = [0x0000] * DIM
    do[0] = normal_bf16(rng, 2.0 ** -8)
    exponent = exponent_of(do[0]) + exponent_of(v_row[0]) + 16 - exponent_of(v_row[2])
    do[2] = v_row[4] & 0x807F | exponent << 7
    exponent += exponent_of(v_row[2]) - exponent_of(v_row[4])
    do[4] = v_row[2] & 0x807F ^ 0x8000 | exponent << 7
    for e in range(6, DIM, 2):
        do[e], do[e + 1] = v_row[e + 1], v_row[e] ^ 0x8000
    dp = dot_accumulate(do, v_row)
    assert dp == mulbf(do[0], v_row[0])
    difference = fp32_from_float(3.0 * 2.0 ** (exponent_of(do[0]) + exponent_of(v_row[0]) - 263))
    d = sub32(dp, difference)
    assert sub32(dp, d) == difference
    rows.append((zero, do, tie_x(fp32_from_float(-0.3)) ^ 0x80000000, d))

    rows.append(offset_row(rng, k, v, scale))

    # dS = -1.5 * 2^112
    do = normal_vector(rng)
    rows.append((zero, do, 0x00000000, fp32_from_float(1.5 * 2.0 ** 112)))

    # dS = 1 for the paired keys
    do = normal_vector(rng)
    dp = dot_accumulate(do, v_row)
    rows.append((zero, do, 0x00000000, sub32(dp, fp32_from_float(1.0))))

    rows.append(offset_row(rng, k, v, scale))

    # P = 2^127 and D = dP, so dS = 0 and the dV partials overflow where dO <= -2
    do = [bf16_from_float(rng.gauss(0.0, 1.0) * 2.0 ** -125) for _ in range(DIM)]
    do[8:12] = [0xC000, 0xC040, 0xC020, 0xC0E0]
    rows.append((zero, do, 0xC2FE0000, dot_accumulate(do, v_row)))

    rows.append(offset_row(rng, k, v, scale))
    return Chunk(k=k, v=v, blocks=[block_of(rows)])


def step_x(start):
    """First x from start on with P one unit below a BF16 rounding step, r >= 2^16 and bit 1 of the slope clear."""
    x = start
    while True:
        p = exp2_fp32(x)
        low = p & 0xFFFF
        below = (low == 0x7FFF and p >> 16 & 1) or (low == 0x8000 and not p >> 16 & 1)
        f = fixed_point(x) & 0x7FFFFF
        slope = EXP2_TABLE[(f >> 17) + 1] - EXP2_TABLE[f >> 17]
        if below and f & 0x10000 and not slope & 2:
            return x
        x += 1


def tie_product(start):
    """First x from start on, and a dP - D in [1, 2), whose product is a tie above an even last bit and rounds onto a BF16 tie."""
    # with P = a * 2^t (a odd) and dP - D = c * 2^(23 - t), the exact product is
    # a * c * 2^23, and a * c = 2^16 + 1 modulo 2^18 gives both ties
    x = start
    while True:
        significand = exp2_fp32(x) & 0x7FFFFF | 1 << 23
        t = (significand & -significand).bit_length() - 1
        a = significand >> t
        c = 0x10001 * pow(a, -1, 1 << 18) % (1 << 18)
        while c < 1 << (t + 1):
            if c >= 1 << t and a * c >= 1 << 24:
                difference = 127 << 23 | (c << (23 - t)) & 0x7FFFFF
                product = mul32(exp2_fp32(x), difference)
                assert product & 0x1FFFF == 0x08000
                return x, difference
            c += 1 << 18
        x += 1


def infinity_chunk(rng):
    # v[0] is +inf on key 5, where dO[0] = +0 gives dP = NaN and so a NaN dQ in
    # every row. The rows are read through dK and dV on the other keys instead.
    # k is zero in columns 32 to 39, so that S = 0, x = -LSE and dS is the same on
    # every key, and a row read through dK has q = 1 in its own column there. V is
    # 2^-59 in column 24 and zero elsewhere, so dP = +0 where dO[24] = 0.
    k = [normal_vector(rng) for _ in range(KEYS)]
    v = [[0x0000] * DIM for _ in range(KEYS)]
    for j in range(KEYS):
        k[j][32:40] = [0x0000] * 8
        v[j][24] = 0x2200
    v[5][0] = 0x7F80

    def row(r, q_one=False, do_values=None, lse=0x00000000, d=0x00000000):
        q = [0x0000] * DIM
        if q_one:
            q[32 + r] = ONE
        do = [0x0000] * DIM
        for e, value in (do_values or {}).items():
            do[e] = value
        return q, do, lse, d

    steps = [step_x(fp32_from_float(-0.3)), step_x(fp32_from_float(-0.7))]
    ties = [tie_product(fp32_from_float(-0.5)), tie_product(fp32_from_float(-2.5))]
    rows = [
        # dP = +0 against D = -2^-120
        row(0, q_one=True, d=0x83800000),

        # P = 2^127 and dO <= -2, so this row alone gives -inf dV partials
        row(1, do_values={8: 0xC000, 9: 0xC040, 10: 0xC020, 11: 0xC0E0}, lse=0xC2FE0000),

        # P next to a BF16 rounding step, read in dV
        row(2, do_values={18: ONE}, lse=steps[0] ^ 0x80000000),

        # dS = P * (dP - D) half a unit above an even last bit
        row(3, q_one=True, lse=ties[0][0] ^ 0x80000000, d=ties[0][1] ^ 0x80000000),

        # dP = 2^-119 against D = +0
        row(4, q_one=True, do_values={24: 0x2180}),

        # second step and tie
        row(5, do_values={21: ONE}, lse=steps[1] ^ 0x80000000),
        row(6, q_one=True, lse=ties[1][0] ^ 0x80000000, d=ties[1][1] ^ 0x80000000),

        # dP = +0 against D = 2^-120
        row(7, q_one=True, d=0x03800000),
    ]
    return Chunk(k=k, v=v, blocks=[block_of(rows)])


def block_of(rows):
    return Block(q=[r[0] for r in rows], do=[r[1] for r in rows],
                 lse=[r[2] for r in rows], d=[r[3] for r in rows])


def precision_job(seed):
    rng = random.Random(seed)
    scale = SCALE_EIGHTH
    return Job(scale=scale, chunks=[precision_chunk(rng, scale), infinity_chunk(rng)])

CASES = {
    "smoke": lambda: realistic_job(seed=1101, chunks=1, qblocks=1),
    "workload": lambda: realistic_job(seed=2202, chunks=2, qblocks=2),
    "stalls": lambda: realistic_job(seed=3303, chunks=2, qblocks=1),
    "special": lambda: special_job(seed=4404),
    "reset_tail": lambda: realistic_job(seed=5505, chunks=1, qblocks=1),
    "chunks": lambda: realistic_job(seed=6606, chunks=3, qblocks=1),
    "precision": lambda: precision_job(seed=7707),
}


# output

def hex_lines(words, digits):
    return "".join(f"{w:0{digits}x}\n" for w in words)


def classify(bits):
    if fp32_is_nan(bits):
        return "NaN"
    if fp32_is_inf(bits):
        return "-inf" if bits >> 31 else "+inf"
    if bits == 0x80000000:
        return "-0"
    if bits == 0:
        return "+0"
    return "finite"


def output_kinds(job, beats):
    kinds = {"dQ": Counter(), "dK": Counter(), "dV": Counter()}
    index = 0
    for _ in job.chunks:
        for _ in range(job.qblocks * 64):
            kinds["dQ"].update(classify(x) for x in unpack(beats[index], 32, 8))
            index += 1
        for _ in range(KEYS):
            for name in ("dK", "dV"):
                for _ in range(8):
                    kinds[name].update(classify(x) for x in unpack(beats[index], 32, 8))
                    index += 1
    return kinds


def write_case(name, job, directory):
    beats_in = input_beats(job)
    result = run_job(job)
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cfg.hex").write_text(hex_lines([job.scale, job.qblocks, len(job.chunks)], 8))
    (folder / "in.hex").write_text(hex_lines(beats_in, 64))
    (folder / "out.hex").write_text(hex_lines(result.output, 64))

    print(f"{name}: {len(beats_in)} beats in, {len(result.output)} beats out")
    for kind, counts in output_kinds(job, result.output).items():
        fields = ", ".join(f"{label} {counts[label]}" for label in ("finite", "+0", "-0", "+inf", "-inf", "NaN"))
        print(f"  {kind}: {fields}")
    if name == "special":
        for event, count in sorted(result.events.items()):
            print(f"  {event}: {count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(name, CASES[name](), args.out)


if __name__ == "__main__":
    main()
