#!/usr/bin/env python3
import copy
import hashlib
import struct

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

# SHA-256 round constants and initial value
ROUND_K = [
    0x428A2F98, 0x71374491, 0xB5C0FBCF, 0xE9B5DBA5, 0x3956C25B, 0x59F111F1, 0x923F82A4, 0xAB1C5ED5,
    0xD807AA98, 0x12835B01, 0x243185BE, 0x550C7DC3, 0x72BE5D74, 0x80DEB1FE, 0x9BDC06A7, 0xC19BF174,
    0xE49B69C1, 0xEFBE4786, 0x0FC19DC6, 0x240CA1CC, 0x2DE92C6F, 0x4A7484AA, 0x5CB0A9DC, 0x76F988DA,
    0x983E5152, 0xA831C66D, 0xB00327C8, 0xBF597FC7, 0xC6E00BF3, 0xD5A79147, 0x06CA6351, 0x14292967,
    0x27B70A85, 0x2E1B2138, 0x4D2C6DFC, 0x53380D13, 0x650A7354, 0x766A0ABB, 0x81C2C92E, 0x92722C85,
    0xA2BFE8A1, 0xA81A664B, 0xC24B8B70, 0xC76C51A3, 0xD192E819, 0xD6990624, 0xF40E3585, 0x106AA070,
    0x19A4C116, 0x1E376C08, 0x2748774C, 0x34B0BCB5, 0x391C0CB3, 0x4ED8AA4A, 0x5B9CCA4F, 0x682E6FF3,
    0x748F82EE, 0x78A5636F, 0x84C87814, 0x8CC70208, 0x90BEFFFA, 0xA4506CEB, 0xBEF9A3F7, 0xC67178F2,
]
SHA256_IV = [
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A, 0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
]

# OPCODES AND STATUS
READ, WRITE, TAG_READ, TAG_WRITE, WRITE_TAG = 0, 1, 2, 3, 4
OKAY, TAG_FAULT, INTEGRITY_FAULT, ERROR = 0, 1, 2, 3
TWO_BEAT_OPCODES = (WRITE, WRITE_TAG)

# REGISTER OFFSETS
REG_ID = 0x000
REG_CTRL = 0x004
REG_REGION = 0x040
REG_KEY = 0x100
REG_SYND_STATUS = 0x200
REG_SYND_ADDR_LO = 0x204
REG_SYND_ADDR_HI = 0x208
REG_SYND_INFO = 0x20C
REG_CACHE_CTRL = 0x300
REG_PWR_CTRL = 0x400
REG_PWR_TIMEOUT = 0x404
REG_PWR_STATUS = 0x408
ID_VALUE = 0x4B4D0000
PWR_TIMEOUT_RESET = 0x0400


def region_reg(n, field):
    return REG_REGION + 0x20 * n + 4 * field


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK32


def compress(chain, block):
    """SHA-256 compression of one 64-byte block; returns the chaining add."""
    w = list(struct.unpack(">16I", block))
    for t in range(16, 64):
        s0 = rotr(w[t - 15], 7) ^ rotr(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = rotr(w[t - 2], 17) ^ rotr(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK32)
    a, b, c, d, e, f, g, h = chain
    for t in range(64):
        s1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)
        ch = (e & f) ^ (~e & g)
        t1 = (h + s1 + ch + ROUND_K[t] + w[t]) & MASK32
        s0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)
        maj = (a & b) ^ (a & c) ^ (b & c)
        t2 = (s0 + maj) & MASK32
        h, g, f, e, d, c, b, a = g, f, e, (d + t1) & MASK32, c, b, a, (t1 + t2) & MASK32
    return [(x + y) & MASK32 for x, y in zip(chain, (a, b, c, d, e, f, g, h))]


def mac(key, address, line):
    """MAC(K, A, L) of a 64-byte line at byte address A; a 64-bit integer."""
    line_address = (address & MASK40) >> 6
    chain = list(key[:6])
    chain.append(key[6] ^ ((line_address >> 32) & 0x3))
    chain.append(key[7] ^ (line_address & MASK32))
    result = compress(chain, bytes(line))
    return (result[0] << 32) | result[1]


