# Reference model self-tests

import random
import unittest
from decimal import Decimal, getcontext
from fractions import Fraction

from model import atomics as ops
from model import binary32 as b32
from model import convert
from model.unit import Descriptor, Memory, Request, Unit, bank_of, initial_word, line_sum

ONE = 0x3F800000
HALF = 0x3F000000
TWO = 0x40000000
NAN = 0x7FC00000
NEGATIVE_NAN = 0xFFC00000
SIGNALING_NAN = 0x7FA00000
INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
NEGATIVE_ZERO = 0x80000000


def srgb_by_decimal(bits):
    """Independent sRGB code from 60-digit decimal arithmetic."""
    getcontext().prec = 60
    x = Decimal(b32.value(bits).numerator) / Decimal(b32.value(bits).denominator)
    if x <= Decimal("0.0031308"):
        s = Decimal("12.92") * x
    else:
        s = Decimal("1.055") * x ** (Decimal(5) / Decimal(12)) - Decimal("0.055")
    scaled = 255 * s
    code = int(scaled.to_integral_value(rounding="ROUND_HALF_EVEN"))
    assert abs(scaled - code) != Decimal("0.5")
    return code


class Normalized(unittest.TestCase):
    def test_unorm8(self):
        self.assertEqual(convert.unorm(HALF, 255), 128)
        self.assertEqual(convert.unorm(ONE, 255), 255)
        self.assertEqual(convert.unorm(TWO, 255), 255)
        self.assertEqual(convert.unorm(0xBF800000, 255), 0)
        self.assertEqual(convert.unorm(NAN, 255), 0)
        self.assertEqual(convert.unorm(INF, 255), 255)
        self.assertEqual(convert.unorm(NEGATIVE_INF, 255), 0)
        self.assertEqual(convert.unorm(0x3B808081, 255), 1)
        self.assertEqual(convert.unorm(0x00000001, 255), 0)

    def test_snorm8(self):
        self.assertEqual(convert.snorm8(ONE), 0x7F)
        self.assertEqual(convert.snorm8(0xBF800000), 0x81)
        self.assertEqual(convert.snorm8(0xC0000000), 0x81)
        self.assertEqual(convert.snorm8(HALF), 64)
        self.assertEqual(convert.snorm8(0xBF000000), 0xC0)
        self.assertEqual(convert.snorm8(NAN), 0)
        self.assertEqual(convert.snorm8(NEGATIVE_ZERO), 0)

    def test_rgb10a2(self):
        texel = ONE | (HALF << 32) | (0 << 64) | (ONE << 96)
        self.assertEqual(convert.pack(convert.RGB10A2_UNORM, texel), 1023 | (512 << 10) | (3 << 30))
        texel = HALF << 96
        self.assertEqual(convert.pack(convert.RGB10A2_UNORM, texel), 2 << 30)

    def test_srgb_known_codes(self):
        self.assertEqual(convert.srgb8(HALF), 188)
        self.assertEqual(convert.srgb8(0x3E5D0A89), 128)
        self.assertEqual(convert.srgb8(0x3D51FFF8), 64)
        self.assertEqual(convert.srgb8(0x3F06F104), 192)
        self.assertEqual(convert.srgb8(0x3B4D2E1C), 10)
        self.assertEqual(convert.srgb8(0x3A83126F), 3)
        self.assertEqual(convert.srgb8(ONE), 255)
        self.assertEqual(convert.srgb8(NEGATIVE_ZERO), 0)
        self.assertEqual(convert.srgb8(NAN), 0)
        self.assertEqual(convert.srgb8(INF), 255)

    def test_srgb_thresholds_against_decimal(self):
        for k, bits in enumerate(convert.SRGB_THRESHOLDS):
            self.assertEqual(srgb_by_decimal(bits), k + 1)
            self.assertEqual(srgb_by_decimal(bits - 1), k)
            self.assertEqual(convert.srgb8(bits), k + 1)
            self.assertEqual(convert.srgb8(bits - 1), k)

    def test_srgb_random_against_decimal(self):
        generator = random.Random(5)
        for _ in range(300):
            bits = generator.randrange(1, ONE)
            self.assertEqual(convert.srgb8(bits), srgb_by_decimal(bits))


