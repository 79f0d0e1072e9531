#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import zlib
from collections import namedtuple

from foc_model import (Foc, SUBCARRIERS, STORE_DEPTH, LEVEL_SHIFT, REG_EST_SHIFT, REG_LOOP_GAIN,
                       REG_MIN_LEVEL, REG_OFFSET, REG_REJECT_COUNT, REG_STATUS, REG_UPDATE_COUNT,
                       REG_WEAK_COUNT, descriptor_word, frequency_index, pack_iq, sat, table_entry,
                       vector)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FFT_SIZE = 4096
NEIGHBOURS = 8
AMPLITUDE = 6500.0
BIN_NOISE = 3.0

Slot = namedtuple("Slot", "symbols updates start", defaults=((), True))
Update = namedtuple("Update", "spacing sent_spacing drop extra first hot surplus targets min_level",
                    defaults=(None, 0, 0, True, None, 0, None, ()))

# MIN_LEVEL writes of an update: before its LS stream, once its second DMRS symbol has started,
# or after its last estimate, while the slot-end pass runs
WRITE_BEFORE = 0
WRITE_SECOND = 1
WRITE_PASS = 2


# STIMULUS

def window_start(symbol):
    return 352 + 4384 * symbol


def leakage(x):
    if x == 0:
        return 1.0
    n = FFT_SIZE
    return cmath.exp(1j * math.pi * x * (n - 1) / n) * math.sin(math.pi * x) / (n * math.sin(math.pi * x / n))


def constellation(rng, order):
    if order == 4:
        return complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
    return complex(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) / math.sqrt(10)


def quantize(value):
    return sat(round(value.real), 16), sat(round(value.imag), 16)


class Channel:
    """Uplink users with their own true offsets and flat gains, seen through one FFT window."""

    def __init__(self, rng, true_offsets):
        self.rng = rng
        self.true = true_offsets
        self.gains = {}

    def gain(self, ue, antenna):
        key = (ue, antenna)
        if key not in self.gains:
            self.gains[key] = self.rng.uniform(0.6, 1.0) * cmath.exp(2j * math.pi * self.rng.random())
        return self.gains[key]

    def antenna_symbol(self, allocations, symbol, antenna, amplitude=AMPLITUDE, fill=False):
        """Return the bins in FFT order and the transmitted reference per subcarrier."""
        rng = self.rng
        y = [complex(rng.gauss(0, BIN_NOISE), rng.gauss(0, BIN_NOISE)) for _ in range(SUBCARRIERS)]
        reference = [None] * SUBCARRIERS
        owned = [False] * SUBCARRIERS
        for index, allocation in enumerate(allocations):
            eps = self.true[allocation.ue] / 65536.0
            rotation = cmath.exp(2j * math.pi * eps * window_start(symbol) / FFT_SIZE)
            kernel = [rotation * leakage(eps - d) for d in range(-NEIGHBOURS, NEIGHBOURS + 1)]
            order = 16 if (allocation.ue + index) % 2 else 4
            scale = amplitude * self.gain(allocation.ue, antenna)
            for m in range(12 * allocation.first, 12 * (allocation.first + allocation.count)):
                sent = scale * constellation(rng, order)
                reference[m] = sent
                owned[m] = True
                for d in range(-NEIGHBOURS, NEIGHBOURS + 1):
                    if 0 <= m + d < SUBCARRIERS:
                        y[m + d] += sent * kernel[d + NEIGHBOURS]
        if fill:
            for f in range(SUBCARRIERS):
                if not owned[f]:
                    y[f] = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        frequency = [quantize(value) for value in y]
        bins = [frequency[frequency_index(b)] for b in range(SUBCARRIERS)]
        return bins, reference

    def ls_update(self, allocations, latched, antennas, update, est_shift):
        """LS beats (data, user, last) of both DMRS symbols of one slot."""
        rng = self.rng
        entries = [(a.ue, antenna) for antenna in antennas for a in allocations
                   for _ in range(a.first, a.first + a.count)]
        if update.extra:
            entries = [entries[i % len(entries)] for i in range(STORE_DEPTH + update.extra)]

        residual = {}
        for a, offset in zip(allocations, latched):
            residual[a.ue] = (self.true[a.ue] - offset) / 65536.0

        per_ue = {}
        for ue, _ in entries:
            per_ue[ue] = per_ue.get(ue, 0) + 1
        level = {}
        for ue, count in per_ue.items():
            level[ue] = min(8000.0, math.sqrt(0.3 * (1 << 23) * (1 << est_shift) / count))
        if update.hot is not None:
            level[update.hot] = 30000.0

        first_symbol = min(2, 13 - update.spacing)
        second_symbol = first_symbol + update.spacing
        spacing = update.spacing if update.sent_spacing is None else update.sent_spacing
        streams = ([], [])
        for ue, antenna in entries:
            h = level[ue] * rng.uniform(0.8, 1.0) * self.gain(ue, antenna) * cmath.exp(2j * math.pi * rng.random())
            noise = 0.02 * level[ue]
            for index, symbol in enumerate((first_symbol, second_symbol)):
                phase = 2 * math.pi * residual[ue] * (window_start(symbol) + 2047.5) / FFT_SIZE
                value = h * cmath.exp(1j * phase) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                streams[index].append((pack_iq(quantize(value)), ls_user(ue, index, spacing)))

        first, second = streams
        if update.drop:
            second = second[:-update.drop]
        second = second + second[:update.surplus]
        beats = []
        for stream in ((first, second) if update.first else (second,)):
            for i, (data, user) in enumerate(stream):
                beats.append((data, user, int(i == len(stream) - 1)))
        return beats


