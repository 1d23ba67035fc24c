import struct
from collections import namedtuple

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NEG_ZERO = 0x80000000
BF16_NAN = 0x7FC0

# exp2 table, T[i] = round(2^(i/64) * 2^23)
EXP2_TABLE = [round(2.0 ** (i / 64.0) * (1 << 23)) for i in range(65)]


# field access

def fp32_fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def bf16_fields(x):
    return x >> 15, (x >> 7) & 0xFF, x & 0x7F


def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def fp32_is_inf(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def fp32_is_zero(x):
    return (x >> 23) & 0xFF == 0


def bf16_is_nan(x):
    return (x >> 7) & 0xFF == 0xFF and x & 0x7F != 0


def bf16_is_inf(x):
    return (x >> 7) & 0xFF == 0xFF and x & 0x7F == 0


def bf16_is_zero(x):
    return (x >> 7) & 0xFF == 0


# conversions for building inputs and reading results

def fp32_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_from_fp32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bf16_from_float(value):
    return bf16(fp32_from_float(value))


def float_from_bf16(bits):
    return float_from_fp32(bits << 16)


# rounding an exact value s * n * 2^k

def round_exact(sign, n, k):
    assert n > 0
    p = n.bit_length() - 1
    if p > 23:
        shift = p - 23
        significand = n >> shift
        rest = n - (significand << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
        if significand >> 24:
            significand >>= 1
            p += 1
    else:
        significand = n << (23 - p)
    exponent = p + k + 127
    if exponent >= 255:
        return (sign << 31) | FP32_POS_INF
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# fp32 operators

def mul32(a, b):
    sign_a, exp_a, frac_a = fp32_fields(a)
    sign_b, exp_b, frac_b = fp32_fields(b)
    sign = sign_a ^ sign_b
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if (fp32_is_inf(a) and exp_b == 0) or (fp32_is_inf(b) and exp_a == 0):
        return FP32_NAN
    if fp32_is_inf(a) or fp32_is_inf(b):
        return (sign << 31) | FP32_POS_INF
    if exp_a == 0 or exp_b == 0:
        return sign << 31
    product = (frac_a | 1 << 23) * (frac_b | 1 << 23)
    return round_exact(sign, product, exp_a + exp_b - 300)


def add32(a, b):
    sign_a, exp_a, frac_a = fp32_fields(a)
    sign_b, exp_b, frac_b = fp32_fields(b)
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b) and sign_a != sign_b:
        return FP32_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    if exp_a == 0 and exp_b == 0:
        return FP32_NEG_ZERO if sign_a and sign_b else 0
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    value_a = -(frac_a | 1 << 23) if sign_a else frac_a | 1 << 23
    value_b = -(frac_b | 1 << 23) if sign_b else frac_b | 1 << 23
    low = min(exp_a, exp_b)
    total = (value_a << (exp_a - low)) + (value_b << (exp_b - low))
    if total == 0:
        return 0
    return round_exact(1 if total < 0 else 0, abs(total), low - 150)


def sub32(a, b):
    return add32(a, b ^ 0x80000000)


def mulbf(a, b):
    sign_a, exp_a, frac_a = bf16_fields(a)
    sign_b, exp_b, frac_b = bf16_fields(b)
    sign = sign_a ^ sign_b
    if bf16_is_nan(a) or bf16_is_nan(b):
        return FP32_NAN
    if (bf16_is_inf(a) and exp_b == 0) or (bf16_is_inf(b) and exp_a == 0):
        return FP32_NAN
    if bf16_is_inf(a) or bf16_is_inf(b):
        return (sign << 31) | FP32_POS_INF
    if exp_a == 0 or exp_b == 0:
        return sign << 31
    product = (frac_a | 1 << 7) * (frac_b | 1 << 7)
    return round_exact(sign, product, exp_a + exp_b - 268)


def bf16(x):
    if fp32_is_nan(x):
        return BF16_NAN

    # a subnormal never reaches here, but it is read as zero like any input
    if fp32_is_zero(x):
        return (x >> 31) << 15

    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


# exp2

def exp2_fp32(x):
    sign, exponent, fraction = fp32_fields(x)
    if fp32_is_nan(x):
        return FP32_NAN
    if fp32_is_inf(x):
        return 0 if sign else FP32_POS_INF

    # fixed = floor(x * 2^23), exact for |x| >= 1
    magnitude = 0 if exponent == 0 else fraction | 1 << 23
    signed = -magnitude if sign else magnitude
    if exponent >= 127:
        fixed = signed << (exponent - 127)
    else:
        fixed = signed >> (127 - exponent)
    if fixed >= 128 << 23:
        return FP32_POS_INF
    if fixed <= -(128 << 23):
        return 0

    n = fixed >> 23
    f = fixed & 0x7FFFFF
    i = f >> 17
    r = f & 0x1FFFF
    m = EXP2_TABLE[i] + (((EXP2_TABLE[i + 1] - EXP2_TABLE[i]) * r) >> 17)
    if n + 127 <= 0:
        return 0
    return ((n + 127) << 23) | (m - (1 << 23))


# dot accumulator

def product_term(a, b):
    """Returns (flag, t, e) with flag None, 'nan', '+inf' or '-inf'."""
    sign_a, exp_a, frac_a = bf16_fields(a)
    sign_b, exp_b, frac_b = bf16_fields(b)
    sign = sign_a ^ sign_b
    if bf16_is_nan(a) or bf16_is_nan(b):
        return "nan", 0, 0
    if (bf16_is_inf(a) and exp_b == 0) or (bf16_is_inf(b) and exp_a == 0):
        return "nan", 0, 0
    if bf16_is_inf(a) or bf16_is_inf(b):
        return ("-inf" if sign else "+inf"), 0, 0
    if exp_a == 0 or exp_b == 0:
        return None, 0, 0
    magnitude = ((frac_a | 1 << 7) * (frac_b | 1 << 7)) << 17
    return None, -magnitude if sign else magnitude, exp_a + exp_b


def dot_accumulate(row, key, lanes=2, trace=None):
    """S = row . key on BF16 bit patterns; trace, if a list, gets (X, G, A, M) per cycle."""
    assert len(row) == 64 and len(key) == 64 and lanes in (1, 2, 4)
    flags = set()
    terms = []
    for a, b in zip(row, key):
        flag, t, e = product_term(a, b)
        if flag:
            flags.add(flag)
        terms.append((t, e))

    accumulator = 0
    top = 0
    for cycle in range(64 // lanes):
        group = terms[cycle * lanes:(cycle + 1) * lanes]
        largest = max(e for t, e in group)
        lane_sum = sum(t >> min(largest - e, 63) for t, e in group)
        new_top = max(top, largest)
        accumulator = (accumulator >> min(new_top - top, 63)) + (lane_sum >> min(new_top - largest, 63))
        top = new_top
        assert -(1 << 39) <= accumulator < 1 << 39
        if trace is not None:
            trace.append((largest, lane_sum, accumulator, top))

    if "nan" in flags or ("+inf" in flags and "-inf" in flags):
        return FP32_NAN
    if "+inf" in flags:
        return FP32_POS_INF
    if "-inf" in flags:
        return FP32_NEG_INF
    if accumulator == 0:
        return 0
    return round_exact(1 if accumulator < 0 else 0, abs(accumulator), top - 285)


# tail

TailResult = namedtuple("TailResult", "scaled x p diff ds p16 ds16")


def tail(s, dp, lse, d, scale):
    scaled = mul32(scale, s)
    x = sub32(scaled, lse)
    p = exp2_fp32(x)
    diff = sub32(dp, d)
    ds = mul32(p, diff)
    return TailResult(scaled, x, p, diff, ds, bf16(p), bf16(ds))


# update of one element

def update_element(dq, ds16, p16, k, q, do):
    """Returns (new dQ, dK partial, dV partial)."""
    return add32(dq, mulbf(ds16, k)), mulbf(ds16, q), mulbf(p16, do)


# tree adder

def tree_sum(values):
    assert len(values) == 8
    if any(fp32_is_nan(v) for v in values):
        return FP32_NAN
    positive = any(fp32_is_inf(v) and not v >> 31 for v in values)
    negative = any(fp32_is_inf(v) and v >> 31 for v in values)
    if positive and negative:
        return FP32_NAN
    if positive:
        return FP32_POS_INF
    if negative:
        return FP32_NEG_INF

    terms = []
    for v in values:
        sign, exponent, fraction = fp32_fields(v)
        if exponent == 0:
            terms.append((0, 0))
        else:
            u = (fraction | 1 << 23) << 4
            terms.append((-u if sign else u, exponent))
    largest = max(e for u, e in terms)
    total = sum(u >> min(largest - e, 63) for u, e in terms)
    assert -(1 << 31) <= total < 1 << 31
    if total == 0:
        return 0
    return round_exact(1 if total < 0 else 0, abs(total), largest - 154)
