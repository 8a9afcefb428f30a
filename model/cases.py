# Directed and random runs of the top-level testbench

import math
from fractions import Fraction

from model import atomics as ops
from model import binary32 as b32
from model import convert
from model.stimulus import (
    BACK_TO_BACK, Builder, KNOB_FILL_MAX, KNOB_FILL_MIN, KNOB_GAP_MAX, KNOB_GAP_PCT, KNOB_L2_READY_PCT,
    KNOB_FILL_NEWEST, KNOB_RET_READY_PCT, KNOB_RSP_IDLE_PCT, KNOB_WATCHDOG, PROBE, STREAM_ATOMIC,
    STREAM_CHECKED_ATOMIC, STREAM_CHECKED_STORE, STREAM_SAME_FLOAT, STREAM_SAME_INT, STREAM_SHIFT, STREAM_STORE,
    WINDOW_END, WINDOW_START, request_word, texel_of)
from model.unit import Descriptor, bank_of

# Testbench knob that makes the Throughput section's limits fail the run
KNOB_LIMITS = 10

ONE = 0x3F800000
SPECIAL_FLOATS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x3F000000, 0xBF000000, 0x40000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
    0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF,
]
SPECIAL_INTEGERS = [0, 1, 2, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE, 0x0000FFFF, 0xFFFF0000]


def f32(x):
    return b32.nearest(Fraction(x))


def neighbours(x):
    """The binary32 words nearest to a Fraction, below and above it."""
    bits = b32.nearest(x)
    words = {bits}
    for step in (-1, 1):
        near = bits + step if x >= 0 else bits - step
        if 0 <= near <= 0xFFFFFFFF and not b32.is_nan(near):
            words.add(near & 0xFFFFFFFF)
    return sorted(words)


def chunks(values, size):
    return [values[i:i + size] for i in range(0, len(values), size)]


def deadline(builder, cycles):
    """Require the last request to be accepted within this many cycles of being presented."""
    builder.requests[-1] |= request_word(0, 0, cycles)


def store_rows(builder, desc, texels, row, flags=0):
    """Store texels eight to a request along a row, one texel per lane, and return the next row."""
    for group in chunks(texels, 8):
        lanes = [(lane, lane, row, texel) for lane, texel in enumerate(group)]
        builder.store(desc, lanes, flags)
        row += 1
    return row