def ls_user(ue, second, spacing):
    return ue | (second << 7) | (spacing << 8)


# DESIGNED LEVELS
# A target names a UE and the level that its accumulated vector must reach exactly. ZERO sends
# zero estimates, CANCEL nonzero ones whose products sum to zero, FULL saturates both sums.
Target = namedtuple("Target", "ue level count", defaults=(1,))
ZERO = "zero"
CANCEL = "cancel"
FULL = "full"
CORDIC_GAIN = 1.646760


def quarter_turns(pair, turns):
    for _ in range(turns % 4):
        pair = (-pair[1], pair[0])
    return pair


def accumulate(pairs, est_shift):
    acc_re = acc_im = 0
    for (e1r, e1i), (e2r, e2i) in pairs:
        acc_re = sat(acc_re + ((e2r * e1r + e2i * e1i) >> est_shift), 24)
        acc_im = sat(acc_im + ((e2i * e1r - e2r * e1i) >> est_shift), 24)
    return acc_re, acc_im


def level_of(acc):
    return 0 if acc == (0, 0) else vector(*acc)[1] >> LEVEL_SHIFT


def target_pairs(rng, target, est_shift):
    """(first, second) estimate pairs of one target, in sending order."""
    turns = rng.randrange(4)
    if target.level == ZERO:
        first = quarter_turns((rng.randint(1, 9000), rng.randint(-9000, 9000)), turns)
        return [(first, (0, 0))] * target.count
    if target.level == FULL:
        first = quarter_turns((32767, 0), turns)
        return [(first, quarter_turns((32767, 32767), turns))] * target.count
    if target.level == CANCEL:
        first = quarter_turns((5 << est_shift, 0), turns)
        second = (rng.randint(100, 6000), rng.randint(-6000, 6000))
        return [(first, quarter_turns(second, turns)),
                (first, quarter_turns((-second[0], -second[1]), turns))] * target.count

    # The first estimate is a multiple of 2^EST_SHIFT on an axis, so every product shifts
    # exactly. The scale keeps the level within about one per unit of radius, so a scan in
    # eighths of a unit finds the target.
    count = target.count
    scale = max(1, min(311 // count, math.ceil(target.level * 512 / (CORDIC_GAIN * count * 30000))))
    first = quarter_turns((scale << est_shift, 0), turns)
    if target.level < 30000:
        angle = 2 * math.pi * rng.uniform(-0.45, 0.45)
    else:
        # Only a vector near a diagonal keeps both sums inside 24 bits at these levels.
        angle = 2 * math.pi * (rng.choice((1, 3, 5, 7)) / 8 + rng.uniform(-0.0005, 0.0005))
    centre = target.level * 512 / (CORDIC_GAIN * count * scale)
    for step in range(-64, 65):
        radius = centre + step / 8
        second = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))
        if second == (0, 0) or max(abs(second[0]), abs(second[1])) > 32767:
            continue
        pairs = [(first, quarter_turns(second, turns))] * count
        if level_of(accumulate(pairs, est_shift)) == target.level:
            return pairs
    raise ValueError("no estimates reach level %d for UE %d" % (target.level, target.ue))


