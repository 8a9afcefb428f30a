# Request-level model of the unit

from model import atomics as ops
from model import convert

MASK32 = 0xFFFFFFFF
BANK_MASK_0 = 0x03D9CA80
BANK_MASK_1 = 0x031AD980
LINE_BYTES = 32
INDICES = 128
BANKS = 4


def parity(x):
    return bin(x).count("1") & 1


def bank_of(address):
    low = ((address >> 5) & 1) ^ parity(address & BANK_MASK_0)
    high = ((address >> 6) & 1) ^ parity(address & BANK_MASK_1)
    return low | (high << 1)


def index_of(address):
    return (address >> 7) & (INDICES - 1)


def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def initial_word(address):
    """Contents of the L2 before the unit writes it, shared with the testbench."""
    w = (address * 0x9E3779B1) & MASK32
    w ^= w >> 16
    w = (w * 0x85EBCA6B) & MASK32
    w ^= w >> 13
    return w


def initial_line(line):
    return b"".join(initial_word(32 * line + 4 * k).to_bytes(4, "little") for k in range(8))


def line_sum(line, data):
    total = 0
    for k in range(8):
        word = int.from_bytes(data[4 * k:4 * k + 4], "little")
        total += mix32(word + mix32((line << 3) | k))
    return total & MASK32


class Descriptor:
    def __init__(self, raw):
        self.raw = raw & ((1 << 64) - 1)
        self.format = self.raw & 0xF
        self.base = (self.raw >> 4) & 0xFFFFFF
        self.pitch = (self.raw >> 28) & 0xFFF
        self.width_m1 = (self.raw >> 40) & 0xFFF
        self.height_m1 = (self.raw >> 52) & 0xFFF

    @staticmethod
    def encode(fmt, base, pitch, width, height):
        assert 0 <= base < (1 << 24) and 0 <= pitch < (1 << 12)
        assert 1 <= width <= 4096 and 1 <= height <= 4096
        raw = fmt | (base << 4) | (pitch << 28) | ((width - 1) << 40) | ((height - 1) << 52)
        return raw

    def in_bounds(self, lane_address):
        x = lane_address & 0xFFFF
        y = lane_address >> 16
        return x <= self.width_m1 and y <= self.height_m1 and not convert.is_reserved(self.format)

    def byte_address(self, lane_address):
        x = lane_address & 0xFFFF
        y = lane_address >> 16
        texel = convert.TEXEL_BYTES.get(self.format, 0)
        return (self.base * 256 + y * self.pitch * 32 + x * texel) & MASK32


class Memory:
    """Byte memory of the L2, sparse over lines."""

    def __init__(self):
        self.lines = {}

    def line(self, number):
        if number not in self.lines:
            self.lines[number] = bytearray(initial_line(number))
        return self.lines[number]

    def write(self, address, data):
        for k, byte in enumerate(data):
            a = (address + k) & MASK32
            self.line(a >> 5)[a & 31] = byte

    def read_word(self, address):
        line = self.line(address >> 5)
        return int.from_bytes(line[address & 31:(address & 31) + 4], "little")

    def write_word(self, address, word):
        line = self.line(address >> 5)
        line[address & 31:(address & 31) + 4] = word.to_bytes(4, "little")

    def changed_lines(self):
        for number in sorted(self.lines):
            data = bytes(self.lines[number])
            if data != initial_line(number):
                yield number, data

    def digest(self):
        total = 0
        for number, data in self.changed_lines():
            total += line_sum(number, data) - line_sum(number, initial_line(number))
        return total & MASK32


class CacheState:
    """Residency of lines in the direct-mapped banks, to tell hits from misses."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = {}

    def _slot(self, address):
        return bank_of(address), index_of(address)

    def line_write(self, address, byte_mask):
        slot = self._slot(address)
        line = address >> 5
        entry = self.entries.get(slot)
        if entry and entry[0] == line:
            self.entries[slot] = (line, entry[1], entry[2] | byte_mask)
        else:
            self.entries[slot] = (line, False, byte_mask)

    def atomic(self, address):
        """Record an atomic on a word and return True when it hits."""
        slot = self._slot(address)
        line = address >> 5
        word_mask = 0xF << (address & 28)
        entry = self.entries.get(slot)
        if entry and entry[0] == line and (entry[1] or entry[2] & word_mask == word_mask):
            self.entries[slot] = (line, entry[1], entry[2] | word_mask)
            return True
        dirty = entry[2] if entry and entry[0] == line else 0
        self.entries[slot] = (line, True, dirty | word_mask)
        return False

    def resident(self, address):
        entry = self.entries.get(self._slot(address))
        return bool(entry and entry[0] == address >> 5)


class Request:
    def __init__(self, op, mask=0, desc=0, tag=0, addresses=None, data=None):
        self.op = op
        self.mask = mask
        self.desc = desc
        self.tag = tag
        self.addresses = list(addresses or [0] * 8)
        self.data = list(data or [0] * 8)


class Response:
    def __init__(self, tag, mask, data, flush=False, digest=0):
        self.tag = tag
        self.mask = mask
        self.data = data
        self.flush = flush
        self.digest = digest


class Unit:
    def __init__(self):
        self.memory = Memory()
        self.cache = CacheState()
        self.descriptors = [None] * 64
        self.hits = []

    def reset(self):
        """The testbench's L2 returns to its initial contents at reset, and the descriptors become unknown."""
        self.memory = Memory()
        self.cache.clear()
        self.descriptors = [None] * 64

    def descriptor(self, index):
        raw = self.descriptors[index]
        if raw is None:
            raise ValueError("descriptor %d used before CONFIG" % index)
        return Descriptor(raw)

    def process(self, request):
        op = request.op
        if op == ops.CONFIG:
            self.descriptors[request.desc] = request.data[0] & ((1 << 64) - 1)
            return None
        if op == ops.FLUSH:
            self.cache.clear()
            return Response(request.tag, 0, [0] * 8, flush=True, digest=self.memory.digest())
        if op not in (ops.STORE,) + ops.ATOMICS:
            raise ValueError("undefined operation %d" % op)
        descriptor = self.descriptor(request.desc)
        if op == ops.STORE:
            self._store(request, descriptor)
            return None
        return self._atomic(request, descriptor)

    def _store(self, request, descriptor):
        for lane in range(8):
            if not request.mask >> lane & 1 or not descriptor.in_bounds(request.addresses[lane]):
                continue
            address = descriptor.byte_address(request.addresses[lane])
            packed = convert.pack_bytes(descriptor.format, request.data[lane])
            self.memory.write(address, packed)
            self.cache.line_write(address, ((1 << len(packed)) - 1) << (address & 31))

    def _atomic(self, request, descriptor):
        self.hits = []
        mask = 0
        data = [0] * 8
        for lane in range(8):
            if not request.mask >> lane & 1 or not descriptor.in_bounds(request.addresses[lane]):
                continue
            if descriptor.format != convert.R32:
                continue
            address = descriptor.byte_address(request.addresses[lane])
            operand = request.data[lane] & MASK32
            compare = (request.data[lane] >> 32) & MASK32
            old = self.memory.read_word(address)
            self.memory.write_word(address, ops.execute(request.op, old, operand, compare))
            self.hits.append(self.cache.atomic(address))
            data[lane] = old
            mask |= 1 << lane
        return Response(request.tag, mask, data)