def random_float(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice(SPECIAL_FLOATS)
    if kind == 1:
        return rng.getrandbits(32)
    exponent = rng.randrange(100, 154)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


# Conversion runs

def half_values(rng):
    values = [0x477FE000, 0x477FEFFF, 0x477FF000, 0x477FF001, 0x47800000, 0x4F000000, 0x33800000, 0x33000000,
              0x33000001, 0x33C00000, 0x33400000, 0x38800000, 0x387FC000, 0x387FE000, 0x2F000000, 0x0D000000]
    values += [v | 0x80000000 for v in values]
    for _ in range(220):
        exponent = rng.randrange(-26, 16)
        mantissa = rng.randrange(1 << 10, 1 << 11)
        step = Fraction(2) ** (max(exponent, -14) - 10)
        grid = mantissa * step if exponent >= -14 else rng.randrange(0, 1 << 10) * step
        middle = grid + step / 2
        sign = rng.getrandbits(1) << 31
        for word in neighbours(middle):
            values.append(word | sign)
    return values


def small_float_values(rng, fraction_bits):
    largest = (2 - Fraction(1, 1 << fraction_bits)) * (1 << 15)
    values = [f32(largest), f32(largest + (1 << (15 - fraction_bits - 1))), 0x477FFFFF, 0x47800000,
              0x4E6E6B28, f32(Fraction(1, 1 << 20)), f32(Fraction(1, 1 << 21)), f32(Fraction(3, 1 << 21))]
    values += neighbours(largest + (1 << (15 - fraction_bits - 1)))
    for _ in range(120):
        exponent = rng.randrange(-22, 16)
        step = Fraction(2) ** (max(exponent, -14) - fraction_bits)
        grid = rng.randrange(1 << fraction_bits, 1 << (fraction_bits + 1)) * step
        if exponent < -14:
            grid = rng.randrange(0, 1 << fraction_bits) * step
        values += neighbours(grid + step / 2)
    values += [v | 0x80000000 for v in values[:8]]
    return values


def conversion_run():
    builder = Builder("convert", 11, {KNOB_GAP_PCT: 20, KNOB_RET_READY_PCT: 70, KNOB_L2_READY_PCT: 60})
    rng = builder.random
    for fmt in range(8):
        builder.config(fmt, fmt, 0x004000 + 0x1000 * fmt, convert.TEXEL_BYTES[fmt] * 8, 256, 512)

    # Normalized formats around every code boundary
    unorm = []
    for k in range(255):
        unorm += neighbours(Fraction(2 * k + 1, 510))
    unorm += SPECIAL_FLOATS
    rng.shuffle(unorm)
    store_rows(builder, convert.RGBA8_UNORM, [texel_of(c) for c in chunks(unorm, 4)], 0)

    snorm = []
    for k in range(-127, 127):
        snorm += neighbours(Fraction(2 * k + 1, 254))
    snorm += SPECIAL_FLOATS
    rng.shuffle(snorm)
    store_rows(builder, convert.RGBA8_SNORM, [texel_of(c) for c in chunks(snorm, 4)], 0)

    # Every sRGB boundary reaches each of R, G and B in each pack lane
    srgb = []
    for threshold in convert.SRGB_THRESHOLDS:
        srgb += [threshold - 1, threshold]
    srgb += [0x3B4D2E1B, 0x3B4D2E1C, 0x3B4D2E1D, 0x3F7FFFFF] + SPECIAL_FLOATS
    alpha = [w for k in range(255) for w in neighbours(Fraction(2 * k + 1, 510))]
    queues = [[rng.sample(srgb, len(srgb)) for _ in range(3)] for _ in range(4)]
    texels = []
    for k in range(len(srgb) // 2):
        for lane in range(8):
            texels.append(texel_of([queues[lane % 4][c][2 * k + lane // 4] for c in range(3)] + [rng.choice(alpha)]))
    store_rows(builder, convert.RGBA8_SRGB, texels, 0)

    ten = []
    for k in rng.sample(range(1023), 260):
        ten += neighbours(Fraction(2 * k + 1, 2046))
    ten += SPECIAL_FLOATS
    rng.shuffle(ten)
    two = [w for k in range(3) for w in neighbours(Fraction(2 * k + 1, 6))] + SPECIAL_FLOATS
    texels = [texel_of(c[:3] + [rng.choice(two)]) for c in chunks(ten, 3)]
    store_rows(builder, convert.RGB10A2_UNORM, texels, 0)

    # Small floats around ties, denormals and overflow
    red_green = small_float_values(rng, 6) + SPECIAL_FLOATS
    blue = small_float_values(rng, 5) + SPECIAL_FLOATS
    rng.shuffle(red_green)
    rng.shuffle(blue)
    texels = []
    for i in range(max(len(red_green) // 2, len(blue))):
        texels.append(texel_of([red_green[(2 * i) % len(red_green)], red_green[(2 * i + 1) % len(red_green)],
                                blue[i % len(blue)], rng.getrandbits(32)]))
    store_rows(builder, convert.R11G11B10_FLOAT, texels, 0)

    halves = half_values(rng) + SPECIAL_FLOATS
    rng.shuffle(halves)
    store_rows(builder, convert.RGBA16_FLOAT, [texel_of(c) for c in chunks(halves, 4)], 0)

    # Formats stored bit for bit
    texels = [texel_of([rng.choice(SPECIAL_FLOATS + [rng.getrandbits(32)]) for _ in range(4)]) for _ in range(64)]
    store_rows(builder, convert.R32, texels, 0)
    store_rows(builder, convert.RGBA32, texels, 0)

    # Partial masks, lanes on one texel and lanes out of bounds
    for _ in range(40):
        fmt = rng.randrange(8)
        lanes = []
        for lane in range(8):
            if rng.random() < 0.7:
                x = rng.choice([rng.randrange(8), 255, 256, rng.randrange(300)])
                y = rng.choice([500 + rng.randrange(4), 511, 512, 0xFFFF])
                lanes.append((lane, x, y, texel_of([random_float(rng) for _ in range(4)])))
        builder.store(fmt, lanes)
    return builder


# Atomic runs

def atomic_run():
    builder = Builder("atomics", 12, {KNOB_GAP_PCT: 25, KNOB_RET_READY_PCT: 70, KNOB_L2_READY_PCT: 70})
    rng = builder.random
    builder.config(0, convert.R32, 0x001000, 64, 512, 256)
    row = 0

    # Integer operations over special operands, eight words a request
    pairs = [(a, b) for a in SPECIAL_INTEGERS for b in SPECIAL_INTEGERS]
    for op in ops.INTEGER_ATOMICS:
        selected = rng.sample(pairs, 40) if op != ops.CMPXCHG else [(a, a) for a in SPECIAL_INTEGERS] + pairs[:30]
        for group in chunks(selected, 8):
            lanes = [(lane, 8 * lane, row) for lane in range(len(group))]
            builder.atomic(ops.XCHG, 0, [(l, x, y, old) for (l, x, y), (old, _) in zip(lanes, group)])
            if op == ops.CMPXCHG:
                builder.atomic(op, 0, [(l, x, y, rng.getrandbits(32), compare)
                                       for (l, x, y), (_, compare) in zip(lanes, group)])
            else:
                builder.atomic(op, 0, [(l, x, y, operand) for (l, x, y), (_, operand) in zip(lanes, group)])
            row += 1

    # Float operations over every pair of special operands
    pairs = [(a, b) for a in SPECIAL_FLOATS for b in SPECIAL_FLOATS]
    extra = [(ONE, 0x33800000), (0x3F800001, 0x33800000), (0x00800001, 0x80800000), (0x80800001, 0x00800000),
             (0x4B800000, 0x3F800000), (0x4B800001, 0x3F800000), (0x7F7FFFFF, 0x73000000),
             (0x7F7FFFFF, 0x72FFFFFF), (0x3F800000, 0xB3800000), (0x00FFFFFF, 0x80800001)]
    for op in ops.FLOAT_ATOMICS:
        selected = rng.sample(pairs, 120) + extra + [(random_float(rng), random_float(rng)) for _ in range(30)]
        for group in chunks(selected, 8):
            lanes = [(lane, 8 * lane + 4, row) for lane in range(len(group))]
            builder.atomic(ops.XCHG, 0, [(l, x, y, old) for (l, x, y), (old, _) in zip(lanes, group)])
            builder.atomic(op, 0, [(l, x, y, operand) for (l, x, y), (_, operand) in zip(lanes, group)])
            row += 1

    # Lanes of one request on one word
    for op in ops.ATOMICS:
        for _ in range(2):
            x = rng.randrange(64)
            y = rng.randrange(240, 248)
            mask = rng.randrange(1, 256)
            lanes = []
            for lane in range(8):
                if mask >> lane & 1:
                    operand = random_float(rng) if op in ops.FLOAT_ATOMICS else rng.getrandbits(32)
                    compare = builder.peek(0, x, y) if rng.random() < 0.5 else rng.getrandbits(32)
                    lanes.append((lane, x, y, operand, compare))
            builder.atomic(op, 0, lanes)

    # Random operations on a small pool of words
    pool = [(rng.randrange(32), rng.randrange(248, 256)) for _ in range(24)]
    for _ in range(160):
        op = rng.choice(ops.ATOMICS)
        lanes = []
        for lane in range(8):
            if rng.random() < 0.6:
                x, y = rng.choice(pool)
                operand = random_float(rng) if op in ops.FLOAT_ATOMICS else rng.choice(
                    SPECIAL_INTEGERS + [rng.getrandbits(32)])
                compare = builder.peek(0, x, y) if rng.random() < 0.5 else rng.getrandbits(32)
                lanes.append((lane, x, y, operand, compare))
        builder.atomic(op, 0, lanes, BACK_TO_BACK if rng.random() < 0.3 else 0)
    return builder


# Descriptors and bounds

def config_run():
    builder = Builder("config", 13, {KNOB_GAP_PCT: 40, KNOB_GAP_MAX: 3})
    rng = builder.random

    # A request in the cycle after its CONFIG
    for i in range(48):
        desc = rng.choice([5, 6, 63])
        fmt = rng.choice([convert.R32, convert.R32, convert.RGBA8_UNORM, convert.RGBA32, convert.RGBA16_FLOAT])
        base = 0x002000 + 0x40 * rng.randrange(8)
        builder.config(desc, fmt, base, rng.randrange(1, 40), rng.randrange(1, 64), rng.randrange(1, 64))
        if rng.random() < 0.3:
            builder.config(desc, convert.R32, base + 0x100, rng.randrange(1, 40), 64, 64, BACK_TO_BACK)
        if rng.random() < 0.3:
            builder.config(rng.choice([7, 8]), convert.R32, 0x3000, 8, 8, 8, BACK_TO_BACK)
        lanes = [(lane, rng.randrange(64), rng.randrange(64), rng.getrandbits(128)) for lane in range(8)
                 if rng.random() < 0.7]
        if i % 2:
            builder.store(desc, lanes, BACK_TO_BACK)
        else:
            builder.atomic(rng.choice([ops.IADD, ops.XCHG, ops.UMAX]), desc,
                           [(l, x, y, v & 0xFFFFFFFF) for l, x, y, v in lanes], BACK_TO_BACK)

    # Bounds at the last texel, one past it and far beyond
    for width, height in ((1, 1), (7, 5), (640, 480), (4096, 4096), (4096, 1)):
        builder.config(9, convert.R32, 0x005000, 0xFFF, width, height)
        builder.config(10, convert.RGBA8_UNORM, 0x005000, 0xFFF, width, height)
        edges = [(width - 1, height - 1), (width, height - 1), (width - 1, height), (width, height),
                 (0xFFFF, 0), (0, 0xFFFF), (0, 0), (min(width, 4095), 0)]
        builder.atomic(ops.IADD, 9, [(lane, x, y, lane + 1) for lane, (x, y) in enumerate(edges)])
        builder.store(10, [(lane, x, y, rng.getrandbits(128)) for lane, (x, y) in enumerate(edges)])
        builder.atomic(ops.XCHG, 9, [(lane, x, y, rng.getrandbits(32)) for lane, (x, y) in enumerate(edges)])

    # Reserved formats drop every lane, and atomics need R32
    for fmt in range(16):
        builder.config(11, fmt, 0x005000, 0x10, 64, 64)
        builder.store(11, [(lane, lane, fmt, rng.getrandbits(128)) for lane in range(8)], BACK_TO_BACK)
        builder.atomic(rng.choice(ops.ATOMICS), 11, [(lane, lane, fmt, rng.getrandbits(32)) for lane in range(8)])
    builder.config(12, convert.R32, 0x005000, 0x10, 64, 64)
    for fmt in range(16):
        builder.atomic(ops.XCHG, 12, [(lane, lane, fmt, 0) for lane in range(8)])

    # Addresses that wrap at 2^32
    for fmt in (convert.R32, convert.RGBA32, convert.RGBA16_FLOAT):
        builder.config(13, fmt, 0xFFFFF0, 0xFFF, 4096, 4096)
        lanes = [(lane, rng.randrange(4096), rng.randrange(4096), rng.getrandbits(128)) for lane in range(8)]
        builder.store(13, lanes)
        if fmt == convert.R32:
            builder.atomic(ops.IADD, 13, [(l, x, y, 1) for l, x, y, _ in lanes])

    # CONFIG ignores its mask and lanes
    raw = Descriptor.encode(convert.R32, 0x006000, 4, 32, 32)
    builder.config_raw(14, raw, mask=0)
    builder.atomic(ops.IADD, 14, [(0, 3, 3, 5)], BACK_TO_BACK)
    builder.config_raw(14, raw ^ (0x10 << 4), mask=0xFF)
    builder.atomic(ops.IADD, 14, [(0, 3, 3, 5)], BACK_TO_BACK)

    # Lanes out of bounds whose coordinates, taken past the row's end or modulo 4,096, point into the half line of
    # a later lane of their group. Each surface's pitch equals its width, so that a row ends where the next begins.
    for fmt, width in ((convert.R32, 64), (convert.RGBA16_FLOAT, 32), (convert.RGBA8_UNORM, 64)):
        builder.config(15, fmt, 0x007000, width * convert.TEXEL_BYTES[fmt] // 32, width, 64)
        per_half = 16 // convert.TEXEL_BYTES[fmt]
        for trial in range(6):
            y = rng.randrange(1, 60)
            x = per_half * rng.randrange(1, width // per_half - 1)
            group = 4 * (trial % 2)
            dead = [(width, y - 1), (0x1000 | x, y), (x, 0x1000 | y)][trial % 3]
            if trial % 3 == 0:
                x = 0
            lanes = [(group, x + per_half, y), (group + 1, dead[0], dead[1]), (group + 2, x + trial % per_half, y),
                     (group + 3, x + per_half - 1, y)]
            if trial >= 3:
                lanes += [(4 - group + k, rng.randrange(width), rng.randrange(64)) for k in range(4)]
            builder.store(15, [(lane, lx, ly, rng.getrandbits(128)) for lane, lx, ly in lanes], BACK_TO_BACK)
    return builder


# Ordering and review cases

def find_same_bank_rows(builder, desc, x, rows, count):
    by_bank = {}
    for y in rows:
        by_bank.setdefault(builder.bank(desc, x, y), []).append(y)
    for ys in by_bank.values():
        if len(ys) >= count:
            return ys[:count]
    raise ValueError("no bank holds %d rows" % count)


def order_run():
    builder = Builder("order", 14, {KNOB_GAP_PCT: 15, KNOB_RET_READY_PCT: 85, KNOB_L2_READY_PCT: 80})
    rng = builder.random
    builder.config(0, convert.R32, 0x010000, 64, 512, 256)
    builder.config(1, convert.RGBA8_SRGB, 0x010000, 64, 512, 256)
    builder.config(2, convert.RGBA16_FLOAT, 0x010000, 64, 256, 256)
    builder.config(3, convert.RGBA32, 0x010000, 64, 128, 256)
    builder.config(4, convert.R32, 0x000000, 512, 4096, 256)

    # DR-1: STORE then atomic or FLUSH on one word behind a full pack
    for trial in range(12):
        y = trial
        for fmt_desc in (1, 2, 3, 1, 2):
            lanes = [(lane, rng.randrange(8, 100), y + 20, texel_of([random_float(rng) for _ in range(4)]))
                     for lane in range(8)]
            builder.store(fmt_desc, lanes, BACK_TO_BACK)
        x = rng.randrange(8)
        builder.store(0, [(7, x, y, 5 + trial)], BACK_TO_BACK)
        if trial % 3 == 2:
            builder.flush(BACK_TO_BACK)
        else:
            builder.atomic(rng.choice([ops.IADD, ops.FADD, ops.XCHG]), 0, [(rng.randrange(8), x, y, 1)],
                           BACK_TO_BACK)

    # Requests on one word through different formats
    for trial in range(10):
        x = rng.randrange(64)
        y = 40 + trial
        builder.store(1, [(0, x, y, texel_of([random_float(rng) for _ in range(4)]))], BACK_TO_BACK)
        builder.atomic(ops.OR, 0, [(3, x, y, 0)], BACK_TO_BACK)
        builder.store(2, [(5, x // 2, y, texel_of([random_float(rng) for _ in range(4)]))], BACK_TO_BACK)
        builder.atomic(ops.XOR, 0, [(6, x & ~1, y, 0), (7, x | 1, y, 0)], BACK_TO_BACK)

    # Lanes of one STORE on one texel: the highest lane wins
    for trial in range(6):
        x, y = rng.randrange(64), 60 + trial
        lanes = [(lane, x, y, rng.getrandbits(128)) for lane in range(8) if rng.random() < 0.7]
        builder.store(rng.choice([0, 1, 2]), lanes)
        builder.atomic(ops.IADD, 0, [(0, x, y, 0)])

    # A store of part of a line, then an atomic on another word of it
    for trial in range(8):
        y = 70 + trial
        builder.store(0, [(2, 8 * trial, y, rng.getrandbits(32)), (3, 8 * trial + 5, y, rng.getrandbits(32))])
        builder.atomic(ops.IADD, 0, [(0, 8 * trial + 2, y, 7)], BACK_TO_BACK)
        builder.atomic(ops.IADD, 0, [(0, 8 * trial, y, 1), (1, 8 * trial + 5, y, 1), (2, 8 * trial + 7, y, 1)])

    # DR-5: FADD and integer atomics interleaved on distinct and shared words of one bank
    words = [(x, 100) for x in range(0, 512, 8) if builder.bank(0, x, 100) == 1][:4]
    for x, y in words:
        builder.store(0, [(0, x, y, 0x3F800000)])
    builder.drain()
    for trial in range(40):
        a, b = rng.sample(words, 2)
        shared = rng.random() < 0.5
        target = a if shared else b
        first = rng.choice(ops.FLOAT_ATOMICS)
        second = rng.choice([ops.IADD, ops.XOR, ops.UMAX, ops.FADD, ops.XCHG])
        builder.atomic(first, 0, [(rng.randrange(8), a[0], a[1], random_float(rng) & 0x3FFFFFFF)], BACK_TO_BACK)
        if rng.random() < 0.5:
            builder.atomic(ops.IADD, 0, [(0, b[0], b[1], 1)], BACK_TO_BACK)
        builder.atomic(second, 0, [(rng.randrange(8), target[0], target[1], 0x3F800000)], BACK_TO_BACK)

    # Second review, case 1: a store behind a backlog of FADD on its word
    words = [(x, 110 + dy) for dy in range(4) for x in range(0, 512, 8) if builder.bank(0, x, 110 + dy) == 2][:16]
    for trial in range(4):
        for group in chunks(words, 8):
            builder.store(0, [(lane, x, y, 0x3F800000) for lane, (x, y) in enumerate(group)])
        builder.drain()
        op = [ops.FADD, ops.FMIN, ops.FMAX, ops.FADD][trial]
        for group in chunks(words, 8):
            builder.atomic(op, 0, [(lane, x, y, 0x40000000) for lane, (x, y) in enumerate(group)], BACK_TO_BACK)
        x, y = words[-1]
        builder.store(0, [(rng.randrange(8), x, y, 0x12345678 + trial)], BACK_TO_BACK)
        builder.atomic(ops.IADD, 0, [(0, x, y, 0)], BACK_TO_BACK)

    # Second review, case 2: an eviction directly behind a write to the victim
    column = rng.randrange(4096)
    rows = find_same_bank_rows(builder, 4, column, range(8), 2)
    builder.store(4, [(lane, column, y, rng.getrandbits(32)) for lane, y in enumerate(range(8))])
    builder.atomic(ops.IADD, 4, [(0, column, rows[0], 0)])
    for trial in range(8):
        column = rng.randrange(4096)
        rows = find_same_bank_rows(builder, 4, column, range(16, 64), 3)
        builder.store(4, [(0, column, rows[0], rng.getrandbits(32))])
        builder.drain()
        builder.atomic(ops.IADD, 4, [(0, column, rows[0], 3)])
        builder.store(4, [(0, column, rows[1], rng.getrandbits(32))], BACK_TO_BACK)
        builder.atomic(ops.XCHG, 4, [(0, column, rows[2], 9)], BACK_TO_BACK)
        builder.store(4, [(0, column, rows[0], rng.getrandbits(32)), (1, column, rows[1], rng.getrandbits(32))],
                      BACK_TO_BACK)
    for _ in range(6):
        column = rng.randrange(4096)
        builder.store(4, [(lane, column, y, rng.getrandbits(32)) for lane, y in enumerate(range(8))], BACK_TO_BACK)
    protocol_cases(builder, 4)
    return builder


def protocol_cases(builder, desc):
    """Directed cases from the protocol models on line X = texel (0, 0) and line Y = texel (24, 1).

    Both lines lie in bank 0 at index 0 of a 4,096-wide R32 surface at base 0, with different a[6:5].
    """
    rng = builder.random
    x_line = [(w, 0) for w in range(8)]
    y_line = [(24 + w, 1) for w in range(8)]
    assert builder.address_of(desc, 0, 0) == 0 and builder.address_of(desc, 24, 1) == 0x4060
    builder.flush()

    # A store behind two backed-up FADD requests on its word
    builder.store(desc, [(lane, x, y, 0x3F800000) for lane, (x, y) in enumerate(x_line)])
    builder.drain()
    builder.atomic(ops.FADD, desc, [(lane, x, y, 0x40000000) for lane, (x, y) in enumerate(x_line)], BACK_TO_BACK)
    builder.atomic(ops.FADD, desc, [(lane, x, y, 0x40400000) for lane, (x, y) in enumerate(reversed(x_line))],
                   BACK_TO_BACK)
    builder.store(desc, [(0, 0, 0, 5)], BACK_TO_BACK)
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 0)], BACK_TO_BACK)

    # An eviction directly behind a write to its line
    builder.store(desc, [(0, 0, 0, 0x1111)], BACK_TO_BACK)
    builder.store(desc, [(0, 24, 1, 0x2222)], BACK_TO_BACK)
    builder.flush(BACK_TO_BACK)
    builder.store(desc, [(0, 0, 0, 0x3333)])
    builder.drain()
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)])
    builder.atomic(ops.IADD, desc, [(0, 24, 1, 1)], BACK_TO_BACK)
    builder.flush(BACK_TO_BACK)

    # Two lanes of one XCHG on a word of an absent line
    builder.atomic(ops.XCHG, desc, [(0, 0, 0, 0xA0), (1, 0, 0, 0xA1)])
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 0)], BACK_TO_BACK)

    # FADD, then an IADD on another word of its line and one on another index
    for gap in range(4):
        builder.drain()
        builder.atomic(ops.FADD, desc, [(0, 0, 0, 0x3F800000)])
        for _ in range(gap):
            builder.atomic(ops.IADD, desc, [(0, 4095, 200 + gap, 1)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(1, 1, 0, 1)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(2, 8, 3, 1)], BACK_TO_BACK)

    # Same-word integer atomics with unrelated lines of the bank in between
    others = [(x, 2) for x in range(0, 4096, 8) if builder.bank(desc, x, 2) == 0][:4]
    for x, y in others:
        builder.store(desc, [(0, x, y, 0)])
    for gap in range(5):
        builder.drain()
        builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)])
        for x, y in others[:gap]:
            builder.atomic(ops.IADD, desc, [(0, x, y, 1)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)], BACK_TO_BACK)

    # Lines that differ only in a[6:5], written back by FLUSH
    builder.flush()
    builder.store(desc, [(lane, 8 * lane, 0, 0x600D0000 + lane) for lane in range(4)])
    builder.store(desc, [(lane, 8 * lane + 1, 0, rng.getrandbits(32)) for lane in range(4)], BACK_TO_BACK)
    builder.flush(BACK_TO_BACK)
    builder.atomic(ops.IADD, desc, [(lane, 8 * lane + 2, 0, 1) for lane in range(4)])
    builder.flush(BACK_TO_BACK)