def designed_update(rng, update, est_shift):
    """LS beats of both DMRS symbols for an update made of targets."""
    runs = [target_pairs(rng, target, est_shift) for target in update.targets]
    order = list(range(len(runs)))
    rng.shuffle(order)
    entries = []
    for round_index in range(max(len(pairs) for pairs in runs)):
        for index in order:
            if round_index < len(runs[index]):
                entries.append((update.targets[index].ue, runs[index][round_index]))

    spacing = update.spacing if update.sent_spacing is None else update.sent_spacing
    first = [(pack_iq(pair[0]), ls_user(ue, 0, spacing)) for ue, pair in entries]
    second = [(pack_iq(pair[1]), ls_user(ue, 1, spacing)) for ue, pair in entries]
    if update.drop:
        second = second[:-update.drop]
    beats = []
    for stream in (first, second):
        for i, (data, user) in enumerate(stream):
            beats.append((data, user, int(i == len(stream) - 1)))
    return beats


def descriptor(*allocations):
    """Beats (data, last) from (ue, first, count[, valid]) tuples or raw words."""
    words = [item if isinstance(item, int) else descriptor_word(*item) for item in allocations]
    return [(word, int(i == len(words) - 1)) for i, word in enumerate(words)]


# CASES

Case = namedtuple("Case", "est_shift loop_gain init true descriptors slots watch",
                  defaults=((),))
ALL_ANTENNAS = tuple(range(8))


def workload():
    true = {3: 3277, 7: -5243, 9: 1311, 12: 9830, 20: -1966, 33: 6554, 44: -9000, 60: 700, 61: -13107}
    init = [(3, 3200), (7, -5300), (9, 1300), (12, 9700), (20, -1900), (33, 6600),
            (44, -8900), (60, 690), (61, -13000)]
    descriptors = [
        descriptor((3, 0, 30), (7, 30, 30), (9, 60, 20), (12, 90, 50), (20, 150, 50), (33, 200, 73)),
        descriptor((3, 10, 40), (44, 50, 50), (7, 120, 61), (60, 181, 1), (61, 182, 59), (9, 250, 10)),
    ]
    slots = [
        Slot([(0, a) for a in ALL_ANTENNAS] + [(1, a) for a in ALL_ANTENNAS], [Update(9)]),
        Slot([(13, a) for a in ALL_ANTENNAS], [Update(9)]),
    ]
    return Case(8, 64, init, true, descriptors, slots)


def stalls():
    rng = random.Random(7)
    ues = [1, 2, 5, 6, 8, 10, 11, 13, 14, 15, 20, 21, 22, 23]
    true = {ue: rng.randint(-9830, 9830) for ue in ues}
    init = [(ue, true[ue] + rng.randint(-200, 200)) for ue in ues]
    descriptors = [
        descriptor((1, 0, 1), (2, 1, 2), (5, 4, 81), (6, 85, 1), (8, 86, 50), (10, 136, 1),
                   (11, 137, 34), (13, 172, 84), (14, 256, 16), (15, 272, 1)),
        descriptor((20, 0, 85), (21, 85, 3), (22, 100, 36), (23, 136, 137)),
    ]
    slots = [
        Slot([(0, 0), (0, 1), (9, 3, "hot")], [Update(4)]),
        Slot([(4, 2), (12, 7)], [Update(9)]),
    ]
    return Case(8, 64, init, true, descriptors, slots)


