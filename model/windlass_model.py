#!/usr/bin/env python3
# ===========================================================================
# windlass_model.py : bit-exact event model of windlass-tc
# ===========================================================================

import sys

BINS = 4
LAYERS = 4
BIN_STUBS = 128
TABLE_ENTRIES = 256
WINDOW_READS = 512
COUNTER_MAX = 0xFFFF


# ---------------------------------------------------------------------------
# Bit helpers
# ---------------------------------------------------------------------------

def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def to_bits(value, width):
    return value & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

class Config:
    """Programmed values as the block holds them (field bits only)."""

    def __init__(self, dphi_max=0, radius_inner=0, radius_outer=0,
                 radius_proj=(0, 0, 0, 0), recip=None, corr=None, tables=None):
        self.dphi_max = dphi_max & 0x3FFF
        self.radius_inner = radius_inner & 0xFFF
        self.radius_outer = radius_outer & 0xFFF
        self.radius_proj = [value & 0xFFF for value in radius_proj]
        self.recip = [value & 0x1FFFF for value in (recip or [0] * 64)]
        self.corr = [[signed(value, 8) for value in row]
                     for row in (corr or [[0] * 32] * LAYERS)]
        self.tables = [list(row) for row in (tables or [[0] * TABLE_ENTRIES] * BINS)]

    @classmethod
    def from_write_data(cls, registers, tables):
        """Build from AHB write data: 199 register words, then 4 x 256 entries."""
        recip = registers[7:71]
        corr = [registers[71 + 32 * j:103 + 32 * j] for j in range(LAYERS)]
        return cls(registers[0], registers[1], registers[2], registers[3:7],
                   recip, corr, tables)

    def read_back(self):
        """Register values as a read returns them, in the write-data order."""
        words = [self.dphi_max, self.radius_inner, self.radius_outer]
        words += self.radius_proj
        words += self.recip
        for row in self.corr:
            words += [to_bits(value, 8) for value in row]
        return words


# ---------------------------------------------------------------------------
# Stub and table fields
# ---------------------------------------------------------------------------

class Stub:
    def __init__(self, word):
        self.word = word & 0xFFFFFFFF
        self.present = field(word, 31, 31)
        self.phi = field(word, 30, 17)
        self.z = signed(field(word, 16, 7), 10)
        self.roff = field(word, 5, 3)
        self.bend = signed(field(word, 2, 0), 3)

    @property
    def bin(self):
        return field(self.phi, 13, 12)


def stub_word(phi, z, roff, bend, present=1, reserved=0):
    return ((present & 1) << 31 | (phi & 0x3FFF) << 17 | to_bits(z, 10) << 7
            | (reserved & 1) << 6 | (roff & 7) << 3 | to_bits(bend, 3))


def table_address(stub):
    return field(stub.phi, 11, 10) << 6 | field(to_bits(stub.z, 10), 9, 7) << 3 | to_bits(stub.bend, 3)


class Entry:
    def __init__(self, word):
        self.mask = field(word, 63, 60)
        self.zlo = [signed(field(word, 15 * j + 5, 15 * j), 6) for j in range(BINS)]
        self.zhi = [signed(field(word, 15 * j + 11, 15 * j + 6), 6) for j in range(BINS)]
        self.btol = [field(word, 15 * j + 14, 15 * j + 12) for j in range(BINS)]


def entry_word(mask, windows):
    """windows: four (zlo, zhi, btol) tuples, one an outer bin."""
    word = (mask & 0xF) << 60
    for j, (zlo, zhi, btol) in enumerate(windows):
        word |= (to_bits(zlo, 6) | to_bits(zhi, 6) << 6 | (btol & 7) << 12) << (15 * j)
    return word


# ---------------------------------------------------------------------------
# Pair test
# ---------------------------------------------------------------------------

def pair_passes(config, entry, outer_bin, inner, outer):
    if abs(outer.phi - inner.phi) > config.dphi_max:
        return False
    zshift = (outer.z - inner.z) >> 4
    if not entry.zlo[outer_bin] <= zshift <= entry.zhi[outer_bin]:
        return False
    return abs(outer.bend - inner.bend) <= entry.btol[outer_bin]