def hazard_run():
    builder = Builder("hazard", 15, {KNOB_GAP_PCT: 10, KNOB_FILL_MIN: 20, KNOB_FILL_MAX: 300,
                                     KNOB_RET_READY_PCT: 90, KNOB_L2_READY_PCT: 85, KNOB_WATCHDOG: 6000})
    rng = builder.random
    builder.config(0, convert.R32, 0x020000, 64, 512, 512)

    # Surfaces that alias on one index and bank
    builder.config(1, convert.R32, 0x020000, 0x200, 4096, 8)
    aliases = []
    for offset in range(1, 64):
        builder.config(2, convert.R32, 0x020000 + 0x40 * offset, 0x200, 4096, 8)
        if builder.bank(2, 0, 0) == builder.bank(1, 0, 0):
            aliases.append(offset)
        if len(aliases) == 3:
            break
    builder.config(2, convert.R32, 0x020000 + 0x40 * aliases[0], 0x200, 4096, 8)
    builder.config(3, convert.RGBA8_UNORM, 0x020000 + 0x40 * aliases[1], 0x200, 4096, 8)
    builder.config(4, convert.R32, 0x020000 + 0x40 * aliases[2], 0x200, 4096, 8)
    assert len({builder.index(d, 0, 0) for d in (1, 2, 3, 4)}) == 1

    # DR-2: mixed stores and atomics on lines of one index, with slow fills
    for trial in range(60):
        desc = rng.choice([1, 2, 3, 4])
        x = rng.randrange(8)
        if desc == 3 or rng.random() < 0.3:
            builder.store(desc, [(rng.randrange(8), x, 0, texel_of([random_float(rng) for _ in range(4)]))],
                          BACK_TO_BACK)
        else:
            builder.atomic(rng.choice([ops.IADD, ops.XCHG, ops.FADD, ops.UMIN]), desc,
                           [(rng.randrange(8), x, 0, rng.getrandbits(32))], BACK_TO_BACK)
        if trial % 20 == 19:
            builder.flush(BACK_TO_BACK)

    # DR-3: lanes on one word of an absent line, and stores back to back on one absent line
    for trial in range(16):
        y = 100 + trial
        x = 8 * rng.randrange(64)
        builder.atomic(ops.XCHG, 0, [(lane, x, y, 0x100 + lane) for lane in range(8) if lane < 2 or rng.random() < 0.3])
        builder.store(0, [(0, x + 1, y + 16, rng.getrandbits(32))], BACK_TO_BACK)
        builder.store(0, [(0, x + 2, y + 16, rng.getrandbits(32))], BACK_TO_BACK)
        builder.atomic(ops.IADD, 0, [(0, x + 1, y + 16, 1), (1, x + 3, y + 16, 1), (2, x + 2, y + 16, 1)],
                       BACK_TO_BACK)

    # DR-4 and second review, case 4: more misses in one bank than the hazard table holds, fills late and out of
    # order, then same-index work behind them
    lines = [(x, y) for y in range(200, 260) for x in range(0, 512, 8) if builder.bank(0, x, y) == 3]
    chosen = []
    indices = set()
    for x, y in lines:
        if builder.index(0, x, y) not in indices:
            indices.add(builder.index(0, x, y))
            chosen.append((x, y))
        if len(chosen) == 24:
            break
    builder.fill_hold(600)
    for group in chunks(chosen, 8):
        builder.atomic(ops.IADD, 0, [(lane, x, y, lane) for lane, (x, y) in enumerate(group)], BACK_TO_BACK)
    for x, y in chosen[:8]:
        builder.atomic(ops.FADD, 0, [(0, x + 1, y, 0x3F800000)], BACK_TO_BACK)
    for group in chunks(chosen[8:16], 4):
        builder.store(0, [(lane, x + 2, y, lane) for lane, (x, y) in enumerate(group)], BACK_TO_BACK)
    builder.drain()

    # Protocol model cases with held fills: a store behind a waiting miss on its index, twenty misses in one bank,
    # and two misses answered newest first
    builder.config(5, convert.R32, 0, 512, 4096, 256)
    builder.flush()
    builder.fill_hold(50)
    builder.atomic(ops.IADD, 5, [(0, 0, 0, 1)])
    builder.store(5, [(0, 24, 1, 0x77)], BACK_TO_BACK)
    builder.atomic(ops.IADD, 5, [(0, 24, 1, 1)], BACK_TO_BACK)
    builder.drain()
    bank0 = [(x, y) for y in range(8, 64) for x in range(0, 4096, 8) if builder.bank(5, x, y) == 0]
    distinct = {}
    for x, y in bank0:
        distinct.setdefault(builder.address_of(5, x, y) >> 5, (x, y))
    twenty = list(distinct.values())[:20]
    builder.fill_hold(100)
    for group in chunks(twenty, 5):
        builder.atomic(ops.IADD, 5, [(lane, x, y, 1) for lane, (x, y) in enumerate(group)], BACK_TO_BACK)
    builder.drain()
    builder.knob(KNOB_FILL_NEWEST, 1)
    builder.flush()
    builder.fill_hold(40)
    builder.atomic(ops.IADD, 5, [(0, 0, 0, 1)])
    builder.atomic(ops.IADD, 5, [(0, 8 * 4, 0, 1)], BACK_TO_BACK)
    builder.atomic(ops.IADD, 5, [(0, 8 * 8, 0, 1), (1, 24, 1, 1)], BACK_TO_BACK)
    builder.drain()
    builder.knob(KNOB_FILL_NEWEST, 0)

    timed_protocol_cases(builder, 5)

    # Many misses in every bank with fills returned in any order
    builder.knob(KNOB_FILL_MAX, 500)
    for trial in range(40):
        y = 300 + trial
        builder.atomic(rng.choice(ops.ATOMICS), 0,
                       [(lane, 8 * rng.randrange(64), y, random_float(rng)) for lane in range(8)])
    builder.knob(KNOB_FILL_MAX, 300)
    return builder