def desc_limits():
    counts = [5, 10, 1, 20, 7, 15, 3, 30, 12, 8, 25, 2, 18, 40, 9, 11]
    gaps = [0, 0, 2, 0, 1, 0, 0, 3, 0, 0, 5, 0, 0, 1, 0, 0]
    full, first = [], 0
    for i, (count, gap) in enumerate(zip(counts, gaps)):
        first += gap
        full.append((100 + i, first, count))
        first += count

    reserved = 0x5A5A << 40
    errors = descriptor((40, 0, 10), (41, 10, 0), (42, 5, 10), descriptor_word(47, 30, 5, 0),
                        descriptor_word(43, 10, 20) | reserved, (44, 265, 9), (46, 300, 1),
                        (45, 263, 10))
    many = descriptor(*[(60 + i, 5 + 13 * i, 3) for i in range(18)], (78, 250, 0), (79, 255, 3))
    empty = descriptor(descriptor_word(0, 0, 0, 0))
    last = descriptor((127, 100, 20), (0, 120, 20))

    rng = random.Random(11)
    true = {ue: rng.randint(-6554, 6554) for ue in list(range(100, 116)) + [40, 43, 45, 127, 0] + list(range(60, 80))}
    init = [(ue, offset + rng.randint(-300, 300)) for ue, offset in sorted(true.items())]
    slots = [
        Slot([(3, 0)], start=False),
        Slot([(0, 0), (6, 5)], [Update(9)]),
        Slot([(2, 1)], [Update(4)]),
        Slot([(7, 2)], [Update(9)]),
        Slot([(0, 4), (1, 4)]),
        Slot([(13, 6)], [Update(2)]),
    ]
    return Case(7, 64, init, true, [descriptor(*full), errors, many, empty, last], slots)


def estimator():
    true = {10: 1966, 11: -1311, 100: 786, 127: -2621, 64: 500,
            20: 2100, 21: -2100, 22: 2000, 23: -2000, 24: 1900, 25: -1900}
    init = [(10, 0), (11, 300), (100, 0), (127, -1000), (64, 0)]
    sparse = [(10, 5, 5), (11, 100, 4), (100, 200, 2), (127, 272, 1)]

    # Residuals of about 2000 turn the correlation by 0.33 to 0.39 of a turn over spacings 10 to
    # 12, so the vectoring CORDIC starts in its second and third quadrants.
    wide = {10: [(20, 30, 3), (21, 33, 2), (10, 60, 1)],
            11: [(22, 0, 2), (23, 140, 3), (11, 143, 2)],
            12: [(24, 250, 3), (25, 253, 20)]}
    updates = [
        [Update(4)],
        [Update(4)],
        [Update(4, drop=1)],
        [Update(9)],
        [Update(9, sent_spacing=0)],
        [Update(9)],
        [Update(9, extra=6)],
        [Update(2), Update(2, first=False)],
        [Update(13)],
        [Update(9, hot=64)],
        [Update(9)],
        [Update(9)],
    ]
    plans = [(sparse if i != 9 else sparse[:2] + [(64, 150, 3)] + sparse[2:], slot_updates)
             for i, slot_updates in enumerate(updates)]
    plans += [(allocations, [Update(spacing)]) for spacing, allocations in sorted(wide.items())]
    descriptors, slots = [], []
    for i, (allocations, slot_updates) in enumerate(plans):
        descriptors.append(descriptor(*allocations))
        slots.append(Slot([((3 * i) % 14, i % 8)], slot_updates))
    return Case(6, 128, init, true, descriptors, slots, watch=(10, 11, 100, 127, 20, 21, 22, 23, 24, 25))


def ring():
    init = [(5, 0x7FFF), (6, -0x8000), (7, 9), (8, -12), (9, 4000), (9, 4100), (50, 1234),
            (127, -7000), (0, 2047), (1, -2048)]
    true = {5: 33500, 6: -33400, 7: 40, 8: -30, 9: 4000, 127: -7100, 0: 2100, 1: -2000}
    allocations = descriptor((5, 10, 20), (6, 30, 20), (7, 50, 10), (8, 60, 10), (9, 100, 30),
                             (127, 130, 10), (0, 200, 10), (1, 210, 10))
    slots = [
        Slot([(0, 0), (3, 1)], [Update(9)]),
        Slot([(0, 2), (10, 3)], [Update(9)]),
    ]
    return Case(8, 200, init, true, [allocations, allocations], slots)