def self_check():
    """The MAC with the standard initial value and a zero address is a truncated SHA-256."""
    for length in (0, 3, 55):
        message = bytes((7 * i + length) & 0xFF for i in range(length))
        block = message + b"\x80" + bytes(55 - length) + struct.pack(">Q", 8 * length)
        expected = int.from_bytes(hashlib.sha256(message).digest()[:8], "big")
        got = mac(SHA256_IV, 0, block)
        if got != expected:
            raise AssertionError(f"MAC self-check failed for length {length}: {got:016x} != {expected:016x}")
    # the keyed example of the interface note
    key = [0x01010101 * (i + 1) for i in range(8)]
    got = mac(key, 0xC312345640, bytes(range(64)))
    if got != 0x2B91459692777B28:
        raise AssertionError(f"MAC self-check failed for the keyed example: {got:016x}")


class Region:
    def __init__(self):
        self.base = 0
        self.size_log2 = 0
        self.tag_en = False
        self.mac_en = False
        self.color_base = 0
        self.mac_base = 0

    def size(self):
        return 1 << max(12, min(self.size_log2, 40))

    def contains(self, address):
        if not (self.tag_en or self.mac_en):
            return False
        mask = MASK40 & ~(self.size() - 1)
        return (address & mask) == (self.base & mask)

    def offset(self, address):
        return address & (self.size() - 1)

    def color_line(self, address):
        return self.color_base | ((self.offset(address) >> 5) & ~63)

    def mac_line(self, address):
        return self.mac_base | ((self.offset(address) >> 3) & ~63)


class Syndrome:
    def __init__(self):
        self.valid = False
        self.kind = 0
        self.overflow = False
        self.address = 0
        self.info = 0

    def record(self, kind, address, pointer_tag, color, granule, opcode):
        if self.valid:
            self.overflow = True
            return
        self.valid = True
        self.kind = kind
        self.address = address & MASK40 & ~63
        self.info = (pointer_tag & 0xF) | ((color & 0xF) << 4) | ((granule & 3) << 8) | ((opcode & 7) << 10)


def strobe_granules(strobes):
    return [g for g in range(4) if (strobes >> (16 * g)) & 0xFFFF]


def merge_line(old, new, strobes):
    return bytes(new[i] if (strobes >> i) & 1 else old[i] for i in range(64))


def pack_line(data):
    return int.from_bytes(bytes(data), "little")


def unpack_line(value):
    return (value & ((1 << 512) - 1)).to_bytes(64, "little")