# ---------------------------------------------------------------------------
# Tracklet calculator
# ---------------------------------------------------------------------------

class Tracklet:
    def __init__(self, inner, outer, rinv, phi0, z0, t, projections):
        self.inner = inner
        self.outer = outer
        self.rinv = rinv
        self.phi0 = phi0
        self.z0 = z0
        self.t = t
        self.projections = projections

    @property
    def parameter_payload(self):
        return (to_bits(self.rinv, 14) << 37 | to_bits(self.phi0, 15) << 22
                | to_bits(self.z0, 11) << 11 | to_bits(self.t, 11))

    def projection_payload(self, layer):
        projection = self.projections[layer]
        if projection is None:
            return None
        pphi, pz, dphi, dz = projection
        return pphi << 19 | to_bits(pz, 10) << 9 | to_bits(dphi, 5) << 4 | to_bits(dz, 4)


def recip_index(dr):
    return (dr >> 3) % 64


def corr_index(rinv):
    return (rinv >> 9) % 32


def calculate(config, inner, outer):
    r_inner = config.radius_inner + 4 * inner.roff
    r_outer = config.radius_outer + 4 * outer.roff
    inv = config.recip[recip_index(r_outer - r_inner)]
    dphi = outer.phi - inner.phi
    dz = outer.z - inner.z

    rinv = sat((dphi * inv) >> 12, 14)
    t = sat((dz * inv) >> 10, 11)
    phi0 = sat(inner.phi + ((rinv * r_inner) >> 14), 15)
    z0 = sat(inner.z - ((t * r_inner) >> 10), 11)

    dphi_der = sat(rinv >> 9, 5)
    dz_der = sat(t >> 7, 4)
    projections = []
    for layer in range(LAYERS):
        radius = config.radius_proj[layer]
        pphi = phi0 - ((rinv * radius) >> 14) + config.corr[layer][corr_index(rinv)]
        pz = z0 + ((t * radius) >> 10)
        if 0 <= pphi <= 16383 and -512 <= pz <= 511:
            projections.append((pphi, pz, dphi_der, dz_der))
        else:
            projections.append(None)
    return Tracklet(inner, outer, rinv, phi0, z0, t, projections)


# ---------------------------------------------------------------------------
# Event
# ---------------------------------------------------------------------------

class EventResult:
    def __init__(self, lanes):
        self.lanes = lanes
        self.drop_inner = 0
        self.drop_outer = 0
        self.inner_bins = [[] for _ in range(BINS)]
        self.outer_bins = [[] for _ in range(BINS)]
        self.nonempty = 0
        self.bin_reads = [0] * BINS
        self.lane_reads = [0] * lanes
        self.tracklets = []
        self.lost = []

    def slots_done(self, lane):
        return 2 * min(WINDOW_READS, self.lane_reads[lane])

    def slots_truncated(self, lane):
        return 2 * max(0, self.lane_reads[lane] - WINDOW_READS)


def write_bins(words):
    bins = [[] for _ in range(BINS)]
    dropped = 0
    for word in words:
        stub = Stub(word)
        if not stub.present:
            continue
        if len(bins[stub.bin]) == BIN_STUBS:
            dropped += 1
        else:
            bins[stub.bin].append(stub)
    return bins, dropped


def run_event(config, inner_words, outer_words, lanes=4):
    """One event, read in the specification's order with a 512-read budget a lane.

    The budget cut is exact only while the lane gets a read every window cycle:
    no contention at the outer bins, no output back-pressure and masks known
    before the window opens.
    """
    result = EventResult(lanes)
    result.inner_bins, result.drop_inner = write_bins(inner_words)
    result.outer_bins, result.drop_outer = write_bins(outer_words)
    for j in range(BINS):
        if result.outer_bins[j]:
            result.nonempty |= 1 << j

    for lane in range(lanes):
        reads = 0
        for inner_bin in range(lane, BINS, lanes):
            for inner in result.inner_bins[inner_bin]:
                entry = Entry(config.tables[inner_bin][table_address(inner)])
                reach = entry.mask & result.nonempty
                for step in range(BINS):
                    outer_bin = (inner_bin + step) % BINS
                    if not reach >> outer_bin & 1:
                        continue
                    stubs = result.outer_bins[outer_bin]
                    words = (len(stubs) + 1) // 2
                    result.bin_reads[inner_bin] += words
                    for word in range(words):
                        for outer in stubs[2 * word:2 * word + 2]:
                            if not pair_passes(config, entry, outer_bin, inner, outer):
                                continue
                            tracklet = calculate(config, inner, outer)
                            tracklet.lane = lane
                            tracklet.read = reads
                            if reads < WINDOW_READS:
                                result.tracklets.append(tracklet)
                            else:
                                result.lost.append(tracklet)
                        reads += 1
        result.lane_reads[lane] = reads
    return result


