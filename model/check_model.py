#!/usr/bin/env python3
"""Self-check of the reference model against hand-worked values."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulcomb_model as m  # noqa: E402

failures = []
checks = [0]


def check(name, seen, expected):
    checks[0] += 1
    if seen != expected:
        failures.append("%s: got %r, expected %r" % (name, seen, expected))


# Block floating point alignment
check("bfp m9 e4 +255", m.bfp_weight(255, 4), (255, False))
check("bfp m9 e3 +255", m.bfp_weight(255, 3), (128, False))
check("bfp m12 e4 -2048", m.bfp_weight(-2048, 4), (-2048, False))
check("bfp m12 e4 +2047", m.bfp_weight(2047, 4), (2047, False))
check("bfp m12 e5 +2047", m.bfp_weight(2047, 5), (2047, True))
check("bfp m12 e5 -2048", m.bfp_weight(-2048, 5), (-2048, True))
check("bfp m16 e0 +32767", m.bfp_weight(32767, 0), (2047, False))
check("bfp m16 e0 -32768", m.bfp_weight(-32768, 0), (-2048, False))
check("bfp m13 e3 +4095", m.bfp_weight(4095, 3), (2047, False))
check("bfp m16 e0 +8", m.bfp_weight(8, 0), (1, False))
check("bfp m16 e0 +7", m.bfp_weight(7, 0), (0, False))
check("bfp m16 e0 -8", m.bfp_weight(-8, 0), (0, False))
check("bfp m16 e0 -9", m.bfp_weight(-9, 0), (-1, False))
check("bfp m1 e15 -1", m.bfp_weight(-1, 15), (-2048, False))
check("bfp m2 e15 +1", m.bfp_weight(1, 15), (2047, True))

# Modulation compression
check("mod m1 c0", m.mod_weight(0, 1), 1024)
check("mod m1 c-1", m.mod_weight(-1, 1), -1024)
check("mod m11 c1023", m.mod_weight(1023, 11), 2047)
check("mod m11 c-1024", m.mod_weight(-1024, 11), -2047)
check("mod m4 c3", m.mod_weight(3, 4), 7 * 128)

# Formatter
check("fmt shift0 max", m.format_value(2 ** 31 - 1, 0), 32767)
check("fmt shift0 min", m.format_value(-2 ** 31, 0), -32768)
check("fmt shift1 +1", m.format_value(1, 1), 1)
check("fmt shift1 -1", m.format_value(-1, 1), 0)
check("fmt shift1 -3", m.format_value(-3, 1), -1)
check("fmt shift10 +1536", m.format_value(1536, 10), 2)
check("fmt shift10 -1536", m.format_value(-1536, 10), -1)
check("fmt shift31 max", m.format_value(2 ** 31 - 1, 31), 1)
check("fmt shift31 min", m.format_value(-2 ** 31, 31), -1)
check("fmt shift31 zero", m.format_value(0, 31), 0)

# Full-scale sums: each partition's own sum is 2^30 in Q, four wrap to 0
samples = [m.pack_sample(-32768, -32768)] * 64
weights = [m.pack_weight(-2048, -2048)] * 64
check("part sum full scale", m.partition_sum(samples, weights, 0), (0, 2 ** 30))
check("chain full scale", m.chain_sum(samples, weights), (0, 0))
three = [m.pack_sample(-32768, -32768)] * 48 + [0] * 16
check("chain three parts", m.chain_sum(three, weights), (0, -2 ** 30))
check("sample three parts", m.layer_sample(three, weights, 10),
      m.pack_sample(0, -32768))

# Saturating partial sums of the late change
check("add lands on max", m.psum_add(m.PSUM_MAX - 5, 5, m.SATURATE),
      m.PSUM_MAX)
check("add one past max", m.psum_add(m.PSUM_MAX - 5, 6, m.SATURATE),
      m.PSUM_MAX)
check("add one past max wraps", m.psum_add(m.PSUM_MAX - 5, 6), m.PSUM_MIN)
check("add lands on min", m.psum_add(m.PSUM_MIN + 7, -7, m.SATURATE),
      m.PSUM_MIN)
check("add one past min", m.psum_add(m.PSUM_MIN, -1, m.SATURATE), m.PSUM_MIN)
check("add one past min wraps", m.psum_add(m.PSUM_MIN, -1), m.PSUM_MAX)
samples = [m.pack_sample(-32768, -32768)] * 64
weights = [m.pack_weight(-2048, -2048)] * 64
check("chain full scale saturates",
      m.chain_sum(samples, weights, m.SATURATE), (0, m.PSUM_MAX))
check("full scale first overflow",
      m.first_overflow(m.own_sums(samples, weights)), (None, (1, 1)))

# The order example: three partitions at +2^30 in Q and the last at its most
# negative own sum. Saturation at u_part1 and u_part2, then the last add.
order = [m.pack_sample(-32768, -32768)] * 48 + [m.pack_sample(32767, 32767)] * 16
owns = m.own_sums(order, weights)
check("order owns", [own[1] for own in owns],
      [2 ** 30, 2 ** 30, 2 ** 30, -1073709056])
check("order stages", [stage[1] for stage in m.chain_stages(owns, m.SATURATE)],
      [2 ** 30, m.PSUM_MAX, m.PSUM_MAX, 1073774591])
check("order wraps", m.chain_sum(order, weights), (0, -2147450880))
check("order sample", m.layer_sample(order, weights, 16, m.SATURATE),
      m.pack_sample(0, 16384))
check("order sample wraps", m.layer_sample(order, weights, 16),
      m.pack_sample(0, -32767))

# What the layer stream shows for a partial sum at either limit
for shift, high, low in ((0, 32767, -32768), (15, 32767, -32768),
                         (16, 32767, -32768), (17, 16384, -16384),
                         (24, 128, -128), (31, 1, -1)):
    check("limit shift %d" % shift,
          (m.format_value(m.PSUM_MAX, shift), m.format_value(m.PSUM_MIN, shift)),
          (high, low))

# Halving floors each partition, not the total
samples = [m.pack_sample(1, 0)] + [0] * 15 + [m.pack_sample(1, 0)] + [0] * 47
weights = [m.pack_weight(3, 0)] * 64
check("floor per partition", m.chain_sum(samples, weights), (2, 0))

try:
    m.psum_add(0, 0, "clip")
    check("unknown rule refused", False, True)
except ValueError:
    check("unknown rule refused", True, True)

# Unknown weights only matter under nonzero samples
weights = [None] + [m.pack_weight(1, 1)] * 63
samples = [0] + [m.pack_sample(2, 0)] * 63
check("unknown under zero", m.chain_sum(samples, weights), (63, 63))
samples = [m.pack_sample(2, 0)] * 64
check("unknown under sample", m.chain_sum(samples, weights), None)

# Groups
check("group prbs5", m.group_of(59, 5), 0)
check("group prbs5 next", m.group_of(60, 5), 1)
check("group prbs0", m.group_of(191, 0), 0)
check("group prbs0 next", m.group_of(192, 0), 1)
check("group clamp", m.group_of(768, 1), 63)
check("group last", m.group_of(767, 1), 63)
check("group before last", m.group_of(755, 1), 62)

# Header and field layout of a small section
section = m.Section(m.Comp(m.BFP, 4), 5, 2, 7, [[(1, -1), (-8, 7)]], [3])
data = section.encode()
check("section bytes", data.hex(), "000b050201070000" + "31f870")
check("section length", len(data), m.implied_length(m.Comp(m.BFP, 4), 2, 1))
beats = m.to_beats(data)
check("beat keep", [beat.keep for beat in beats], [0xFF, 0x07])
result = m.parse_section(beats, m.Comp(m.BFP, 4))
check("parse ok", (result.malformed, result.saturated), (False, False))
check("parse writes", [(w.antenna, w.layer, w.group, w.weight)
                       for w in result.writes],
      [(2, 5, 7, m.pack_weight(1, 0)), (3, 5, 7, m.pack_weight(-4, 4))])

# Encode and parse round trip over widths and methods
rng = random.Random(7)
for method, widths in ((m.BFP, range(1, 17)), (m.MOD, range(1, 12))):
    for width in widths:
        comp = m.Comp(method, width)
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        antennas = rng.randint(1, 64)
        groups = rng.randint(1, 4)
        codes = [[(rng.randint(low, high), rng.randint(low, high))
                  for _ in range(antennas)] for _ in range(groups)]
        exponents = [rng.randint(0, 16 - width) for _ in range(groups)]
        section = m.Section(comp, rng.randrange(8), 64 - antennas, 0, codes,
                            exponents)
        result = m.parse_section(m.to_beats(section.encode()), comp)
        name = "round trip %r" % comp
        check(name + " malformed", result.malformed, False)
        expected = []
        for group in range(groups):
            for antenna in range(antennas):
                pair = []
                for code in codes[group][antenna]:
                    if method == m.BFP:
                        pair.append(m.bfp_weight(code, exponents[group])[0])
                    else:
                        pair.append(m.mod_weight(code, width))
                expected.append(m.pack_weight(*pair))
        check(name + " weights", [w.weight for w in result.writes], expected)

# Malformed rules
comp = m.Comp(m.MOD, 4)
good = m.Section(comp, 1, 0, 0, [[(1, 2)] * 8])
data = good.encode()


def reason(beats, setting=comp):
    return m.parse_section(beats, setting).reason


check("good", reason(m.to_beats(data)), "")
check("truncated", reason(m.to_beats(data[:-1])), "length")
check("late tlast", reason(m.to_beats(data + b"\0")), "length")
check("implied", reason(m.to_beats(good.encode(antennas_m1=6))), "implied")
check("layer bit", reason(m.to_beats(good.encode(layer_byte=0x08))), "layer")
check("antenna range", reason(m.to_beats(
    m.Section(comp, 0, 60, 0, [[(0, 0)] * 5]).encode())), "range")
check("group range", reason(m.to_beats(
    m.Section(comp, 0, 0, 63, [[(0, 0)]] * 2).encode())), "range")
check("width zero", reason(m.to_beats(data), m.Comp(m.BFP, 0)), "width")
check("width 17", reason(m.to_beats(data), m.Comp(m.BFP, 17)), "width")
check("mod width 12", reason(m.to_beats(data), m.Comp(m.MOD, 12)), "width")
beats = m.to_beats(data)
beats[-1].keep = 0x05
check("keep holes", reason(beats), "tkeep")
beats = m.to_beats(data + bytes(8))
beats[0].keep = 0xFE
check("keep middle", reason(beats), "tkeep")
check("short", reason([m.Beat(0, 0x01, True)]), "short")
check("reserved byte", reason(m.to_beats(good.encode(reserved=0xFF))), "")
oversize = bytes([0x40, 0x08]) + bytes(16390)
check("oversize", reason(m.to_beats(oversize)), "oversize")
saturating = m.Section(m.Comp(m.BFP, 12), 0, 0, 0, [[(2047, 0)]], [15])
result = m.parse_section(m.to_beats(saturating.encode()), m.Comp(m.BFP, 12))
check("saturated counted", (result.malformed, result.counted,
                            len(result.writes)), (False, True, 1))

# Banks keep both halves of a word
banks = m.Banks()
banks.write(m.Write(3, 4, 9, 0x123456))
banks.write(m.Write(3, 5, 9, 0xABCDEF))
check("word", banks.word(3, 4 * 9 + 2), 0xABCDEF123456)
banks.write(m.Write(3, 4, 9, 0x000001))
check("word rewrite", banks.word(3, 4 * 9 + 2), 0xABCDEF000001)

if failures:
    for line in failures:
        print("FAIL " + line)
    print("%d passed, %d failed" % (checks[0] - len(failures), len(failures)))
    sys.exit(1)
print("%d passed, 0 failed" % checks[0])