class SmallFloats(unittest.TestCase):
    def test_half(self):
        self.assertEqual(convert.half(ONE), 0x3C00)
        self.assertEqual(convert.half(0xC0000000), 0xC000)
        self.assertEqual(convert.half(0x477FE000), 0x7BFF)
        self.assertEqual(convert.half(0x477FF000), 0x7C00)
        self.assertEqual(convert.half(0x477FEFFF), 0x7BFF)
        self.assertEqual(convert.half(0x33800000), 0x0001)
        self.assertEqual(convert.half(0x33000000), 0x0000)
        self.assertEqual(convert.half(0x33C00000), 0x0002)
        self.assertEqual(convert.half(NEGATIVE_ZERO), 0x8000)
        self.assertEqual(convert.half(0x8D000000), 0x8000)
        self.assertEqual(convert.half(NAN), 0x7E00)
        self.assertEqual(convert.half(NEGATIVE_NAN), 0x7E00)
        self.assertEqual(convert.half(NEGATIVE_INF), 0xFC00)
        self.assertEqual(convert.half(0x3DCCCCCD), 0x2E66)
        self.assertEqual(convert.half(0x80000001), 0x8000)

    def test_r11g11b10(self):
        self.assertEqual(convert.small_float(ONE, 6), 15 << 6)
        self.assertEqual(convert.small_float(ONE, 5), 15 << 5)
        self.assertEqual(convert.small_float(0x477E0000, 6), 0x7BF)
        self.assertEqual(convert.small_float(0x477F0000, 6), 0x7BF)
        self.assertEqual(convert.small_float(0x4E6E6B28, 6), 0x7BF)
        self.assertEqual(convert.small_float(0x477C0000, 5), 0x3DF)
        self.assertEqual(convert.small_float(INF, 6), 0x7C0)
        self.assertEqual(convert.small_float(NAN, 6), 0x7E0)
        self.assertEqual(convert.small_float(NAN, 5), 0x3F0)
        self.assertEqual(convert.small_float(NEGATIVE_INF, 6), 0)
        self.assertEqual(convert.small_float(0xBF800000, 5), 0)
        self.assertEqual(convert.small_float(0x35800000, 6), 0x001)
        self.assertEqual(convert.small_float(0x35000000, 6), 0x000)
        self.assertEqual(convert.small_float(0x00000001, 6), 0)