def timed_protocol_cases(builder, desc):
    """Protocol model cases that need short or held fills, on lines X and Y of bank 0, index 0.

    Single-lane requests back to back reach a bank about one a cycle, and each spacer (an IADD on a word of another
    bank) delays the next one at bank 0 by about a cycle.
    """
    spacer = next((x, 5) for x in range(0, 4096, 8) if builder.bank(desc, x, 5) == 1)
    builder.store(desc, [(0, spacer[0], spacer[1], 0)])

    def spacers(count):
        for _ in range(count):
            builder.atomic(ops.IADD, desc, [(0, spacer[0], spacer[1], 1)], BACK_TO_BACK)

    def fresh():
        builder.flush()
        builder.drain()

    builder.knob(KNOB_FILL_MIN, 1)
    builder.knob(KNOB_FILL_MAX, 2)
    for gap in range(3):
        # A FADD on X, then a miss on Y that evicts X
        fresh()
        builder.store(desc, [(0, 0, 0, 0x3F800000)])
        builder.drain()
        builder.atomic(ops.FADD, desc, [(0, 0, 0, 0x40000000)])
        spacers(gap)
        builder.store(desc, [(0, 24, 1, 0x51)], BACK_TO_BACK)
        builder.flush(BACK_TO_BACK)

        # An IADD on Y, then a store to X that evicts Y, and a store pair on one index
        builder.store(desc, [(0, 25, 1, 0x100)])
        builder.drain()
        builder.atomic(ops.IADD, desc, [(0, 25, 1, 7)])
        spacers(gap)
        builder.store(desc, [(0, 0, 0, 0x52)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(0, 25, 1, 1)], BACK_TO_BACK)
        builder.store(desc, [(0, 24, 1, 0x53)], BACK_TO_BACK)
        spacers(gap)
        builder.store(desc, [(0, 0, 0, 0x54)], BACK_TO_BACK)
        builder.flush(BACK_TO_BACK)

        # A miss, then a store to its word, with a fill that answers at once
        builder.atomic(ops.IADD, desc, [(0, 0, 0, 3)])
        spacers(gap)
        builder.store(desc, [(0, 0, 0, 0x55)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(0, 0, 0, 0)], BACK_TO_BACK)

        # A miss on Y, then a store to both of its first words
        builder.atomic(ops.IADD, desc, [(0, 25, 1, 1)], BACK_TO_BACK)
        spacers(gap)
        builder.store(desc, [(0, 24, 1, 0x56), (1, 25, 1, 0x57)], BACK_TO_BACK)
        builder.atomic(ops.IADD, desc, [(0, 25, 1, 0)], BACK_TO_BACK)

    # Replays and new operations on one index, which must not send each other back for ever
    fresh()
    builder.store(desc, [(0, 0, 0, 1), (1, 1, 0, 2)])
    builder.atomic(ops.IADD, desc, [(0, 24, 1, 1)], BACK_TO_BACK)
    spacers(1)
    builder.atomic(ops.FADD, desc, [(0, 0, 0, 0x3F800000)], BACK_TO_BACK)
    spacers(9)
    builder.atomic(ops.IADD, desc, [(0, 1, 0, 1)], BACK_TO_BACK)
    builder.atomic(ops.IADD, desc, [(0, 24, 1, 1)], BACK_TO_BACK)

    # An eviction and a fill of one line in link order
    fresh()
    builder.store(desc, [(0, 24, 1, 0x61), (1, 25, 1, 0x62)])
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)], BACK_TO_BACK)
    builder.atomic(ops.IADD, desc, [(0, 24, 1, 1)], BACK_TO_BACK)

    # A miss held 200 cycles with twenty atomics behind it on its index
    builder.knob(KNOB_FILL_MIN, 20)
    builder.knob(KNOB_FILL_MAX, 40)
    fresh()
    builder.fill_hold(200)
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)])
    for k in range(20):
        x, y = [(0, 0), (24, 1), (1, 0), (25, 1)][k % 4]
        op = [ops.IADD, ops.FADD, ops.XOR, ops.UMAX][k % 4]
        builder.atomic(op, desc, [(0, x, y, 0x3F800000 + k)], BACK_TO_BACK)
    builder.drain()

    # A miss on X with its fill held, then one on Y, and a FLUSH while a fill is held
    fresh()
    builder.fill_hold(20)
    builder.atomic(ops.IADD, desc, [(0, 0, 0, 1)])
    spacers(4)
    builder.atomic(ops.IADD, desc, [(0, 24, 1, 1)], BACK_TO_BACK)
    builder.drain()
    builder.fill_hold(60)
    builder.atomic(ops.IADD, desc, [(0, 1, 0, 1)])
    builder.flush(BACK_TO_BACK)
    builder.atomic(ops.IADD, desc, [(0, 1, 0, 1)], BACK_TO_BACK)
    builder.knob(KNOB_FILL_MIN, 20)
    builder.knob(KNOB_FILL_MAX, 300)


