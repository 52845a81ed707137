"""Bit-exact reference model of the uplink combiner."""

ANTENNAS = 64
PART_ANTENNAS = 16
LAYERS = 8
GROUPS = 64
MAX_SECTION_BYTES = 16384
HEADER_BYTES = 8

BFP = 0
MOD = 1


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap(value, bits):
    return signed(value, bits)


def clamp(value, low, high):
    return max(low, min(high, value))


# Number formats

def pack_pair(i, q, bits):
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def unpack_pair(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def pack_sample(i, q):
    return pack_pair(i, q, 16)


def unpack_sample(word):
    return unpack_pair(word, 16)


def pack_weight(i, q):
    return pack_pair(i, q, 12)


def unpack_weight(word):
    return unpack_pair(word, 12)


# Compression setting, as in the COMP register

class Comp:
    def __init__(self, method, width):
        self.method = method
        self.width = width

    @classmethod
    def from_register(cls, value):
        return cls((value >> 8) & 1, value & 0x1F)

    def register(self):
        return (self.method << 8) | self.width

    def valid(self):
        if self.method == BFP:
            return 1 <= self.width <= 16
        return 1 <= self.width <= 11

    def __repr__(self):
        name = "bfp" if self.method == BFP else "mod"
        return "%s%d" % (name, self.width)


# Decompression

def bfp_weight(mantissa, exponent):
    """Return (weight, saturated) for one m-bit mantissa and 4-bit exponent."""
    value = mantissa << exponent
    saturated = not -32768 <= value <= 32767
    value = clamp(value, -32768, 32767)
    weight = clamp((value + 8) >> 4, -2048, 2047)
    return weight, saturated


def mod_weight(code, width):
    return (2 * code + 1) << (11 - width)


# Section encoding

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for bit in range(width - 1, -1, -1):
            self.bits.append((value >> bit) & 1)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        out = bytearray()
        for start in range(0, len(padded), 8):
            byte = 0
            for bit in padded[start:start + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value


def payload_bits(comp, antennas, groups):
    per_group = antennas * 2 * comp.width
    if comp.method == BFP:
        per_group += 4
    return groups * per_group


def implied_length(comp, antennas, groups):
    return HEADER_BYTES + (payload_bits(comp, antennas, groups) + 7) // 8


class Section:
    """Field values of one section. codes[g][a] is (I, Q) as m-bit integers
    (signed mantissas for block floating point, signed codes for modulation
    compression); exponents[g] is used for block floating point only."""

    def __init__(self, comp, layer, start_antenna, start_group, codes,
                 exponents=None):
        self.comp = comp
        self.layer = layer
        self.start_antenna = start_antenna
        self.start_group = start_group
        self.codes = codes
        self.exponents = exponents or [0] * len(codes)

    @property
    def groups(self):
        return len(self.codes)

    @property
    def antennas(self):
        return len(self.codes[0])

    def encode(self, length=None, layer_byte=None, antennas_m1=None,
               groups_m1=None, reserved=0):
        comp = self.comp
        writer = BitWriter()
        for group in range(self.groups):
            if comp.method == BFP:
                writer.put(self.exponents[group], 4)
            for code_i, code_q in self.codes[group]:
                writer.put(code_i, comp.width)
                writer.put(code_q, comp.width)
        payload = writer.to_bytes()
        if length is None:
            length = HEADER_BYTES + len(payload)
        if layer_byte is None:
            layer_byte = self.layer
        if antennas_m1 is None:
            antennas_m1 = self.antennas - 1
        if groups_m1 is None:
            groups_m1 = self.groups - 1
        header = bytes([
            (length >> 8) & 0xFF, length & 0xFF, layer_byte,
            self.start_antenna, antennas_m1, self.start_group, groups_m1,
            reserved,
        ])
        return header + payload


# AXI4-Stream beats

class Beat:
    def __init__(self, data, keep, last, idle=0):
        self.data = data
        self.keep = keep
        self.last = last
        self.idle = idle

    def __repr__(self):
        return "Beat(%016x, %02x, %d)" % (self.data, self.keep, self.last)


def to_beats(payload, filler=0xA5):
    """Cut bytes into beats with the legal tkeep pattern. Bytes beyond the
    packet in the last beat carry filler, which the design must ignore."""
    beats = []
    for start in range(0, len(payload), 8):
        chunk = payload[start:start + 8]
        data = 0
        for index in range(8):
            byte = chunk[index] if index < len(chunk) else filler
            data |= byte << (8 * index)
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(data, keep, False))
    beats[-1].last = True
    return beats


def bytes_of(beats):
    """Bytes of a packet, and whether every tkeep follows the rules."""
    legal_last = {(1 << n) - 1 for n in range(1, 9)}
    legal = True
    out = bytearray()
    for index, beat in enumerate(beats):
        last = index == len(beats) - 1
        if last:
            legal = legal and beat.keep in legal_last
        else:
            legal = legal and beat.keep == 0xFF
        for byte in range(8):
            if (beat.keep >> byte) & 1:
                out.append((beat.data >> (8 * byte)) & 0xFF)
    return bytes(out), legal


# Section checker and decoder

class Write:
    def __init__(self, antenna, layer, group, weight):
        self.antenna = antenna
        self.layer = layer
        self.group = group
        self.weight = weight

    def __repr__(self):
        return "Write(a%d l%d g%d %06x)" % (self.antenna, self.layer,
                                             self.group, self.weight)


class ParseResult:
    def __init__(self, malformed, reason, writes, saturated=False):
        self.malformed = malformed
        self.reason = reason
        self.writes = writes
        self.saturated = saturated

    @property
    def counted(self):
        return self.malformed or self.saturated


def parse_section(beats, comp):
    """Check one packet against the malformed-section rules and decode it
    with the setting that was in force at its first beat."""
    data, legal_keep = bytes_of(beats)
    if len(data) > MAX_SECTION_BYTES:
        return ParseResult(True, "oversize", [])
    if not legal_keep:
        return ParseResult(True, "tkeep", [])
    if len(data) < HEADER_BYTES:
        return ParseResult(True, "short", [])
    length = (data[0] << 8) | data[1]
    layer_byte = data[2]
    start_antenna = data[3]
    antennas = data[4] + 1
    start_group = data[5]
    groups = data[6] + 1
    if length != len(data):
        return ParseResult(True, "length", [])
    if layer_byte >> 3:
        return ParseResult(True, "layer", [])
    if not comp.valid():
        return ParseResult(True, "width", [])
    if start_antenna + antennas - 1 > 63 or start_group + groups - 1 > 63:
        return ParseResult(True, "range", [])
    if length != implied_length(comp, antennas, groups):
        return ParseResult(True, "implied", [])

    reader = BitReader(data[HEADER_BYTES:])
    writes = []
    saturated = False
    for group_index in range(groups):
        exponent = reader.get(4) if comp.method == BFP else 0
        for antenna_index in range(antennas):
            pair = []
            for _ in range(2):
                code = signed(reader.get(comp.width), comp.width)
                if comp.method == BFP:
                    weight, clipped = bfp_weight(code, exponent)
                    saturated = saturated or clipped
                else:
                    weight = mod_weight(code, comp.width)
                pair.append(weight)
            writes.append(Write(start_antenna + antenna_index, layer_byte,
                                start_group + group_index,
                                pack_weight(pair[0], pair[1])))
    return ParseResult(False, "saturated" if saturated else "", writes,
                       saturated)


# Weight banks

def word_address(layer, group):
    return 4 * group + layer // 2


class Banks:
    """One bank per antenna, 256 words of two weights. None marks a weight
    that is unknown (never written, or written by a load cut by a reset)."""

    def __init__(self):
        self.words = [[[None, None] for _ in range(256)]
                      for _ in range(ANTENNAS)]

    def write(self, write):
        word = self.words[write.antenna][word_address(write.layer,
                                                      write.group)]
        word[write.layer & 1] = write.weight

    def forget(self, write):
        word = self.words[write.antenna][word_address(write.layer,
                                                      write.group)]
        word[write.layer & 1] = None

    def weight(self, antenna, layer, group):
        return self.words[antenna][word_address(layer, group)][layer & 1]

    def word(self, antenna, address):
        low, high = self.words[antenna][address]
        if low is None or high is None:
            return None
        return (high << 24) | low

    def copy(self):
        other = Banks.__new__(Banks)
        other.words = [[list(word) for word in bank] for bank in self.words]
        return other


# Combining and formatting

def partition_sum(samples, weights, partition):
    """Exact complex sum over one partition's antennas, halved by floor.
    A zero sample contributes nothing even where its weight is unknown."""
    total_i = 0
    total_q = 0
    for antenna in range(PART_ANTENNAS * partition,
                         PART_ANTENNAS * (partition + 1)):
        sample_i, sample_q = unpack_sample(samples[antenna])
        if sample_i == 0 and sample_q == 0:
            continue
        if weights[antenna] is None:
            return None
        weight_i, weight_q = unpack_weight(weights[antenna])
        total_i += sample_i * weight_i - sample_q * weight_q
        total_q += sample_i * weight_q + sample_q * weight_i
    return total_i >> 1, total_q >> 1


# Partial-sum rules. The frozen design wraps each 32-bit half; the late
# change saturates each half at every partition, west to east.
WRAP = "wrap"
SATURATE = "saturate"
PSUM_RULES = (WRAP, SATURATE)
PSUM_MAX = (1 << 31) - 1
PSUM_MIN = -(1 << 31)


def psum_add(partial, own, rule=WRAP):
    if rule == SATURATE:
        return clamp(partial + own, PSUM_MIN, PSUM_MAX)
    if rule == WRAP:
        return wrap(partial + own, 32)
    raise ValueError("unknown partial-sum rule %r" % rule)


def own_sums(samples, weights):
    """Own sums of the four partitions, or None where a weight is unknown."""
    owns = []
    for partition in range(ANTENNAS // PART_ANTENNAS):
        own = partition_sum(samples, weights, partition)
        if own is None:
            return None
        owns.append(own)
    return owns


def chain_stages(owns, rule=WRAP):
    """Partial sum leaving each partition, u_part0 first."""
    psum_i = 0
    psum_q = 0
    stages = []
    for own_i, own_q in owns:
        psum_i = psum_add(psum_i, own_i, rule)
        psum_q = psum_add(psum_q, own_q, rule)
        stages.append((psum_i, psum_q))
    return stages


def first_overflow(owns):
    """For I and Q, the first partition whose add leaves the 32-bit range,
    as (partition, +1 or -1), or None. Both rules agree up to that add."""
    found = []
    for half in range(2):
        psum = 0
        hit = None
        for partition, own in enumerate(owns):
            total = psum + own[half]
            if total > PSUM_MAX or total < PSUM_MIN:
                hit = (partition, 1 if total > PSUM_MAX else -1)
                break
            psum = total
        found.append(hit)
    return tuple(found)


def chain_sum(samples, weights, rule=WRAP):
    """Partial sum after the last partition."""
    owns = own_sums(samples, weights)
    if owns is None:
        return None
    return chain_stages(owns, rule)[-1]


def format_value(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return clamp(value, -32768, 32767)


def layer_sample(samples, weights, shift, rule=WRAP):
    psum = chain_sum(samples, weights, rule)
    if psum is None:
        return None
    return pack_sample(format_value(psum[0], shift),
                       format_value(psum[1], shift))


def layer_weights(banks, layer, group):
    return [banks.weight(antenna, layer, group) for antenna in range(ANTENNAS)]


def vector_layers(samples, banks, group, shift, rule=WRAP):
    return [layer_sample(samples, layer_weights(banks, layer, group), shift,
                         rule)
            for layer in range(LAYERS)]


# Sample bus and groups

def vector_beats(samples):
    """16 beats of 128 bits: beat c carries antenna 16s + c in slice s."""
    beats = []
    for beat in range(16):
        value = 0
        for slice_index in range(4):
            value |= samples[16 * slice_index + beat] << (32 * slice_index)
        beats.append(value)
    return beats


def group_of(subcarrier, prbs):
    per_group = prbs if prbs else 16
    return min((subcarrier // 12) // per_group, 63)


# Register map

ADDR_ID = 0x000
ADDR_COMP = 0x004
ADDR_GROUP = 0x008
ADDR_SCALE = 0x00C
ADDR_STATUS = 0x010
ADDR_MALFORMED = 0x014
ADDR_EARLY = 0x018
ADDR_APPLIED = 0x01C

RESET_COMP = 0x009
RESET_GROUP = 0x5
RESET_SCALE = 0x0A

WRITE_MASK = {ADDR_COMP: 0x11F, ADDR_GROUP: 0xF, ADDR_SCALE: 0x1F}

STATUS_LOAD_BUSY = 1 << 0
STATUS_SYNC_WAIT = 1 << 1
STATUS_CFG_WAIT = 1 << 2
STATUS_CFG_MATCH = 1 << 3
STATUS_EARLY_SEEN = 1 << 8
STATUS_MALFORMED_SEEN = 1 << 9


def id_value(lanes):
    return 0x554C0100 | lanes


def applied_value(comp, group, scale):
    return ((scale & 0x1F) << 24) | ((group & 0xF) << 16) | (comp & 0x11F)
