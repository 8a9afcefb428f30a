#!/usr/bin/env python3
# sRGB encoder tables of the pack

"""The sRGB code of a binary32 x in (0, 1) is the number of thresholds T_k (k = 1 to 255) with T_k <= x, where
T_k is the smallest binary32 whose exact code is at least k. Each binade from 2^-13 to 2^-1 is cut into buckets
on its top fraction bits, fine enough that no bucket holds more than one threshold. The index table gives, for
each bucket, the number of thresholds below it and whether one lies inside it. The threshold table gives the
fraction bits of T_k below the bucket bits, so one comparison finishes the code.
"""

import argparse
import random
import struct
import sys
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

LINEAR_LIMIT = Fraction("0.0031308")
SLOPE = Fraction("12.92")
SCALE = Fraction("1.055")
OFFSET = Fraction("0.055")

FIRST_BINADE = -13
LAST_BINADE = -1
TOP_BITS = 7
ONE = 0x3F800000


def value(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(fraction, 1 << 149)
    return Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def at_least(bits, k):
    """True when 255 * s(x) >= k - 1/2 exactly, for a positive binary32 x below 1."""
    x = value(bits)
    target = Fraction(2 * k - 1, 510)
    if x <= LINEAR_LIMIT:
        return SLOPE * x >= target
    root = (target + OFFSET) / SCALE
    return x ** 5 >= root ** 12


def exactly_half(bits, k):
    x = value(bits)
    target = Fraction(2 * k - 1, 510)
    if x <= LINEAR_LIMIT:
        return SLOPE * x == target
    root = (target + OFFSET) / SCALE
    return x ** 5 == root ** 12


def float_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def find_thresholds():
    thresholds = []
    for k in range(1, 256):
        target = (k - 0.5) / 255
        if target / 12.92 <= 0.0031308:
            guess = target / 12.92
        else:
            guess = ((target + 0.055) / 1.055) ** 2.4
        bits = float_bits(guess)
        while at_least(bits, k):
            bits -= 1
        while not at_least(bits, k):
            bits += 1
        thresholds.append(bits)
    return thresholds


def direct_code(bits):
    """Code of a positive binary32 below 1 from a 60-digit evaluation of the transfer function."""
    x = Decimal(value(bits).numerator) / Decimal(value(bits).denominator)
    if x <= Decimal("0.0031308"):
        scaled = 255 * Decimal("12.92") * x
    else:
        scaled = 255 * (Decimal("1.055") * (x.ln() / Decimal("2.4")).exp() - Decimal("0.055"))
    code = int((scaled + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
    distance = min(abs(scaled - code + Decimal("0.5")), abs(scaled - code - Decimal("0.5")))
    return min(max(code, 0), 255), distance


def bucket_bits(thresholds):
    """Fewest top fraction bits per binade that leave at most one threshold in each bucket."""
    widths = {}
    for binade in range(FIRST_BINADE, LAST_BINADE + 1):
        inside = [t for t in thresholds if (t >> 23) - 127 == binade]
        for width in range(TOP_BITS + 1):
            buckets = [(t & 0x7FFFFF) >> (23 - width) for t in inside]
            if len(buckets) == len(set(buckets)):
                widths[binade] = width
                break
        else:
            raise SystemExit("binade 2^%d needs more than %d bucket bits" % (binade, TOP_BITS))
    return widths


def bucket_table(thresholds, widths):
    """Base code and threshold flag of every bucket, keyed by binade and bucket number."""
    table = {}
    for binade, width in widths.items():
        exponent = binade + 127
        for bucket in range(1 << width):
            start = (exponent << 23) | (bucket << (23 - width))
            end = start + (1 << (23 - width))
            base = sum(1 for t in thresholds if t < start)
            inside = sum(1 for t in thresholds if start <= t < end)
            if inside > 1:
                raise SystemExit("bucket %d of binade 2^%d holds %d thresholds" % (bucket, binade, inside))
            table[binade, bucket] = (base, inside)
    return table


def low_mask(width):
    return (1 << (23 - width)) - 1


def table_code(bits, thresholds, widths, table):
    """Code as the RTL forms it from the two tables, for a positive binary32 below 1."""
    exponent = bits >> 23
    binade = exponent - 127
    if binade < FIRST_BINADE:
        return 0
    width = widths[binade]
    fraction = bits & 0x7FFFFF
    base, inside = table[binade, fraction >> (23 - width)]
    if not inside:
        return base
    threshold = thresholds[base]
    threshold_low = threshold & low_mask(widths[(threshold >> 23) - 127])
    return base + int((fraction & low_mask(width)) >= threshold_low)


def check_thresholds(thresholds):
    print("check: thresholds in exact arithmetic")
    for k, bits in enumerate(thresholds, start=1):
        if not at_least(bits, k) or at_least(bits - 1, k):
            raise SystemExit("T_%d = %08x is not the first word of code %d" % (k, bits, k))
        if exactly_half(bits, k) or exactly_half(bits - 1, k):
            raise SystemExit("a word lies exactly halfway below code %d" % k)
    if any(b <= a for a, b in zip(thresholds, thresholds[1:])):
        raise SystemExit("thresholds are not increasing")
    if thresholds[0] >> 23 != FIRST_BINADE + 127:
        raise SystemExit("T_1 is not in the binade 2^%d" % FIRST_BINADE)

    # The transfer function steps down by about 3e-8 at the segment limit, so the code is monotonic only if
    # no code boundary falls inside that step.
    getcontext().prec = 60
    limit = Decimal("0.0031308")
    linear_end = 255 * Decimal("12.92") * limit
    power_start = 255 * (Decimal("1.055") * (limit.ln() / Decimal("2.4")).exp() - Decimal("0.055"))
    if int(power_start + Decimal("0.5")) != int(linear_end + Decimal("0.5")):
        raise SystemExit("a code boundary falls in the step at the segment limit")


def check_codes(thresholds, widths, table, samples):
    getcontext().prec = 60
    words = set()
    for bits in thresholds:
        words.update(range(bits - 3, bits + 4))
    for binade, width in widths.items():
        exponent = binade + 127
        for bucket in range(1 << width):
            start = (exponent << 23) | (bucket << (23 - width))
            words.update((start - 1, start, start + 1))
    generator = random.Random(7)
    while len(words) < samples:
        words.add(generator.randrange(0x38000000, ONE))
    words = sorted(w for w in words if 0 < w < ONE)
    print("check: %d words against a 60-digit evaluation" % len(words))
    closest = Decimal(1)
    for count, bits in enumerate(words, start=1):
        expected, distance = direct_code(bits)
        closest = min(closest, distance)
        by_count = sum(1 for t in thresholds if t <= bits)
        by_table = table_code(bits, thresholds, widths, table)
        if not expected == by_count == by_table:
            raise SystemExit("word %08x: direct %d, thresholds %d, tables %d" % (bits, expected, by_count, by_table))
        if count % 50000 == 0:
            print("check: %d words done" % count)
    if closest < Decimal("1e-40"):
        raise SystemExit("a word lies within 1e-40 of a code boundary")
    print("check: closest word to a code boundary is %.3e codes away" % closest)


def mux_tree(select, leaves):
    """Nested selection of constant leaves, most significant select bit outermost."""
    if len(leaves) == 1:
        return leaves[0]
    half = len(leaves) // 2
    low = mux_tree(select[1:], leaves[:half])
    high = mux_tree(select[1:], leaves[half:])
    if low == high:
        return low
    return "(%s ? %s : %s)" % (select[0], high, low)


def table_lines(name, width, select, leaves):
    """Declaration and assignments of a constant table, in rows of 16 leaves.

    The tables are written as multiplexer trees rather than case statements, because synthesis turns a case
    statement of constants into a ROM and then moves the register at its address to its data outputs.
    """
    if len(leaves) <= 16:
        return ["  logic [%d:0] %s;" % (width - 1, name), "",
                "  assign %s = %s;" % (name, mux_tree(select, leaves))]
    rows = len(leaves) // 16
    lines = ["  logic [%d:0] %s_row [%d];" % (width - 1, name, rows),
             "  logic [%d:0] %s;" % (width - 1, name), ""]
    for row in range(rows):
        lines.append("  assign %s_row[%d] = %s;" % (name, row, mux_tree(select[-4:], leaves[16 * row:16 * row + 16])))
    row_names = ["%s_row[%d]" % (name, row) for row in range(rows)]
    lines.append("  assign %s = %s;" % (name, mux_tree(select[:-4], row_names)))
    return lines


def write_index(path, widths, table):
    lines = [
        "// sRGB bucket index, generated by scripts/gen_srgb_tables.py",
        "",
        "module sau_pack_srgb_index (",
        "  input  logic [3:0]  exponent,",
        "  input  logic [22:0] fraction,",
        "  output logic [7:0]  base_code,",
        "  output logic        has_threshold,",
        "  output logic [22:0] fraction_low",
        ");",
    ]
    for binade, width in sorted(widths.items()):
        select = ["fraction[%d]" % bit for bit in range(22, 22 - width, -1)]
        leaves = ["{8'd%d, 1'b%d}" % table[binade, bucket] for bucket in range(1 << width)]
        lines += ["", "  // Bucket of the binade 2^%d" % binade]
        lines += table_lines("entry_%d" % -binade, 9, select, leaves)
    lines += [
        "",
        "  // Select the binade",
        "  always_comb begin",
        "    {base_code, has_threshold} = {8'd0, 1'b0};",
        "    fraction_low = 23'd0;",
        "    case (exponent)",
    ]
    for binade, width in sorted(widths.items()):
        lines += [
            "      4'd%d: begin" % ((binade + 127) & 0xF),
            "        {base_code, has_threshold} = entry_%d;" % -binade,
            "        fraction_low = fraction & 23'h%06x;" % low_mask(width),
            "      end",
        ]
    lines += [
        "      default: begin",
        "        {base_code, has_threshold} = {8'd0, 1'b0};",
        "        fraction_low = 23'd0;",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_thresholds(path, thresholds, widths):
    lines = [
        "// sRGB threshold fractions, generated by scripts/gen_srgb_tables.py",
        "",
        "module sau_pack_srgb_threshold (",
        "  input  logic [7:0]  base_code,",
        "  output logic [22:0] threshold_low",
        ");",
        "",
        "  // Fraction of the next threshold below its bucket bits",
    ]
    leaves = []
    for bits in thresholds:
        width = widths[(bits >> 23) - 127]
        leaves.append("23'h%06x" % (bits & low_mask(width)))
    # Code 255 has no next threshold and is never compared, so it repeats the entry below it.
    leaves.append(leaves[-1])
    select = ["base_code[%d]" % bit for bit in range(7, -1, -1)]
    lines += table_lines("next_low", 23, select, leaves)
    lines += ["", "  assign threshold_low = next_low;", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate and check the sRGB tables of the pack")
    parser.add_argument("--rtl", default=str(Path(__file__).resolve().parent.parent / "rtl"))
    parser.add_argument("--samples", type=int, default=200000)
    parser.add_argument("--perturb", type=int, default=0, metavar="K",
                        help="move T_K up by one unit in the last place, to see the checks fail")
    args = parser.parse_args()

    print("gen_srgb_tables: finding the 255 thresholds")
    thresholds = find_thresholds()
    if args.perturb:
        thresholds[args.perturb - 1] += 1
        print("gen_srgb_tables: T_%d moved up by one unit in the last place" % args.perturb)
    widths = bucket_bits(thresholds)
    table = bucket_table(thresholds, widths)
    print("gen_srgb_tables: bucket bits per binade %s, %d buckets"
          % (" ".join("2^%d:%d" % item for item in sorted(widths.items())), len(table)))

    check_thresholds(thresholds)
    check_codes(thresholds, widths, table, args.samples)
    if args.perturb:
        raise SystemExit("the checks passed a wrong table")

    rtl = Path(args.rtl)
    write_index(rtl / "sau_pack_srgb_index.sv", widths, table)
    write_thresholds(rtl / "sau_pack_srgb_threshold.sv", thresholds, widths)
    print("gen_srgb_tables: wrote %s and %s" % (rtl / "sau_pack_srgb_index.sv", rtl / "sau_pack_srgb_threshold.sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