def reset():
    true = {3: 2500, 4: -4000, 5: 8000, 6: -700, 7: 5000}
    init = [(3, 2400), (4, -4100), (5, 7900), (6, -650), (7, 5100)]
    descriptors = [descriptor((3, 0, 40), (4, 40, 40), (5, 100, 60)),
                   descriptor((6, 20, 30), (7, 50, 100), (3, 160, 40))]
    slots = [
        Slot([(0, a) for a in range(4)], [Update(9)]),
        Slot([(5, a) for a in range(4)], [Update(9)]),
    ]
    return Case(8, 64, init, true, descriptors, slots)


def count_limit():
    # Estimate counts of 4096/4095, 4095/4095 and 4095/4097 are all equal once saturated at
    # 4095, so the three slots are rejected for the overflow alone.
    true = {30: 2600, 31: -3300}
    init = [(30, 2500), (31, -3200)]
    allocations = descriptor((30, 20, 40), (31, 60, 30))
    slots = [
        Slot([(0, 0)], [Update(9, extra=4096 - STORE_DEPTH, drop=1)]),
        Slot([(0, 1)], [Update(9, extra=4095 - STORE_DEPTH)]),
        Slot([(0, 2)], [Update(9, extra=4095 - STORE_DEPTH, surplus=2)]),
        Slot([(0, 3)], [Update(9)]),
    ]
    return Case(8, 64, init, true, [allocations] * 4, slots)


def min_level():
    rng = random.Random(13)

    # threshold, zero sums in each neighbourhood, a rejected slot, then fresh accumulators
    first = [Target(2, ZERO), Target(3, 999), Target(4, 1000), Target(5, 1001, 2), Target(6, 5),
             Target(7, CANCEL), Target(8, 20000, 3), Target(9, ZERO), Target(10, 1000, 4),
             Target(11, CANCEL), Target(12, FULL, 2), Target(13, 0)]
    rejected = [Target(3, 30000), Target(6, 1), Target(9, ZERO), Target(14, 2000, 2), Target(15, CANCEL)]
    fresh = [Target(3, 2), Target(6, 3), Target(9, 4), Target(14, ZERO), Target(15, 3, 2), Target(16, CANCEL)]

    # A long pass is judged at 60 throughout, although 120 is written while it runs.
    long_pass = [Target(20, 59), Target(21, 60)]
    for ue in range(22, 120):
        if ue % 17 == 0:
            long_pass.append(Target(ue, ZERO))
        elif ue % 7 == 0:
            long_pass.append(Target(ue, rng.randint(40, 59)))
        else:
            long_pass.append(Target(ue, rng.randint(60, 119), 1 + ue % 2))
    following = [Target(20, 119), Target(21, 120), Target(22, 121), Target(23, ZERO), Target(24, 60),
                 Target(25, 500, 2), Target(26, CANCEL), Target(27, 3000)]

    # the top of the 16-bit compare and of the level range
    top = [Target(2, ZERO), Target(8, 32767), Target(12, FULL)]
    high = [Target(3, ZERO), Target(4, 32767), Target(5, 32768), Target(12, FULL, 3)]
    peak = [Target(8, 38000), Target(12, FULL)]

    # MIN_LEVEL 0 passes everything again, zero sums included
    last = []
    for ue in range(40, 72):
        level = [ZERO, CANCEL, 0, 1, rng.randint(2, 30000)][ue % 5]
        last.append(Target(ue, level, 1 + ue % 3 if level not in (CANCEL, 0) else 1))

    updates = [
        Update(4, targets=first, min_level=((WRITE_BEFORE, 1000),)),
        Update(4, drop=1, targets=rejected),
        Update(2, targets=fresh, min_level=((WRITE_BEFORE, 3),)),
        Update(6, targets=long_pass, min_level=((WRITE_BEFORE, 40), (WRITE_SECOND, 60), (WRITE_PASS, 120))),
        Update(9, targets=following),
        Update(3, targets=top, min_level=((WRITE_BEFORE, 0xFFFF),)),
        Update(5, targets=high, min_level=((WRITE_BEFORE, 0x8000),)),
        Update(7, targets=peak, min_level=((WRITE_BEFORE, 38156),)),
        Update(1, targets=last, min_level=((WRITE_BEFORE, 0), (WRITE_PASS, 0x5AA5))),
    ]

    # Each slot carries the UEs of the update before it, so that its output shows their offsets.
    carried = [[t.ue for t in first]] + [[t.ue for t in update.targets] for update in updates[:-1]]
    descriptors = []
    for ues in carried:
        ues = sorted(set(ues))[:16]
        descriptors.append(descriptor(*[(ue, 16 * i + rng.randint(0, 3), rng.randint(4, 12))
                                        for i, ue in enumerate(ues)]))
    named = sorted({t.ue for update in updates for t in update.targets})
    true = {ue: rng.randint(-3000, 3000) for ue in named}
    init = [(ue, true[ue] + rng.randint(-400, 400)) for ue in named if ue < 30 or ue % 9 == 0]
    slots = [Slot([((2 * i) % 14, (3 * i) % 8)], [update]) for i, update in enumerate(updates)]
    return Case(4, 96, init, true, descriptors, slots)


