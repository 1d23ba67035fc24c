from collections import Counter
from dataclasses import dataclass, field

from abe_numerics import (
    add32,
    bf16_is_inf,
    bf16_is_nan,
    bf16_is_zero,
    dot_accumulate,
    fp32_is_inf,
    fp32_is_nan,
    fp32_is_zero,
    mulbf,
    tail,
    tree_sum,
    update_element,
)

ROWS = 8
KEYS = 32
DIM = 64


@dataclass
class Block:
    q: list     # 8 rows of 64 BF16
    do: list    # 8 rows of 64 BF16
    lse: list   # 8 FP32
    d: list     # 8 FP32


@dataclass
class Chunk:
    k: list     # 32 keys of 64 BF16
    v: list     # 32 keys of 64 BF16
    blocks: list


@dataclass
class Job:
    scale: int
    chunks: list

    @property
    def qblocks(self):
        return len(self.chunks[0].blocks)


@dataclass
class JobResult:
    output: list
    dq: list = field(default_factory=list)      # per (chunk, block): 8 x 64 FP32
    dk: list = field(default_factory=list)      # per chunk: 32 x 64 FP32
    dv: list = field(default_factory=list)
    events: Counter = field(default_factory=Counter)


# beat packing

def pack(values, width):
    beat = 0
    for i, value in enumerate(values):
        beat |= value << (width * i)
    return beat


def unpack(beat, width, count):
    mask = (1 << width) - 1
    return [(beat >> (width * i)) & mask for i in range(count)]


def input_beats(job):
    beats = []
    for chunk in job.chunks:
        assert len(chunk.k) == KEYS and len(chunk.v) == KEYS
        assert len(chunk.blocks) == job.qblocks

        # key and value beats
        for n in range(KEYS * 8):
            key, word = divmod(n, 8)
            k_word = pack(chunk.k[key][8 * word:8 * word + 8], 16)
            v_word = pack(chunk.v[key][8 * word:8 * word + 8], 16)
            beats.append(k_word | v_word << 128)

        # row loads
        for block in chunk.blocks:
            for r in range(ROWS):
                for b in range(4):
                    beats.append(pack(block.q[r][16 * b:16 * b + 16], 16))
                for b in range(4):
                    beats.append(pack(block.do[r][16 * b:16 * b + 16], 16))
            for half in range(2):
                rows = range(4 * half, 4 * half + 4)
                beats.append(pack([block.lse[r] | block.d[r] << 32 for r in rows], 64))
    return beats


# job

def run_job(job, lanes=2):
    result = JobResult(output=[])
    for chunk in job.chunks:
        dk = [[0] * DIM for _ in range(KEYS)]
        dv = [[0] * DIM for _ in range(KEYS)]
        for index, block in enumerate(chunk.blocks):
            dq = [[0] * DIM for _ in range(ROWS)]
            for j in range(KEYS):
                dk_part = [[0] * DIM for _ in range(ROWS)]
                dv_part = [[0] * DIM for _ in range(ROWS)]
                for r in range(ROWS):
                    s = dot_accumulate(block.q[r], chunk.k[j], lanes)
                    dp = dot_accumulate(block.do[r], chunk.v[j], lanes)
                    step = tail(s, dp, block.lse[r], block.d[r], job.scale)
                    count_tail(result.events, block.q[r], chunk.k[j], block.do[r], chunk.v[j], s, dp, step)
                    for e in range(DIM):
                        dq[r][e], dk_part[r][e], dv_part[r][e] = update_element(
                            dq[r][e], step.ds16, step.p16, chunk.k[j][e], block.q[r][e], block.do[r][e])
                        count_update(result.events, j, step, chunk.k[j][e], block.q[r][e], block.do[r][e],
                                     dk_part[r][e], dv_part[r][e])

                # tree and accumulators
                for e in range(DIM):
                    k_sum = tree_sum([dk_part[r][e] for r in range(ROWS)])
                    v_sum = tree_sum([dv_part[r][e] for r in range(ROWS)])
                    count_tree(result.events, "tree dK", [dk_part[r][e] for r in range(ROWS)], k_sum)
                    count_tree(result.events, "tree dV", [dv_part[r][e] for r in range(ROWS)], v_sum)
                    if index == 0:
                        dk[j][e] = k_sum
                        dv[j][e] = v_sum
                    else:
                        dk[j][e] = add32(dk[j][e], k_sum)
                        dv[j][e] = add32(dv[j][e], v_sum)

            result.dq.append(dq)
            for r in range(ROWS):
                for b in range(8):
                    result.output.append(pack(dq[r][8 * b:8 * b + 8], 32))

        # drain key by key
        result.dk.append(dk)
        result.dv.append(dv)
        for j in range(KEYS):
            for b in range(8):
                result.output.append(pack(dk[j][8 * b:8 * b + 8], 32))
            for b in range(8):
                result.output.append(pack(dv[j][8 * b:8 * b + 8], 32))

    assert len(result.output) == len(job.chunks) * (64 * job.qblocks + 512)
    return result