# Reset

def reset_run():
    builder = Builder("reset", 16, {KNOB_GAP_PCT: 20, KNOB_FILL_MIN: 10, KNOB_FILL_MAX: 60})
    rng = builder.random

    def setup():
        builder.config(0, convert.R32, 0x030000, 64, 512, 64, BACK_TO_BACK)
        builder.atomic(ops.IADD, 0, [(3, 5, 5, 1)], BACK_TO_BACK)
        builder.config(1, convert.RGBA8_UNORM, 0x031000, 64, 512, 64, BACK_TO_BACK)

    def traffic(count):
        for _ in range(count):
            if rng.random() < 0.4:
                builder.store(rng.choice([0, 1]), [(lane, rng.randrange(64), rng.randrange(64),
                                                    rng.getrandbits(128)) for lane in range(8)
                                                   if rng.random() < 0.6])
            else:
                builder.atomic(rng.choice(ops.ATOMICS), 0, [(lane, rng.randrange(512), rng.randrange(64),
                                                             rng.getrandbits(32)) for lane in range(8)
                                                            if rng.random() < 0.6])

    # An access in the first cycle after the power-on reset
    setup()
    traffic(30)

    # A reset alone
    builder.drain()
    builder.reset(5)
    setup()
    traffic(30)

    # A reset with fills outstanding and responses held back
    builder.knob(KNOB_FILL_MIN, 200)
    builder.knob(KNOB_FILL_MAX, 400)
    traffic(12)
    builder.ret_stall(100)
    traffic(8)
    builder.reset(3, mid=True, stale=True)
    builder.knob(KNOB_FILL_MIN, 10)
    builder.knob(KNOB_FILL_MAX, 60)
    setup()
    traffic(40)

    # A reset while a FLUSH waits for fills
    builder.knob(KNOB_FILL_MIN, 150)
    builder.knob(KNOB_FILL_MAX, 300)
    traffic(10)
    builder.flush()
    builder.reset(3, mid=True)
    builder.knob(KNOB_FILL_MIN, 10)
    builder.knob(KNOB_FILL_MAX, 60)
    setup()
    traffic(30)

    # A reset while a miss on X waits for its fill, then a miss on Y that takes the same entry
    builder.config(2, convert.R32, 0, 512, 4096, 256)
    builder.knob(KNOB_FILL_MIN, 200)
    builder.knob(KNOB_FILL_MAX, 300)
    builder.flush()
    builder.atomic(ops.IADD, 2, [(0, 1, 0, 1)])
    builder.reset(3, mid=True)
    builder.config(2, convert.R32, 0, 512, 4096, 256, BACK_TO_BACK)
    builder.atomic(ops.IADD, 2, [(0, 24, 1, 1)], BACK_TO_BACK)
    builder.knob(KNOB_FILL_MIN, 10)
    builder.knob(KNOB_FILL_MAX, 60)
    setup()
    traffic(10)

    # Another reset alone, with stale fill responses after it
    builder.drain()
    builder.reset(4, stale=True)
    setup()
    traffic(20)
    return builder