CASES = {"workload": workload, "stalls": stalls, "desc_limits": desc_limits,
         "estimator": estimator, "ring": ring, "reset": reset, "count_limit": count_limit,
         "min_level": min_level}


# CASE RUN

class Vectors:
    def __init__(self):
        for field in ("config", "bins", "expected", "desc", "ls", "updates", "levels", "init", "offsets",
                      "status"):
            setattr(self, field, [])


def run_case(name, iterations, show_coefficients=False):
    case = CASES[name]()
    rng = random.Random(zlib.crc32(name.encode()))
    channel = Channel(rng, case.true)
    model = Foc(iterations)
    vectors = Vectors()

    # register set-up
    model.write_register(REG_EST_SHIFT, case.est_shift)
    model.write_register(REG_LOOP_GAIN, case.loop_gain)
    for ue, offset in case.init:
        model.write_register(REG_OFFSET + ue, offset)
        vectors.init.append(((ue & 0xFFFF) << 16) | (offset & 0xFFFF))

    for beats in case.descriptors:
        for data, last in beats:
            model.descriptor_beat(data, last)
            vectors.desc.append((last << 64) | data)

    history = {ue: [model.tracked[ue]] for ue in case.watch}
    pending = []
    for slot in case.slots:
        slot_first = len(vectors.bins) // SUBCARRIERS
        for update in pending:
            update[3] = slot_first
        pending = []

        for index, item in enumerate(slot.symbols):
            symbol, antenna = item[0], item[1]
            hot = len(item) > 2
            start = slot.start and index == 0
            user = antenna | symbol << 3 | start << 7
            allocations = model.descriptors[model.slots] if start else model.allocations
            bins, _ = channel.antenna_symbol(allocations, symbol, antenna,
                                             32000.0 if hot else AMPLITUDE, fill=hot or not allocations)
            out = model.antenna_symbol(user, bins)
            if show_coefficients:
                for entry in model.coefficient_table(symbol):
                    print("%s symbol %d user %02x entry %036x" % (name, slot_first + index, user, table_entry(entry)))
            for b, value in enumerate(bins):
                vectors.bins.append((int(b == SUBCARRIERS - 1) << 40) | (user << 32) | pack_iq(value))
            for beat in out:
                vectors.expected.append((beat.last << 40) | (beat.user << 32) | pack_iq(beat.data))

        for update in slot.updates:
            index = len(vectors.updates)
            writes = sorted(update.min_level)
            for when, value in writes:
                if when != WRITE_PASS:
                    model.write_register(REG_MIN_LEVEL, value)
                    vectors.levels.append((index, when, value))
            if update.targets is None:
                beats = channel.ls_update(model.allocations, model.latched, ALL_ANTENNAS, update, model.est_shift)
            else:
                beats = designed_update(rng, update, model.est_shift)
            record = [len(vectors.ls), len(beats), slot_first, 0xFFFF]
            weak = model.weak_count
            for data, user, last in beats:
                model.ls_beat(data, user, last)
                vectors.ls.append((last << 44) | (user << 32) | data)
            vectors.updates.append(record)
            pending.append(record)
            if update.targets is not None:
                print("%s: update %d at MIN_LEVEL %d, %d UEs, %d weak" % (
                    name, index, model.min_level, len(update.targets), model.weak_count - weak))
            for when, value in writes:
                if when == WRITE_PASS:
                    model.write_register(REG_MIN_LEVEL, value)
                    vectors.levels.append((index, when, value))
        for ue in case.watch:
            history[ue].append(model.tracked[ue])

    for ue in case.watch:
        print("%s: UE %d true offset %d, tracked per slot %s" % (
            name, ue, case.true[ue], " ".join(str(value) for value in history[ue])))

    state = model.final_state()
    vectors.config = [len(vectors.bins) // SUBCARRIERS, len(vectors.desc), len(vectors.ls),
                      len(vectors.updates), iterations, case.est_shift, case.loop_gain, len(vectors.init)]
    vectors.offsets = state["offsets"]
    vectors.status = [state["status"], state["reject_count"], state["update_count"]]
    if vectors.levels:
        vectors.config.append(len(vectors.levels))
        vectors.status += [state["min_level"], state["weak_count"]]
    assert state["status"] == model.read_register(REG_STATUS)
    assert state["weak_count"] == model.read_register(REG_WEAK_COUNT)
    assert state["update_count"] == model.read_register(REG_UPDATE_COUNT)
    assert state["reject_count"] == model.read_register(REG_REJECT_COUNT)
    return vectors