class Counters:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.drop_inner = 0
        self.drop_outer = 0
        self.events = 0
        self.tracklets = 0
        self.trunc = [0] * 4

    def add(self, result):
        def bump(value, amount):
            return min(COUNTER_MAX, value + amount)
        self.drop_inner = bump(self.drop_inner, result.drop_inner)
        self.drop_outer = bump(self.drop_outer, result.drop_outer)
        self.events = bump(self.events, 1)
        self.tracklets = bump(self.tracklets, len(result.tracklets))
        for lane in range(self.lanes):
            self.trunc[lane] = bump(self.trunc[lane], result.slots_truncated(lane))

    def words(self):
        return [self.drop_inner, self.drop_outer, self.events, self.tracklets] + self.trunc


# ---------------------------------------------------------------------------
# Self-test with hand-worked values
# ---------------------------------------------------------------------------

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(name)
            print("FAIL %-40s got %s expected %s" % (name, got, expected))

    # RECIP and CORR indices
    for dr, index in ((396, 49), (-26, 60), (600, 11), (-512, 0), (-1, 63), (7, 0)):
        check("recip index dr=%d" % dr, recip_index(dr), index)
    for rinv, index in ((244, 0), (-8192, 16), (8191, 15), (-1, 31), (512, 1)):
        check("corr index rinv=%d" % rinv, corr_index(rinv), index)

    # Plain tracklet, every layer in range
    config = Config(dphi_max=100, radius_inner=1000, radius_outer=1400,
                    radius_proj=(1800, 2200, 2600, 3000))
    config.recip[49] = 10000
    for layer, value in enumerate((5, -3, 0, 7)):
        config.corr[layer][0] = value
    inner = Stub(stub_word(5000, 100, 2, 1))
    outer = Stub(stub_word(5100, 110, 1, 2))
    tracklet = calculate(config, inner, outer)
    check("plain rinv", tracklet.rinv, 244)
    check("plain t", tracklet.t, 97)
    check("plain phi0", tracklet.phi0, 5015)
    check("plain z0", tracklet.z0, 5)
    check("plain projections", tracklet.projections,
          [(4994, 175, 0, 0), (4980, 213, 0, 0), (4977, 251, 0, 0), (4978, 289, 0, 0)])
    check("plain parameter word", tracklet.parameter_payload, 0x1E84E5C02861)
    check("plain layer 0 word", tracklet.projection_payload(0), 0x9C115E00)

    # Saturation, negative dr, out-of-range layers 2 and 3
    config = Config(radius_inner=2000, radius_outer=1990, radius_proj=(1001, 1536, 1540, 100))
    config.recip[60] = 100000
    for layer, value in enumerate((0x80, 0x7F, 0x00, 0x05)):
        config.corr[layer][16] = signed(value, 8)
    inner = Stub(stub_word(9000, -300, 5, 0))
    outer = Stub(stub_word(1000, 400, 1, 0))
    tracklet = calculate(config, inner, outer)
    check("saturated rinv", tracklet.rinv, -8192)
    check("saturated t", tracklet.t, 1023)
    check("saturated phi0", tracklet.phi0, 7990)
    check("saturated z0", tracklet.z0, -1024)
    check("saturated projections", tracklet.projections,
          [(8363, -24, -16, 7), (8885, 510, -16, 7), None, None])
    check("saturated parameter word", tracklet.parameter_payload, 0x40007CDA003FF)
    check("saturated layer 0 word", tracklet.projection_payload(0), 0x1055FD107)

    # Pair test edges, z shift rounds down
    config = Config(dphi_max=20)
    entry = Entry(entry_word(0x1, [(0, 3, 2), (-2, 0, 0), (0, 0, 0), (0, 0, 0)]))
    inner = Stub(stub_word(4096 + 50, 0, 0, 1))
    cases = (
        ("dphi +20 passes", stub_word(4096 + 70, 0, 0, 1), 0, True),
        ("dphi -21 fails", stub_word(4096 + 29, 0, 0, 1), 0, False),
        ("dz -1 shifts to -1", stub_word(4096 + 50, -1, 0, 1), 0, False),
        ("dz 63 shifts to 3", stub_word(4096 + 50, 63, 0, 1), 0, True),
        ("dz 64 shifts to 4", stub_word(4096 + 50, 64, 0, 1), 0, False),
        ("dz -32 in bin 1", stub_word(4096 + 50, -32, 0, 1), 1, True),
        ("dz -33 in bin 1", stub_word(4096 + 50, -33, 0, 1), 1, False),
        ("bend 1 to -1 within 2", stub_word(4096 + 50, 0, 0, -1), 0, True),
        ("bend 1 to -2 beyond 2", stub_word(4096 + 50, 0, 0, -2), 0, False),
        ("bend equal with btol 0", stub_word(4096 + 50, 0, 0, 1), 1, True),
    )
    for name, word, outer_bin, expected in cases:
        check("pair " + name, pair_passes(config, entry, outer_bin, inner, Stub(word)), expected)

    # Table address
    stub = Stub(stub_word(0b10_11_0000000101, -200, 0, -3))
    check("table address", table_address(stub), 0b11_110_101)

    # Binning, drops, reach and read counts
    config = Config(dphi_max=0)
    config.tables[0][0] = entry_word(0b0110, [(1, 0, 0)] * 4)
    config.tables[1][0] = entry_word(0b1000, [(1, 0, 0)] * 4)
    config.tables[3][0] = entry_word(0b1011, [(1, 0, 0)] * 4)
    inner_words = [stub_word(0x0000, 0, 0, 0), stub_word(0x0000, 0, 0, 0),
                   stub_word(0x1000, 0, 0, 0), stub_word(0x3000, 0, 0, 0)]
    outer_words = ([stub_word(0x1000 + k, 0, 0, 0) for k in range(3)]
                   + [stub_word(0x3000 + k, 0, 0, 0) for k in range(130)])
    result = run_event(config, inner_words, outer_words, lanes=4)
    check("drop outer", result.drop_outer, 2)
    check("drop inner", result.drop_inner, 0)
    check("nonempty", result.nonempty, 0b1010)
    check("bin reads", result.bin_reads, [4, 64, 0, 66])
    check("lane reads", result.lane_reads, [4, 64, 0, 66])
    check("no tracklets", len(result.tracklets), 0)
    result = run_event(config, inner_words, outer_words, lanes=2)
    check("lane reads at two lanes", result.lane_reads, [4, 130])

    # Odd bins beyond the budget: 73 stubs x (4 + 4) words
    config = Config()
    for inner_bin in range(BINS):
        mask = 1 << inner_bin | 1 << ((inner_bin + 1) % BINS)
        config.tables[inner_bin][0] = entry_word(mask, [(1, 0, 0)] * 4)
    inner_words = [stub_word(inner_bin << 12, 0, 0, 0) for inner_bin in range(BINS)] * 73
    outer_words = [stub_word(outer_bin << 12 | 0x800, 0, 0, 0) for outer_bin in range(BINS)] * 7
    result = run_event(config, inner_words, outer_words, lanes=4)
    check("odd bins lane reads", result.lane_reads, [584] * 4)
    check("odd bins slots done", [result.slots_done(lane) for lane in range(4)], [1024] * 4)
    check("odd bins slots truncated", [result.slots_truncated(lane) for lane in range(4)], [144] * 4)

    # Counter saturation
    counters = Counters()
    counters.drop_inner = 0xFFFE
    result = EventResult(4)
    result.drop_inner = 5
    counters.add(result)
    check("counter saturates", counters.drop_inner, 0xFFFF)

    if failures:
        print("self-test FAILED: %d of the checks" % len(failures))
        return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: windlass_model.py --self-test", file=sys.stderr)
    sys.exit(2)