# coverage of special values

def finite_nonzero_bf16(x):
    return not (bf16_is_zero(x) or bf16_is_inf(x) or bf16_is_nan(x))


def finite_nonzero_fp32(x):
    return not (fp32_is_zero(x) or fp32_is_inf(x) or fp32_is_nan(x))


def count_dot(events, name, row, key, result):
    if fp32_is_nan(result):
        events[f"{name} NaN"] += 1
    elif fp32_is_inf(result):
        flagged = any(bf16_is_inf(a) or bf16_is_inf(b) for a, b in zip(row, key))
        events[f"{name} infinite input" if flagged else f"{name} overflow"] += 1
    elif fp32_is_zero(result):
        if any(finite_nonzero_bf16(a) and finite_nonzero_bf16(b) for a, b in zip(row, key)):
            events[f"{name} cancels or flushes"] += 1
    if any(bf16_is_zero(x) and x & 0x7F for x in row + key):
        events[f"{name} subnormal input"] += 1


EDGES = {0x43000000: "128", 0xC3000000: "-128", 0xC2FC0000: "-126", 0xC2FE0000: "-127"}


def count_tail(events, q, k, do, v, s, dp, step):
    count_dot(events, "S", q, k, s)
    count_dot(events, "dP", do, v, dp)
    x = step.x
    if fp32_is_nan(x):
        events["exp2 x NaN"] += 1
    elif fp32_is_inf(x):
        events["exp2 x infinite"] += 1
    elif fp32_is_zero(x):
        events["exp2 x zero"] += 1
    elif x in EDGES:
        events[f"exp2 x = {EDGES[x]}"] += 1
    elif x < 0x80000000 and x > 0x43000000:
        events["exp2 x > 128"] += 1
    elif x > 0xC3000000:
        events["exp2 x < -128"] += 1
    elif fp32_is_zero(step.p):
        events["exp2 underflow above -128"] += 1
    if finite_nonzero_fp32(step.p) and (step.p >> 23) & 0xFF >= 0xFE:
        events["P above 2^127"] += 1
    if finite_nonzero_fp32(step.p) and (step.p >> 23) & 0xFF == 1:
        events["P below 2^-125"] += 1
    if not fp32_is_inf(step.p) and bf16_is_inf(step.p16):
        events["P16 rounds to infinity"] += 1
    if finite_nonzero_fp32(step.p) and finite_nonzero_fp32(step.diff):
        if fp32_is_inf(step.ds):
            events["dS overflow"] += 1
        if fp32_is_zero(step.ds):
            events["dS flush"] += 1
    if step.diff == 0 and finite_nonzero_fp32(step.p):
        events["dP equal to D"] += 1


def count_update(events, key, step, k, q, do, dk_part, dv_part):
    product = mulbf(step.ds16, k)
    if key == 0 and product == 0x80000000:
        events["-0 product on first key"] += 1
    for name, a, b, part in (("dQ", step.ds16, k, product), ("dK", step.ds16, q, dk_part),
                             ("dV", step.p16, do, dv_part)):
        if finite_nonzero_bf16(a) and finite_nonzero_bf16(b):
            if fp32_is_inf(part):
                events[f"{name} product overflow"] += 1
            elif fp32_is_zero(part):
                events[f"{name} product flush"] += 1


def count_tree(events, name, values, total):
    if fp32_is_nan(total):
        events[f"{name} NaN"] += 1
    elif fp32_is_inf(total):
        if not any(fp32_is_inf(v) for v in values):
            events[f"{name} overflow"] += 1
    elif fp32_is_zero(total):
        if any(finite_nonzero_fp32(v) for v in values):
            events[f"{name} cancels or flushes"] += 1
