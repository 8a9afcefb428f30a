# Texel format conversions

from bisect import bisect_right
from fractions import Fraction

from model import binary32 as b32

R32 = 0
RGBA32 = 1
RGBA16_FLOAT = 2
RGBA8_UNORM = 3
RGBA8_SNORM = 4
RGBA8_SRGB = 5
RGB10A2_UNORM = 6
R11G11B10_FLOAT = 7

FORMAT_NAMES = {
    R32: "R32",
    RGBA32: "RGBA32",
    RGBA16_FLOAT: "RGBA16_FLOAT",
    RGBA8_UNORM: "RGBA8_UNORM",
    RGBA8_SNORM: "RGBA8_SNORM",
    RGBA8_SRGB: "RGBA8_SRGB",
    RGB10A2_UNORM: "RGB10A2_UNORM",
    R11G11B10_FLOAT: "R11G11B10_FLOAT",
}

TEXEL_BYTES = {
    R32: 4,
    RGBA32: 16,
    RGBA16_FLOAT: 8,
    RGBA8_UNORM: 4,
    RGBA8_SNORM: 4,
    RGBA8_SRGB: 4,
    RGB10A2_UNORM: 4,
    R11G11B10_FLOAT: 4,
}


def is_reserved(fmt):
    return fmt >= 8


def unorm(bits, max_code):
    if b32.is_nan(bits):
        return 0
    if b32.is_inf(bits):
        return 0 if b32.sign_of(bits) else max_code
    x = min(max(b32.value(bits), Fraction(0)), Fraction(1))
    return b32.round_half_even(max_code * x)


def snorm8(bits):
    if b32.is_nan(bits):
        return 0
    if b32.is_inf(bits):
        return 0x81 if b32.sign_of(bits) else 0x7F
    x = min(max(b32.value(bits), Fraction(-1)), Fraction(1))
    return b32.round_half_even(127 * x) & 0xFF


# sRGB thresholds
#
# The code boundary k + 1/2 lies at x = (k + 1/2) / (255 * 12.92) in the linear segment and at x = r^(12/5),
# with r = ((k + 1/2) / 255 + 0.055) / 1.055, in the power segment. Comparing x^5 with r^12 keeps every test in
# exact rational arithmetic, so no threshold is approximated.

SRGB_LINEAR_LIMIT = Fraction("0.0031308")
SRGB_SLOPE = Fraction("12.92")
SRGB_SCALE = Fraction("1.055")
SRGB_OFFSET = Fraction("0.055")


def srgb_exact_above(x, k):
    """True when 255 * s(x) > k + 1/2 for a Fraction 0 < x < 1."""
    target = Fraction(2 * k + 1, 2) / 255
    if x <= SRGB_LINEAR_LIMIT:
        return SRGB_SLOPE * x > target
    r = (target + SRGB_OFFSET) / SRGB_SCALE
    return x ** 5 > r ** 12


def srgb_exact_equal(x, k):
    target = Fraction(2 * k + 1, 2) / 255
    if x <= SRGB_LINEAR_LIMIT:
        return SRGB_SLOPE * x == target
    r = (target + SRGB_OFFSET) / SRGB_SCALE
    return x ** 5 == r ** 12


def _srgb_thresholds():
    thresholds = []
    for k in range(255):
        low = 0
        high = 0x3F800000
        while high - low > 1:
            middle = (low + high) // 2
            if srgb_exact_above(b32.value(middle), k):
                high = middle
            else:
                low = middle
        assert not srgb_exact_equal(b32.value(low), k)
        thresholds.append(high)
    return thresholds


SRGB_THRESHOLDS = _srgb_thresholds()


def srgb8(bits):
    """The first word above each code boundary is in SRGB_THRESHOLDS, so a bisection gives the code."""
    if b32.is_nan(bits) or b32.sign_of(bits) or bits == 0:
        return 0
    if bits >= 0x3F800000:
        return 255
    return bisect_right(SRGB_THRESHOLDS, bits)


def small_float(bits, fraction_bits):
    """Unsigned float with a 5-bit exponent of bias 15, as in R11G11B10_FLOAT."""
    if b32.is_nan(bits):
        return (31 << fraction_bits) | (1 << (fraction_bits - 1))
    if b32.sign_of(bits):
        return 0
    if b32.is_inf(bits):
        return 31 << fraction_bits
    largest = (2 - Fraction(1, 1 << fraction_bits)) * (1 << 15)
    magnitude = min(b32.round_to_grid(b32.value(bits), fraction_bits, -14), largest)
    field, fraction = b32.encode(magnitude, fraction_bits, 15)
    return (field << fraction_bits) | fraction


def half(bits):
    sign = b32.sign_of(bits) << 15
    if b32.is_nan(bits):
        return 0x7E00
    if b32.is_inf(bits):
        return sign | 0x7C00
    magnitude = b32.round_to_grid(abs(b32.value(bits)), 10, -14)
    if magnitude > 65504:
        return sign | 0x7C00
    field, fraction = b32.encode(magnitude, 10, 15)
    return sign | (field << 10) | fraction


def channels(texel):
    return [(texel >> (32 * c)) & 0xFFFFFFFF for c in range(4)]


def pack(fmt, texel):
    """Packed texel of a 128-bit RGBA32F input texel, as an integer of TEXEL_BYTES[fmt] bytes."""
    r, g, b, a = channels(texel)
    if fmt == R32:
        return r
    if fmt == RGBA32:
        return texel & ((1 << 128) - 1)
    if fmt == RGBA16_FLOAT:
        return half(r) | (half(g) << 16) | (half(b) << 32) | (half(a) << 48)
    if fmt == RGBA8_UNORM:
        return unorm(r, 255) | (unorm(g, 255) << 8) | (unorm(b, 255) << 16) | (unorm(a, 255) << 24)
    if fmt == RGBA8_SNORM:
        return snorm8(r) | (snorm8(g) << 8) | (snorm8(b) << 16) | (snorm8(a) << 24)
    if fmt == RGBA8_SRGB:
        return srgb8(r) | (srgb8(g) << 8) | (srgb8(b) << 16) | (unorm(a, 255) << 24)
    if fmt == RGB10A2_UNORM:
        return unorm(r, 1023) | (unorm(g, 1023) << 10) | (unorm(b, 1023) << 20) | (unorm(a, 3) << 30)
    if fmt == R11G11B10_FLOAT:
        return small_float(r, 6) | (small_float(g, 6) << 11) | (small_float(b, 5) << 22)
    raise ValueError("reserved format %d" % fmt)


def pack_bytes(fmt, texel):
    return pack(fmt, texel).to_bytes(TEXEL_BYTES[fmt], "little")
