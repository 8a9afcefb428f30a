#!/usr/bin/env python3
"""Texel vectors for the pack testbench, from the reference model."""

import os
import random
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import binary32 as b32  # noqa: E402
from model import convert  # noqa: E402

COMMAND = "python3 tests/cases/pack/generate.py"

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0xBF7FFFFF, 0xBF800001, 0x3F000000, 0x40000000,
]


def float_bits(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def around(bits, reach):
    """The word and its neighbours of the same sign, up to reach steps away."""
    sign = bits & 0x80000000
    magnitude = bits & 0x7FFFFFFF
    words = []
    for step in range(-reach, reach + 1):
        value = magnitude + step
        if 0 <= value <= 0x7F7FFFFF:
            words.append(sign | value)
    return words


def nearest_word(x):
    return b32.nearest(Fraction(x))


def unorm_channels(max_code, reach):
    words = []
    for k in range(max_code):
        words += around(nearest_word(Fraction(2 * k + 1, 2 * max_code)), reach)
    for k in range(0, max_code + 1, max(1, max_code // 16)):
        words.append(nearest_word(Fraction(k, max_code)))
    return words


def snorm_channels():
    words = []
    for k in range(-127, 127):
        words += around(nearest_word(Fraction(2 * k + 1, 254)), 2)
    words += [float_bits(-1.5), float_bits(-1.0), float_bits(1.5), float_bits(-0.0)]
    return words


def srgb_channels():
    words = []
    for threshold in convert.SRGB_THRESHOLDS:
        words += [threshold - 1, threshold]
    words += around(nearest_word(convert.SRGB_LINEAR_LIMIT), 3)
    return words


def grid_ties(fraction_bits, min_exponent, max_exponent):
    """Words halfway between neighbours of a small float grid, and the words beside them."""
    words = []
    for exponent in range(min_exponent - 1, max_exponent + 1):
        step = Fraction(2) ** (max(exponent, min_exponent) - fraction_bits)
        base = Fraction(2) ** exponent if exponent >= min_exponent else Fraction(0)
        for units in (0, 1, 2, (1 << fraction_bits) - 1):
            tie = base + step * units + step / 2
            words += around(nearest_word(tie), 1)
            # Just above the tie by every power of two, so that each lost bit alone decides the rounding
            for distance in range(2, 14):
                words.append(nearest_word(tie + step / 2 ** distance))
    return words


def binade_sweep(low_exponent, high_exponent, rng):
    """Words across each binade in steps of 1/64, with random low fraction bits."""
    words = []
    for exponent in range(low_exponent, high_exponent):
        for top in range(64):
            words.append(((exponent + 127) << 23) | (top << 17) | rng.getrandbits(17))
    return words


def small_float_channels():
    words = grid_ties(6, -14, 15) + grid_ties(5, -14, 15)
    for largest in (65024, 64512, 65280, 64768, 65536, 65535):
        words += around(nearest_word(largest), 2)
    return words + [w | 0x80000000 for w in words[::7]]


def half_channels():
    words = grid_ties(10, -14, 15)
    for edge in (65504, 65519, 65520, 65536, 2.0 ** -24, 2.0 ** -25, 2.0 ** -14):
        words += around(nearest_word(Fraction(edge)), 2)
    return words + [w | 0x80000000 for w in words[::3]]


def texels(rng, channels):
    """Texels in which every channel word takes every position, R, G, B and A."""
    words = list(channels) + SPECIALS
    rng.shuffle(words)
    rows = []
    for start in range(len(words)):
        texel = 0
        for c in range(4):
            texel |= words[(start + c * 97) % len(words)] << (32 * c)
        rows.append(texel)
    return rows


def random_texels(rng, count):
    return [rng.getrandbits(128) for _ in range(count)]


def vectors():
    rng = random.Random(7)
    table = [
        (convert.R32, texels(rng, SPECIALS) + random_texels(rng, 200)),
        (convert.RGBA32, texels(rng, SPECIALS) + random_texels(rng, 200)),
        (convert.RGBA16_FLOAT, texels(rng, half_channels())),
        (convert.RGBA8_UNORM, texels(rng, unorm_channels(255, 2))),
        (convert.RGBA8_SNORM, texels(rng, snorm_channels())),
        (convert.RGBA8_SRGB, texels(rng, srgb_channels() + unorm_channels(255, 1)[::5] + binade_sweep(-14, 0, rng))),
        (convert.RGB10A2_UNORM, texels(rng, unorm_channels(1023, 1) + unorm_channels(3, 2))),
        (convert.R11G11B10_FLOAT, texels(rng, small_float_channels())),
    ]
    for fmt, rows in table:
        for texel in rows:
            yield fmt, texel, convert.pack(fmt, texel)


def main():
    path = os.path.join(HERE, "texels.hex")
    count = 0
    with open(path, "w") as out:
        out.write("// Generated by %s from the reference model; do not edit\n" % COMMAND)
        out.write("// format, texel, packed texel\n")
        for fmt, texel, packed in vectors():
            out.write("%01x%032x%032x\n" % (fmt, texel, packed))
            count += 1
    print("wrote %d texels to %s" % (count, os.path.relpath(path)))


if __name__ == "__main__":
    main()