# FILES

FILES = [
    ("config.hex", "config", 32),
    ("bins.hex", "bins", 41),
    ("expected.hex", "expected", 41),
    ("desc.hex", "desc", 65),
    ("ls.hex", "ls", 45),
    ("updates.hex", "updates", 64),
    ("levels.hex", "levels", 48),
    ("init_offsets.hex", "init", 32),
    ("final_offsets.hex", "offsets", 16),
    ("final_status.hex", "status", 16),
]


def write_case(name, iterations, vectors, cases):
    folder = os.path.join(cases, name)
    os.makedirs(folder, exist_ok=True)
    header = "// generated by python3 model/gen_vectors.py --case %s --iterations %d\n" % (name, iterations)
    for filename, field, bits in FILES:
        values = getattr(vectors, field)
        if field == "levels" and not values:
            continue
        if field == "updates":
            values = [(a << 48) | (b << 32) | (c << 16) | d for a, b, c, d in values]
        if field == "levels":
            values = [(a << 32) | (b << 16) | c for a, b, c in values]
        digits = (bits + 3) // 4
        with open(os.path.join(folder, filename), "w") as handle:
            handle.write(header)
            handle.writelines("%0*x\n" % (digits, value) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Write the test vector folders under tests/cases.")
    parser.add_argument("--case", choices=sorted(CASES), help="write one case only")
    parser.add_argument("--iterations", type=int, choices=(1, 2), default=1)
    parser.add_argument("--coefficients", action="store_true",
                        help="print the coefficient table entries of every antenna-symbol")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives the case folders (default tests/cases)")
    args = parser.parse_args()
    for name in [args.case] if args.case else CASES:
        vectors = run_case(name, args.iterations, args.coefficients)
        write_case(name, args.iterations, vectors, args.out)
        print("%s: %d antenna-symbols, %d descriptor beats, %d LS beats, %d updates, status %s" % (
            name, vectors.config[0], vectors.config[1], vectors.config[2], vectors.config[3],
            " ".join("%04x" % value for value in vectors.status)))


if __name__ == "__main__":
    main()
