# Atomic operations on 32-bit words

from fractions import Fraction

from model import binary32 as b32

STORE = 0
CONFIG = 1
FLUSH = 2
IADD = 3
SMIN = 4
SMAX = 5
UMIN = 6
UMAX = 7
AND = 8
OR = 9
XOR = 10
XCHG = 11
CMPXCHG = 12
FADD = 13
FMIN = 14
FMAX = 15

OP_NAMES = {
    STORE: "STORE", CONFIG: "CONFIG", FLUSH: "FLUSH", IADD: "IADD", SMIN: "SMIN", SMAX: "SMAX",
    UMIN: "UMIN", UMAX: "UMAX", AND: "AND", OR: "OR", XOR: "XOR", XCHG: "XCHG", CMPXCHG: "CMPXCHG",
    FADD: "FADD", FMIN: "FMIN", FMAX: "FMAX",
}

ATOMICS = tuple(range(IADD, FMAX + 1))
INTEGER_ATOMICS = tuple(range(IADD, CMPXCHG + 1))
FLOAT_ATOMICS = (FADD, FMIN, FMAX)

MASK32 = 0xFFFFFFFF


def signed(word):
    return word - (1 << 32) if word & 0x80000000 else word


def flush_denormal(bits):
    return bits & 0x80000000 if b32.is_denormal(bits) else bits


def fadd(old, operand):
    if b32.is_nan(old) or b32.is_nan(operand):
        return b32.QUIET_NAN
    a = flush_denormal(old)
    b = flush_denormal(operand)
    if b32.is_inf(a) or b32.is_inf(b):
        if b32.is_inf(a) and b32.is_inf(b) and a != b:
            return b32.QUIET_NAN
        return a if b32.is_inf(a) else b
    exact = b32.value(a) + b32.value(b)
    if exact == 0:
        return 0x80000000 if a == 0x80000000 and b == 0x80000000 else 0
    sign = 0x80000000 if exact < 0 else 0
    magnitude = b32.round_to_grid(abs(exact), 23, -126)
    if magnitude >= Fraction(2) ** 128:
        return sign | 0x7F800000
    if magnitude < Fraction(2) ** -126:
        return sign
    return sign | b32.from_value(magnitude)


def fmin_fmax(old, operand, take_larger):
    if b32.is_nan(old) and b32.is_nan(operand):
        return b32.QUIET_NAN
    if b32.is_nan(old):
        return operand
    if b32.is_nan(operand):
        return old
    larger = b32.ordered_key(operand) > b32.ordered_key(old)
    if take_larger:
        return operand if larger else old
    return old if larger else operand


def execute(op, old, operand, compare):
    """New value of a word for one atomic lane."""
    if op == IADD:
        return (old + operand) & MASK32
    if op == SMIN:
        return old if signed(old) <= signed(operand) else operand
    if op == SMAX:
        return old if signed(old) >= signed(operand) else operand
    if op == UMIN:
        return min(old, operand)
    if op == UMAX:
        return max(old, operand)
    if op == AND:
        return old & operand
    if op == OR:
        return old | operand
    if op == XOR:
        return old ^ operand
    if op == XCHG:
        return operand
    if op == CMPXCHG:
        return operand if old == compare else old
    if op == FADD:
        return fadd(old, operand)
    if op == FMIN:
        return fmin_fmax(old, operand, False)
    if op == FMAX:
        return fmin_fmax(old, operand, True)
    raise ValueError("not an atomic: %d" % op)