class Model:
    """One kabru_mte and its memory, advanced one request at a time in request order.

    Colors and MACs are kept in the memory image itself, so the image after a cache flush
    compares directly with the block's memory.
    """

    def __init__(self, num_lanes=6):
        self.num_lanes = num_lanes
        self.memory = {}
        self.reset_registers()
        self.reset_clk_domain()

    # RESETS
    def reset_registers(self):
        self.regions = [Region() for _ in range(4)]
        self.key = [0] * 8
        self.ctrl = 0
        self.mac_on = 0
        self.pwr_timeout = PWR_TIMEOUT_RESET

    def reset_clk_domain(self):
        self.syndrome = Syndrome()
        self.powered = False
        self.load_key()

    # The lanes hash with a working copy of the key. Acceptance stops after a KEY change until the open MAC
    # requests are done and the copy is loaded, so a request keeps the key of its acceptance, through KEY
    # writes and a configuration reset alike. The caller loads the copy at each acceptance.
    def load_key(self):
        self.working_key = list(self.key)

    def fork(self):
        return copy.deepcopy(self)

    def same_state(self, other):
        def strip(m):
            return {k: v for k, v in m.items() if any(v)}
        s, o = self.syndrome, other.syndrome
        return (strip(self.memory) == strip(other.memory) and self.powered == other.powered
                and (s.valid, s.kind, s.overflow, s.address, s.info) == (o.valid, o.kind, o.overflow, o.address, o.info))

    # MEMORY
    def line(self, address):
        return self.memory.get(address & MASK40 & ~63, bytes(64))

    def store(self, address, data):
        self.memory[address & MASK40 & ~63] = bytes(data)

    # REGISTERS
    def reg_stored(self, offset):
        """The stored value that a byte-strobed write merges into (write-only and command bits read 0)."""
        if REG_KEY <= offset < REG_KEY + 32:
            return self.key[(offset - REG_KEY) // 4]
        if offset in (REG_SYND_STATUS, REG_CACHE_CTRL, REG_PWR_STATUS):
            return 0
        try:
            return self.reg_read(offset)[0]
        except ValueError:
            return 0

    def reg_write(self, offset, value, strobes=0xF):
        offset &= 0xFFC
        if strobes != 0xF:
            mask = sum(0xFF << (8 * i) for i in range(4) if (strobes >> i) & 1)
            value = (self.reg_stored(offset) & ~mask) | (value & mask)
        value &= MASK32
        if offset == REG_CTRL:
            self.ctrl = value & 3
        elif REG_REGION <= offset < REG_REGION + 0x80:
            n, field = (offset - REG_REGION) // 0x20, ((offset - REG_REGION) % 0x20) // 4
            r = self.regions[n]
            if field == 0:
                r.base = (r.base & ~0xFFFFFFFF) | (value & 0xFFFFF000)
            elif field == 1:
                r.base = (r.base & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            elif field == 2:
                r.size_log2 = value & 0x3F
                r.tag_en = bool(value & 0x100)
                r.mac_en = bool(value & 0x200)
            elif field == 3:
                r.color_base = (r.color_base & ~0xFFFFFFFF) | (value & 0xFFFFFFC0)
            elif field == 4:
                r.color_base = (r.color_base & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            elif field == 5:
                r.mac_base = (r.mac_base & ~0xFFFFFFFF) | (value & 0xFFFFFFC0)
            elif field == 6:
                r.mac_base = (r.mac_base & 0xFFFFFFFF) | ((value & 0xFF) << 32)
        elif REG_KEY <= offset < REG_KEY + 32:
            self.key[(offset - REG_KEY) // 4] = value
        elif offset == REG_SYND_STATUS:
            if value & 1:
                self.syndrome = Syndrome()
        elif offset == REG_PWR_CTRL:
            self.mac_on = value & 1
        elif offset == REG_PWR_TIMEOUT:
            self.pwr_timeout = value & 0xFFFF

    def reg_read(self, offset):
        """Expected read data and the mask of bits that are defined."""
        offset &= 0xFFC
        if offset == REG_ID:
            return ID_VALUE | self.num_lanes, 0xFFFFFFF0
        if offset == REG_CTRL:
            return self.ctrl, MASK32
        if REG_REGION <= offset < REG_REGION + 0x80:
            n, field = (offset - REG_REGION) // 0x20, ((offset - REG_REGION) % 0x20) // 4
            r = self.regions[n]
            value = [r.base & 0xFFFFF000, (r.base >> 32) & 0xFF,
                     r.size_log2 | (0x100 if r.tag_en else 0) | (0x200 if r.mac_en else 0),
                     r.color_base & 0xFFFFFFC0, (r.color_base >> 32) & 0xFF,
                     r.mac_base & 0xFFFFFFC0, (r.mac_base >> 32) & 0xFF, 0][field]
            return value, MASK32
        if REG_KEY <= offset < REG_KEY + 32:
            return 0, MASK32
        s = self.syndrome
        if offset == REG_SYND_STATUS:
            return int(s.valid) | (s.kind << 1) | (int(s.overflow) << 3), MASK32
        if offset == REG_SYND_ADDR_LO:
            return s.address & 0xFFFFFFC0, MASK32
        if offset == REG_SYND_ADDR_HI:
            return (s.address >> 32) & 0xFF, MASK32
        if offset == REG_SYND_INFO:
            return s.info, MASK32
        if offset == REG_PWR_CTRL:
            return self.mac_on, MASK32
        if offset == REG_PWR_TIMEOUT:
            return self.pwr_timeout, MASK32
        if offset in (REG_CACHE_CTRL, REG_PWR_STATUS):
            raise ValueError("volatile register: poll it")
        return 0, MASK32

    # METADATA
    def region_of(self, address):
        for r in self.regions:
            if r.contains(address):
                return r
        return None

    def colors(self, region, address):
        line = self.line(region.color_line(address))
        first = (address >> 4) & 0x7C
        return [(line[(first + g) >> 1] >> (4 * ((first + g) & 1))) & 0xF for g in range(4)]

    def set_color(self, region, address, granule, color):
        cl = region.color_line(address)
        line = bytearray(self.line(cl))
        j = ((address >> 4) & 0x7C) + granule
        shift = 4 * (j & 1)
        line[j >> 1] = (line[j >> 1] & ~(0xF << shift) & 0xFF) | ((color & 0xF) << shift)
        self.store(cl, line)

    def stored_mac(self, region, address):
        line = self.line(region.mac_line(address))
        slot = (address >> 6) & 7
        return int.from_bytes(line[8 * slot:8 * slot + 8], "little")

    def set_mac(self, region, address, value):
        ml = region.mac_line(address)
        line = bytearray(self.line(ml))
        slot = (address >> 6) & 7
        line[8 * slot:8 * slot + 8] = value.to_bytes(8, "little")
        self.store(ml, line)

    def seal(self, region, address, key=None):
        """Store the MAC that matches the line now in memory."""
        key = self.working_key if key is None else key
        self.set_mac(region, address, mac(key, address, self.line(address)))

    # REQUESTS
    def request(self, opcode, address, pointer_tag, data=bytes(64), strobes=0):
        """Perform one request; returns (status, 64 bytes of response data)."""
        address &= MASK40
        zero = bytes(64)
        region = self.region_of(address)
        tag_en = region is not None and region.tag_en
        mac_en = region is not None and region.mac_en
        if opcode > WRITE_TAG:
            return ERROR, zero
        if opcode in (TAG_READ, TAG_WRITE, WRITE_TAG) and not tag_en:
            return ERROR, zero
        if opcode == TAG_READ:
            colors = self.colors(region, address)
            value = sum(c << (4 * g) for g, c in enumerate(colors))
            return OKAY, value.to_bytes(2, "little") + bytes(62)
        if opcode == TAG_WRITE:
            for g in range(4):
                if (strobes >> g) & 1:
                    self.set_color(region, address, g, data[g >> 1] >> (4 * (g & 1)))
            return OKAY, zero
        touched = [0, 1, 2, 3] if opcode == READ else strobe_granules(strobes)
        if opcode in (READ, WRITE) and tag_en:
            colors = self.colors(region, address)
            for g in touched:
                if colors[g] != pointer_tag:
                    self.syndrome.record(TAG_FAULT, address, pointer_tag, colors[g], g, opcode)
                    return TAG_FAULT, zero
        if mac_en and not self.powered:
            self.syndrome.record(INTEGRITY_FAULT, address, pointer_tag, 0, 0, opcode)
            return INTEGRITY_FAULT, zero
        if opcode == READ:
            line = self.line(address)
            if mac_en and mac(self.working_key, address, line) != self.stored_mac(region, address):
                self.syndrome.record(INTEGRITY_FAULT, address, pointer_tag, 0, 0, opcode)
                return INTEGRITY_FAULT, zero
            return OKAY, line
        self.store(address, merge_line(self.line(address), data, strobes))
        if mac_en:
            self.seal(region, address)
        if opcode == WRITE_TAG:
            for g in touched:
                self.set_color(region, address, g, pointer_tag)
        return OKAY, zero


if __name__ == "__main__":
    self_check()
    print("MAC matches SHA-256 for the standard initial value and a zero address")
