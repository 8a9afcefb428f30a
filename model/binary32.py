# Binary32 values and exact rounding

from fractions import Fraction

QUIET_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_inf(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_denormal(bits):
    return exponent_of(bits) == 0 and fraction_of(bits) != 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def value(bits):
    """Exact value of a finite binary32 word as a Fraction."""
    exponent = exponent_of(bits)
    fraction = fraction_of(bits)
    if exponent == 0xFF:
        raise ValueError("not finite: %08x" % bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_of(bits) else magnitude


def round_half_even(x):
    """Nearest integer to a Fraction, ties to even."""
    floor = x.numerator // x.denominator
    rest = x - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2 == 1):
        return floor + 1
    return floor


def floor_log2(x):
    """Largest e with 2^e <= x, for a positive Fraction."""
    e = x.numerator.bit_length() - x.denominator.bit_length()
    if Fraction(2) ** e > x:
        e -= 1
    if Fraction(2) ** (e + 1) <= x:
        e += 1
    return e


def round_to_grid(x, fraction_bits, min_exponent):
    """Round a non-negative Fraction to a binary float with the given fraction width.

    Denormals below 2^min_exponent are kept and the exponent is unbounded above, so the caller decides what
    overflow means. Returns the rounded value as a Fraction.
    """
    if x == 0:
        return Fraction(0)
    exponent = max(floor_log2(x), min_exponent)
    step = Fraction(2) ** (exponent - fraction_bits)
    return round_half_even(x / step) * step


def encode(magnitude, fraction_bits, bias):
    """Exponent and fraction fields of an exactly representable non-negative value."""
    if magnitude == 0:
        return 0, 0
    min_exponent = 1 - bias
    exponent = floor_log2(magnitude)
    if exponent < min_exponent:
        units = magnitude / Fraction(2) ** (min_exponent - fraction_bits)
        assert units.denominator == 1
        return 0, int(units)
    units = magnitude / Fraction(2) ** (exponent - fraction_bits)
    assert units.denominator == 1
    return exponent + bias, int(units) - (1 << fraction_bits)


def from_value(x):
    """Binary32 word of an exactly representable normal value or zero."""
    if x == 0:
        return 0
    sign = 1 if x < 0 else 0
    field, fraction = encode(abs(x), 23, 127)
    assert 0 < field < 0xFF
    return (sign << 31) | (field << 23) | fraction


def nearest(x):
    """Binary32 word nearest to a Fraction under IEEE 754 rounding, denormals kept."""
    sign = 1 if x < 0 else 0
    magnitude = round_to_grid(abs(x), 23, -126)
    if magnitude >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    field, fraction = encode(magnitude, 23, 127)
    return (sign << 31) | (field << 23) | fraction


def ordered_key(bits):
    """Integer that orders non-NaN binary32 words by value, with -0 below +0."""
    if sign_of(bits):
        return -(bits & 0x7FFFFFFF) - 1
    return bits