# FLUSH and backpressure

def flush_run():
    builder = Builder("flush", 17, {KNOB_GAP_PCT: 20, KNOB_RET_READY_PCT: 60, KNOB_L2_READY_PCT: 50})
    rng = builder.random
    builder.config(0, convert.R32, 0x040000, 64, 512, 512, BACK_TO_BACK)
    builder.config(1, convert.RGBA32, 0x040000, 64, 128, 512)

    # FLUSH with nothing cached, then back to back
    builder.flush(BACK_TO_BACK)
    builder.flush(BACK_TO_BACK)
    builder.flush(BACK_TO_BACK)

    # Every line of every bank dirty, then FLUSH with the links stalled
    for y in range(0, 64):
        builder.store(1, [(lane, 2 * lane + 16 * (y % 8), y // 8 * 8 + lane, rng.getrandbits(128))
                          for lane in range(8)], BACK_TO_BACK)
    builder.l2_stall(300)
    builder.flush(BACK_TO_BACK)
    builder.atomic(ops.IADD, 0, [(0, 4, 4, 1)], BACK_TO_BACK)

    # FLUSH behind atomic misses, with the return port stalled
    for trial in range(6):
        builder.atomic(ops.IADD, 0, [(lane, 8 * rng.randrange(64), 100 + trial, 1) for lane in range(8)])
        if trial == 3:
            builder.ret_stall(200)
        builder.flush(BACK_TO_BACK)
        builder.store(0, [(0, 1, 1, trial)], BACK_TO_BACK)
        builder.flush(BACK_TO_BACK)

    # Return port stalled until the collector fills and the request port must fall
    builder.ret_stall(400)
    for trial in range(40):
        builder.atomic(ops.XOR, 0, [(lane, rng.randrange(512), 200, rng.getrandbits(32)) for lane in range(8)],
                       BACK_TO_BACK)
    builder.flush()

    # Single links stalled one at a time
    for link in range(4):
        builder.l2_stall(150, 1 << link)
        for trial in range(8):
            builder.store(1, [(lane, rng.randrange(128), rng.randrange(300, 512), rng.getrandbits(128))
                              for lane in range(8)])
        builder.atomic(ops.UMAX, 0, [(lane, rng.randrange(512), rng.randrange(300, 512), rng.getrandbits(32))
                                     for lane in range(8)])
        builder.flush()

    # One link stalled from the start of a FLUSH walk, and stalled again in short bursts during it
    for link in range(4):
        for trial in range(12):
            builder.store(1, [(lane, rng.randrange(128), rng.randrange(512), rng.getrandbits(128))
                              for lane in range(8)], BACK_TO_BACK)
        builder.drain(4)
        builder.l2_stall(120, 1 << link)
        builder.flush(BACK_TO_BACK)
        for burst in range(6):
            builder.wait(130 + 7 * burst)
            builder.l2_stall(3 + burst, 1 << link)
        builder.drain()
    return builder


# Random traffic

def random_run(name, seed, knobs, count, hot):
    builder = Builder(name, seed, knobs)
    rng = builder.random
    formats = [convert.R32, convert.RGBA8_UNORM, convert.RGBA16_FLOAT, convert.RGBA32, convert.R11G11B10_FLOAT,
               convert.RGBA8_SRGB, convert.RGB10A2_UNORM, convert.RGBA8_SNORM]

    def configure(desc):
        fmt = convert.R32 if desc < 3 else rng.choice(formats)
        base = 0x050000 + rng.choice([0, 0x40, 0x80, 0x400])
        builder.config(desc, fmt, base, rng.choice([2, 16, 64, 0x200]), 64, 64, BACK_TO_BACK)

    for desc in range(6):
        configure(desc)
    words = [(rng.randrange(16), rng.randrange(16)) for _ in range(hot)]
    for step in range(count):
        choice = rng.random()
        flags = BACK_TO_BACK if rng.random() < 0.5 else 0
        if choice < 0.02:
            builder.flush(flags)
        elif choice < 0.05:
            configure(rng.randrange(6))
        elif choice < 0.06:
            builder.ret_stall(rng.randrange(20, 200))
        elif choice < 0.07:
            builder.l2_stall(rng.randrange(20, 200), rng.randrange(1, 16))
        elif choice < 0.40:
            desc = rng.randrange(6)
            lanes = []
            for lane in range(8):
                if rng.random() < 0.7:
                    x, y = rng.choice(words) if rng.random() < 0.7 else (rng.randrange(70), rng.randrange(70))
                    lanes.append((lane, x, y, texel_of([random_float(rng) for _ in range(4)])))
            builder.store(desc, lanes, flags)
        else:
            op = rng.choice(ops.ATOMICS)
            desc = rng.choice([0, 1, 2, 0, 1, 2, 3])
            lanes = []
            for lane in range(8):
                if rng.random() < 0.6:
                    x, y = rng.choice(words) if rng.random() < 0.8 else (rng.randrange(70), rng.randrange(70))
                    operand = random_float(rng) if op in ops.FLOAT_ATOMICS else rng.getrandbits(32)
                    current = builder.peek(desc, x, y) if desc in builder.descriptors else 0
                    compare = current if rng.random() < 0.5 else rng.getrandbits(32)
                    lanes.append((lane, x, y, operand, compare))
            builder.atomic(op, desc, lanes, flags)
    return builder


# Sustained workload

def stream_flags(stream, position, window):
    flags = stream << STREAM_SHIFT
    if position == 32:
        flags |= WINDOW_START
    if position == 32 + window:
        flags |= WINDOW_END
    return flags


SUSTAINED_KNOBS = {KNOB_GAP_PCT: 0, KNOB_RET_READY_PCT: 100, KNOB_L2_READY_PCT: 100, KNOB_FILL_MIN: 20,
                   KNOB_FILL_MAX: 40, KNOB_RSP_IDLE_PCT: 0}


def workload_run():
    builder = Builder("workload", 18, SUSTAINED_KNOBS)
    sustained_streams(builder)
    return builder


def sustained_streams(builder):
    """The streams of the specification's Throughput section, each measured from request 32 to request 160."""
    rng = builder.random
    window = 128
    widths = {1: 1024, 2: 1280, 3: 1920, 4: 2560, 5: 3840}
    for desc, width in widths.items():
        builder.config(desc, convert.R32, 0x100000 + 0x10000 * desc, width * 4 // 32, width, 1024)
    builder.config(6, convert.RGBA8_SRGB, 0x100000 + 0x10000 * 3, 1920 * 4 // 32, 1920, 1024)
    builder.config(7, convert.RGBA16_FLOAT, 0x100000 + 0x10000 * 2, 1280 * 4 // 32, 640, 1024)
    builder.config(8, convert.RGB10A2_UNORM, 0x100000 + 0x10000 * 4, 2560 * 4 // 32, 2560, 1024)
    builder.config(9, convert.R11G11B10_FLOAT, 0x100000 + 0x10000 * 5, 3840 * 4 // 32, 3840, 1024)
    builder.config(10, convert.RGBA32, 0x100000 + 0x10000 * 1, 1024 * 4 // 32, 256, 1024)

    def texel():
        return texel_of([rng.getrandbits(32) & 0x3F7FFFFF for _ in range(4)])

    # Store stream: rows with lanes on distinct lines, and columns of 128 rows
    def spread(desc, lanes):
        counts = [0] * 4
        for line in {builder.address_of(desc, x, y) >> 5 for _, x, y, _ in lanes}:
            counts[bank_of(line << 5)] += 1
        return counts

    def imbalance(totals, counts):
        merged = [t + c for t, c in zip(totals, counts)]
        return max(merged) - min(merged)

    def column_counts(desc, x, y0):
        counts = [0] * 4
        for y in range(y0, y0 + 128):
            counts[bank_of(builder.address_of(desc, x, y))] += 1
        return counts

    # Choose the columns so that the window's line writes fall evenly on the banks
    options = {}
    for desc in (3, 2, 4, 5):
        width = builder.descriptors[desc].width_m1 + 1
        for _ in range(600):
            x = 8 * rng.randrange(width // 8)
            y0 = 8 * rng.randrange(100)
            options.setdefault(desc, {}).setdefault(tuple(column_counts(desc, x, y0)), (x, y0))
    columns = {10: (8, 0)}
    target = [160 - c for c in column_counts(10, 8, 0)]
    vectors = {desc: sorted(options[desc]) for desc in options}

    # Prefer columns near an even spread, so that no bank's queue has to hold a long surplus
    def balanced_columns():
        for spread_limit in range(1, 8):
            near = {desc: [v for v in vectors[desc] if max(abs(c - 32) for c in v) <= spread_limit]
                    for desc in vectors}
            for a in near[3]:
                for b in near[2]:
                    for c in near[4]:
                        d = tuple(t - p - q - r for t, p, q, r in zip(target, a, b, c))
                        if d in near[5]:
                            return a, b, c, d
        raise ValueError("no balanced set of columns")

    for desc, vector in zip((3, 2, 4, 5), balanced_columns()):
        columns[desc] = options[desc][vector]

    def row_segment(desc, count, first_row):
        texel_bytes = convert.TEXEL_BYTES[builder.descriptors[desc].format]
        width = builder.descriptors[desc].width_m1 + 1
        stride = 32 // texel_bytes
        for k in range(count):
            x0 = stride * 8 * rng.randrange(width // (8 * stride))
            store_requests.append((desc, [(lane, x0 + stride * lane, first_row + k, texel()) for lane in range(8)]))

    store_requests = []
    row_segment(1, 33, 400)
    for desc, shape in ((3, "column"), (6, "row"), (2, "column"), (7, "row"), (4, "column"), (8, "row"),
                        (5, "column"), (10, "column")):
        if shape == "row":
            row_segment(desc, 16, 500)
        else:
            for k in range(16):
                x, y0 = columns[desc]
                store_requests.append((desc, [(lane, x, y0 + 8 * k + lane, texel()) for lane in range(8)]))
    row_segment(9, 8, 600)
    window_totals = [0] * 4
    for position, (desc, lanes) in enumerate(store_requests):
        builder.store(desc, lanes, stream_flags(STREAM_STORE, position, window))
        if 32 < position <= 32 + window:
            window_totals = [a + b for a, b in zip(window_totals, spread(desc, lanes))]
    builder.notes.append("store window line writes per bank %s" % window_totals)
    builder.drain()
    builder.flush()
    builder.drain()

    # Independent atomics: a working set of rows and columns that stays in the cache, with every bank
    # receiving the same number of lanes
    slots = {}
    atomic_requests = []

    def candidate(shape, desc):
        width = widths[desc]
        if shape == "column":
            x = 8 * rng.randrange(width // 8)
            y0 = 8 * rng.randrange(64)
            return [(desc, x, y0 + lane) for lane in range(8)]
        x0 = 64 * rng.randrange(width // 64)
        y = 600 + rng.randrange(64)
        return [(desc, x0 + 8 * lane, y) for lane in range(8)]

    def placed(lanes, taken):
        places = [(builder.bank(d, x, y), builder.index(d, x, y), builder.address_of(d, x, y) >> 5)
                  for d, x, y in lanes]
        if len({p[:2] for p in places}) != 8 or any(taken.get(p[:2], p[2]) != p[2] for p in places):
            return None
        return places

    def take(lanes, places):
        for p in places:
            slots[p[:2]] = p[2]
        atomic_requests.append(lanes)

    # Take columns in pairs whose lanes together fall four in each bank
    while len(atomic_requests) < 16:
        first = candidate("column", 1 + len(atomic_requests) // 2 % 5)
        places = placed(first, slots)
        if places is None:
            continue
        need = [4 - sum(1 for p in places if p[0] == k) for k in range(4)]
        if min(need) < 0:
            continue
        trial = dict(slots)
        for p in places:
            trial[p[:2]] = p[2]
        for _ in range(3000):
            second = candidate("column", rng.randrange(1, 6))
            partner = placed(second, trial)
            if partner and [sum(1 for p in partner if p[0] == k) for k in range(4)] == need:
                take(first, places)
                take(second, partner)
                break
    while len(atomic_requests) < 32:
        lanes = candidate("row", 1 + len(atomic_requests) % 5)
        places = placed(lanes, slots)
        if places is not None:
            take(lanes, places)
    totals = [0] * 4
    for lanes in atomic_requests:
        for d, x, y in lanes:
            totals[builder.bank(d, x, y)] += 1
    assert totals == [64] * 4, totals
    builder.notes.append("atomic working set %d requests, lanes per bank %s" % (len(atomic_requests), totals))
    for lanes in atomic_requests:
        builder.store(lanes[0][0], [(lane, x, y, rng.getrandbits(32)) for lane, (d, x, y) in enumerate(lanes)])
    builder.drain()

    # Alternate integer and float codes, so that every bank mixes both in the window
    integer_ops = [ops.IADD, ops.UMAX, ops.SMIN, ops.AND, ops.OR, ops.XOR, ops.XCHG, ops.CMPXCHG]
    rng.shuffle(atomic_requests)
    mix = [[0, 0] for _ in range(4)]
    for position in range(32 + window + 8):
        lanes = atomic_requests[position % len(atomic_requests)]
        desc = lanes[0][0]
        if position % 2 == 0:
            op = integer_ops[position // 2 % len(integer_ops)]
        else:
            op = ops.FLOAT_ATOMICS[position // 2 % len(ops.FLOAT_ATOMICS)]
        builder.atomic(op, desc, [(lane, x, y, rng.getrandbits(32), rng.getrandbits(32))
                                  for lane, (d, x, y) in enumerate(lanes)],
                       stream_flags(STREAM_ATOMIC, position, window))
        assert all(builder.unit.hits), "atomic stream must hit"
        if 32 < position <= 32 + window:
            for d, x, y in lanes:
                mix[builder.bank(d, x, y)][op in ops.FLOAT_ATOMICS] += 1
    assert all(integer and float_lanes for integer, float_lanes in mix), mix
    builder.notes.append("atomic window integer and float lanes per bank %s" % mix)
    builder.drain()

    # Same-word streams
    x, y = 8 * 3, 300
    builder.store(1, [(0, x, y, 0)])
    builder.drain()
    for position in range(32 + window + 8):
        builder.atomic(ops.IADD, 1, [(position % 8, x, y, rng.randrange(1, 1000))],
                       stream_flags(STREAM_SAME_INT, position, window))
        assert all(builder.unit.hits)
    builder.drain()
    builder.store(1, [(0, x + 1, y, 0x3F800000)])
    builder.drain()
    for position in range(32 + window + 8):
        builder.atomic(ops.FADD, 1, [(position % 8, x + 1, y, 0x3C000000 | rng.getrandbits(20))],
                       stream_flags(STREAM_SAME_FLOAT, position, window))
        assert all(builder.unit.hits)
    builder.drain()

    # Latency of single atomics that hit alone
    probes = [lanes[0] for lanes in atomic_requests[:16]]
    for k, (desc, px, py) in enumerate(probes):
        op = [ops.IADD, ops.FADD, ops.SMAX, ops.FMIN, ops.XCHG, ops.FMAX, ops.CMPXCHG, ops.FADD][k % 8]
        builder.atomic(op, desc, [(k % 8, px, py, 0x3F800000, 0)], PROBE)
        assert all(builder.unit.hits)
        builder.drain(8)


def rates_run():
    builder = Builder("rates", 21, SUSTAINED_KNOBS)
    builder.knob(KNOB_LIMITS, 1)
    sustained_streams(builder)
    rng = builder.random

    # Sixteen operations waiting on one absent line of bank 3 fill its hazard table, and eight more wait in its
    # queue. The queue still has room for them, so stores to the other banks must flow past while the fill is held.
    builder.flush()
    builder.drain()
    x, y = next((x, y) for y in range(700, 800) for x in range(0, 1024, 8) if builder.bank(1, x, y) == 3)
    others = [(x2, y2) for y2 in range(800, 900) for x2 in range(0, 1024, 8) if builder.bank(1, x2, y2) != 3]
    builder.fill_hold(400)
    for op in (ops.IADD, ops.XOR, ops.UMAX):
        builder.atomic(op, 1, [(lane, x + lane, y, rng.getrandbits(32)) for lane in range(8)], BACK_TO_BACK)
    for pair in chunks(others[:32], 2):
        builder.store(1, [(lane, px, py, rng.getrandbits(32)) for lane, (px, py) in enumerate(pair)], BACK_TO_BACK)
        deadline(builder, 16)
    builder.drain()

    column_checks(builder)
    mixed_atomic_checks(builder)
    cold_word_checks(builder)
    return builder


# Column stores, each window held to the bound that its most loaded bank sets

COLUMN_WINDOW_ROWS = range(8 * 33, 8 * 161)


def column_loads(pitch, x):
    """Line writes per bank of the window of an R32 column at base 0."""
    loads = [0] * 4
    for y in COLUMN_WINDOW_ROWS:
        loads[bank_of(32 * pitch * y + 4 * x)] += 1
    return loads


def uneven_columns(width, count=3):
    """The line-aligned columns with the most uneven window loads, the lowest x for each distinct load."""
    profiles = {}
    for x in range(0, width, 8):
        loads = column_loads(width // 8, x)
        if max(loads) > min(loads):
            profiles.setdefault(tuple(sorted(loads)), (x, loads))
    order = sorted(profiles, key=lambda p: (-p[-1], p[0] - p[-1], profiles[p][0]))
    return [profiles[p] for p in order[:count]]


def column_limit(loads):
    most = max(loads)
    return min(2.07, max(2.0, math.ceil(1000 * most / 128) / 1000))


def column_checks(builder):
    rng = builder.random
    columns = [(2560, 1536, column_loads(320, 1536))]
    assert columns[0][2] == [256] * 4
    for width in (1280, 1920, 2560, 3840):
        columns += [(width, x, loads) for x, loads in uneven_columns(width)]
    for width, x, loads in columns:
        builder.flush()
        builder.drain()
        builder.config(11, convert.R32, 0, width // 8, 4096, 4096)
        for position in range(32 + 128 + 8):
            lanes = [(lane, x, 8 * position + lane, rng.getrandbits(32)) for lane in range(8)]
            builder.store(11, lanes, stream_flags(STREAM_CHECKED_STORE, position, 128) | BACK_TO_BACK)
        builder.drain()
        label = "column stores, width %d, x %d, window line writes per bank %s" % (width, x,
                                                                                    " ".join(map(str, loads)))
        builder.check(STREAM_CHECKED_STORE, label, column_limit(loads), cycles=True)
    builder.notes.append("checked columns %s" % ", ".join("%d/%d %s" % c for c in columns))


# Independent atomics that mix integer and float codes, on 512 resident lines

def mixed_atomic_checks(builder):
    rng = builder.random
    integer_ops = list(ops.INTEGER_ATOMICS)
    mixes = [
        ("alternate integer and float codes",
         lambda k: integer_ops[k // 2 % 10] if k % 2 == 0 else ops.FLOAT_ATOMICS[k // 2 % 3]),
        ("one float code in four",
         lambda k: ops.FLOAT_ATOMICS[k // 4 % 3] if k % 4 == 3 else integer_ops[k % 10]),
        ("random codes", lambda k: rng.choice(ops.ATOMICS)),
    ]

    def lanes_of(k):
        return [(lane, (64 * k + 8 * lane) % 4096, 0) for lane in range(8)]

    for name, code in mixes:
        builder.flush()
        builder.drain()
        builder.config(12, convert.R32, 0x400, 512, 4096, 4096)
        for k in range(64):
            builder.atomic(ops.OR, 12, [(lane, x, y, 0) for lane, x, y in lanes_of(k)], BACK_TO_BACK)
        builder.drain()
        for k in range(32 + 128 + 8):
            lanes = lanes_of(k)
            assert sorted(builder.bank(12, x, y) for _, x, y in lanes) == [0, 0, 1, 1, 2, 2, 3, 3]
            builder.atomic(code(k), 12, [(lane, x, y, rng.getrandbits(32), rng.getrandbits(32))
                                         for lane, x, y in lanes],
                           stream_flags(STREAM_CHECKED_ATOMIC, k, 128) | BACK_TO_BACK)
            assert all(builder.unit.hits), "mixed atomic stream must hit"
        builder.drain()
        builder.check(STREAM_CHECKED_ATOMIC, "independent atomics, %s" % name, 4.0)


# Same-word atomics whose line is absent, or evicted by a line write on its index

def cold_word_checks(builder):
    rng = builder.random
    integer_ops = [ops.IADD, ops.SMIN, ops.SMAX, ops.UMIN, ops.UMAX, ops.AND, ops.OR, ops.XOR, ops.XCHG]

    def operand(op):
        return 0x3C000000 | rng.getrandbits(20) if op in ops.FLOAT_ATOMICS else rng.getrandbits(32)

    def stream(label, codes, latency, all_lanes, bound, valid=False):
        builder.knob(KNOB_FILL_MIN, latency)
        builder.knob(KNOB_FILL_MAX, latency)
        builder.flush()
        builder.drain()
        builder.config(12, convert.R32, 0x400, 512, 4096, 4096)
        builder.flush()
        builder.drain()
        if valid:
            builder.atomic(ops.OR, 12, [(0, x, y, 0)])
            builder.drain()
        for k in range(32 + 128 + 8):
            if valid and k == 16:
                builder.store(12, [(0, x, evictor, rng.getrandbits(32))], BACK_TO_BACK)
                continue
            op = codes[k % len(codes)]
            lanes = range(8) if all_lanes else [k % 8]
            builder.atomic(op, 12, [(lane, x, y, operand(op), rng.getrandbits(32)) for lane in lanes],
                           stream_flags(STREAM_CHECKED_ATOMIC, k, 128) | BACK_TO_BACK)
        builder.drain()
        builder.check(STREAM_CHECKED_ATOMIC, label, bound)

    # Put the word where the row below, 16 KB away, has the same bank and index, for the line write
    builder.config(12, convert.R32, 0x400, 512, 4096, 4096)
    x = 24
    y = next(row for row in range(3, 64) if builder.bank(12, x, row + 1) == builder.bank(12, x, row))
    evictor = y + 1
    assert builder.index(12, x, evictor) == builder.index(12, x, y)

    for latency in (1, 21, 41):
        stream("same word from a miss, fill %d, IADD to XCHG, one lane" % latency, integer_ops, latency, False, 1.0)
    for latency in (1, 21, 41):
        stream("same word from a miss, fill %d, IADD to XCHG, eight lanes" % latency, integer_ops, latency, True,
               1.0)
    stream("same word from a miss, fill 21, FADD FMIN FMAX, one lane", ops.FLOAT_ATOMICS, 21, False, 0.333)
    stream("same word after a line write on its index, fill 21, IADD to XCHG, one lane", integer_ops, 21, False,
           1.0, valid=True)


def all_runs():
    runs = [
        conversion_run(),
        atomic_run(),
        config_run(),
        order_run(),
        hazard_run(),
        reset_run(),
        flush_run(),
        random_run("random", 19, {KNOB_GAP_PCT: 30}, 500, 40),
        random_run("stress", 20, {KNOB_GAP_PCT: 10, KNOB_RET_READY_PCT: 40, KNOB_L2_READY_PCT: 40,
                                  KNOB_FILL_MIN: 1, KNOB_FILL_MAX: 200, KNOB_RSP_IDLE_PCT: 50,
                                  KNOB_WATCHDOG: 8000}, 400, 12),
        workload_run(),
        rates_run(),
    ]
    for run in runs:
        run.finish()
    return runs