class FloatAtomics(unittest.TestCase):
    def test_fadd(self):
        self.assertEqual(ops.fadd(ONE, TWO), 0x40400000)
        self.assertEqual(ops.fadd(INF, NEGATIVE_INF), NAN)
        self.assertEqual(ops.fadd(INF, ONE), INF)
        self.assertEqual(ops.fadd(NEGATIVE_INF, NEGATIVE_INF), NEGATIVE_INF)
        self.assertEqual(ops.fadd(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(ops.fadd(0, NEGATIVE_ZERO), 0)
        self.assertEqual(ops.fadd(ONE, 0xBF800000), 0)
        self.assertEqual(ops.fadd(0x00000001, 0), 0)
        self.assertEqual(ops.fadd(0x80000001, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(ops.fadd(0x80000001, 0x00000001), 0)
        self.assertEqual(ops.fadd(ONE, 0x33800000), ONE)
        self.assertEqual(ops.fadd(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(ops.fadd(0x7F7FFFFF, 0x7F7FFFFF), INF)
        self.assertEqual(ops.fadd(0xFF7FFFFF, 0xFF7FFFFF), NEGATIVE_INF)
        self.assertEqual(ops.fadd(0x00800001, 0x80800000), 0)
        self.assertEqual(ops.fadd(0x80800001, 0x00800000), NEGATIVE_ZERO)
        self.assertEqual(ops.fadd(NAN, ONE), NAN)
        self.assertEqual(ops.fadd(ONE, SIGNALING_NAN), NAN)
        self.assertEqual(ops.fadd(NEGATIVE_NAN, NEGATIVE_INF), NAN)
        self.assertEqual(ops.fadd(0x00800000, 0x00800000), 0x01000000)

    def test_fmin_fmax(self):
        self.assertEqual(ops.execute(ops.FMIN, ONE, NAN, 0), ONE)
        self.assertEqual(ops.execute(ops.FMIN, SIGNALING_NAN, ONE, 0), ONE)
        self.assertEqual(ops.execute(ops.FMAX, NAN, NEGATIVE_NAN, 0), NAN)
        self.assertEqual(ops.execute(ops.FMIN, 0, NEGATIVE_ZERO, 0), NEGATIVE_ZERO)
        self.assertEqual(ops.execute(ops.FMAX, NEGATIVE_ZERO, 0, 0), 0)
        self.assertEqual(ops.execute(ops.FMIN, 0x00000001, 0, 0), 0)
        self.assertEqual(ops.execute(ops.FMAX, 0, 0x00000001, 0), 0x00000001)
        self.assertEqual(ops.execute(ops.FMIN, 0x80000001, NEGATIVE_ZERO, 0), 0x80000001)
        self.assertEqual(ops.execute(ops.FMIN, NEGATIVE_INF, 0x40A00000, 0), NEGATIVE_INF)
        self.assertEqual(ops.execute(ops.FMAX, 0xC0000000, 0xBF800000, 0), 0xBF800000)


class IntegerAtomics(unittest.TestCase):
    def test_each(self):
        self.assertEqual(ops.execute(ops.IADD, 0xFFFFFFFF, 2, 0), 1)
        self.assertEqual(ops.execute(ops.SMIN, 0x80000000, 1, 0), 0x80000000)
        self.assertEqual(ops.execute(ops.SMAX, 0x80000000, 1, 0), 1)
        self.assertEqual(ops.execute(ops.UMIN, 0x80000000, 1, 0), 1)
        self.assertEqual(ops.execute(ops.UMAX, 0x80000000, 1, 0), 0x80000000)
        self.assertEqual(ops.execute(ops.AND, 0xF0F0F0F0, 0xFF00FF00, 0), 0xF000F000)
        self.assertEqual(ops.execute(ops.OR, 0xF0F0F0F0, 0xFF00FF00, 0), 0xFFF0FFF0)
        self.assertEqual(ops.execute(ops.XOR, 0xF0F0F0F0, 0xFF00FF00, 0), 0x0FF00FF0)
        self.assertEqual(ops.execute(ops.XCHG, 5, 7, 0), 7)
        self.assertEqual(ops.execute(ops.CMPXCHG, 5, 7, 5), 7)
        self.assertEqual(ops.execute(ops.CMPXCHG, 5, 7, 6), 5)


class Addressing(unittest.TestCase):
    def test_bank_of_a_block(self):
        self.assertEqual([bank_of(a) for a in (0x00, 0x20, 0x40, 0x60)], [0, 1, 2, 3])
        self.assertEqual(bank_of(0x80), 3)
        for block in range(0, 1 << 20, 0x1380):
            banks = {bank_of(block * 128 + 32 * k) for k in range(4)}
            self.assertEqual(banks, {0, 1, 2, 3})

    def test_columns_spread(self):
        # Figures of the specification's Bank selection table, R32 columns at base 0
        table = {1280: ((30, 34), (28, 36), 265), 1920: ((30, 34), (25, 36), 263),
                 2560: ((30, 34), (29, 35), 261), 3840: ((31, 33), (26, 37), 265)}
        for width, (first, worst, loaded) in table.items():
            spreads = []
            heaviest = 0
            for x in range(0, width, 8):
                counts = [0] * 4
                for y in range(1024):
                    counts[bank_of(y * width * 4 + x * 4)] += 1
                    if y == 127:
                        spreads.append((min(counts), max(counts)))
                heaviest = max(heaviest, max(counts))
            self.assertEqual(spreads[0], first, width)
            self.assertEqual((min(s[0] for s in spreads), max(s[1] for s in spreads)), worst, width)
            self.assertEqual(heaviest, loaded, width)
        for shift in range(5, 17):
            counts = [0] * 4
            for y in range(128):
                counts[bank_of(y << shift)] += 1
            self.assertEqual(counts, [32] * 4, shift)

    def test_descriptor(self):
        raw = Descriptor.encode(convert.RGBA16_FLOAT, 0xABCDEF, 0x123, 640, 480)
        d = Descriptor(raw)
        self.assertEqual((d.format, d.base, d.pitch, d.width_m1, d.height_m1), (2, 0xABCDEF, 0x123, 639, 479))
        self.assertEqual(d.byte_address((3 << 16) | 5), (0xABCDEF * 256 + 3 * 0x123 * 32 + 5 * 8) & 0xFFFFFFFF)
        self.assertTrue(d.in_bounds((479 << 16) | 639))
        self.assertFalse(d.in_bounds((480 << 16) | 639))
        self.assertFalse(d.in_bounds((479 << 16) | 640))
        self.assertFalse(Descriptor(raw | 8).in_bounds(0))

    def test_wrap(self):
        d = Descriptor(Descriptor.encode(convert.RGBA32, 0xFFFFFF, 0xFFF, 4096, 4096))
        self.assertEqual(d.byte_address((4095 << 16) | 4095),
                         (0xFFFFFF * 256 + 4095 * 0xFFF * 32 + 4095 * 16) % (1 << 32))


class UnitOrdering(unittest.TestCase):
    def setUp(self):
        self.unit = Unit()
        config = Request(ops.CONFIG, 0, 1, 0, None, [Descriptor.encode(convert.R32, 0x100, 64, 512, 512)] + [0] * 7)
        self.unit.process(config)

    def test_lanes_in_order(self):
        address = 0x10000 + 2 * 64 * 32 + 4 * 3
        old = initial_word(address)
        lanes = [(2 << 16) | 3] * 8
        response = self.unit.process(Request(ops.IADD, 0b10100101, 1, 9, lanes, [1, 0, 10, 0, 0, 100, 0, 1000]))
        self.assertEqual(response.mask, 0b10100101)
        self.assertEqual(response.data, [old, 0, old + 1, 0, 0, old + 11, 0, old + 111])
        self.assertEqual(self.unit.memory.read_word(address), (old + 1111) & 0xFFFFFFFF)

    def test_store_then_atomic(self):
        self.unit.process(Request(ops.STORE, 0b11, 1, 0, [5, 5], [0x1234, 0x5678]))
        response = self.unit.process(Request(ops.IADD, 1, 1, 0, [5], [1]))
        self.assertEqual(response.data[0], 0x5678)

    def test_out_of_bounds_and_format(self):
        response = self.unit.process(Request(ops.IADD, 0b11, 1, 0, [512, 512 << 16], [1, 1]))
        self.assertEqual((response.mask, response.data), (0, [0] * 8))

    def test_digest(self):
        memory = Memory()
        self.assertEqual(memory.digest(), 0)
        memory.write_word(0x40, 1)
        line = bytes(memory.line(2))
        base = memory.digest()
        self.assertEqual(base, (line_sum(2, line) - line_sum(2, bytes(Memory().line(2)))) & 0xFFFFFFFF)
        self.assertNotEqual(base, 0)


class Rounding(unittest.TestCase):
    def test_nearest(self):
        self.assertEqual(b32.nearest(Fraction(1, 3)), 0x3EAAAAAB)
        self.assertEqual(b32.nearest(Fraction(-1, 10)), 0xBDCCCCCD)
        self.assertEqual(b32.round_half_even(Fraction(5, 2)), 2)
        self.assertEqual(b32.round_half_even(Fraction(7, 2)), 4)


if __name__ == "__main__":
    unittest.main()
