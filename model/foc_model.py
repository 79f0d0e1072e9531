from collections import namedtuple

SUBCARRIERS = 3276
PRBS = 273
WORDS = SUBCARRIERS // 4
UES = 128
MAX_ALLOCATIONS = 16
STORE_DEPTH = 2184
COUNT_LIMIT = 4095

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
KINV = 39797
PI_Q16 = 205887
QUARTER = 1 << 18
SMALL_OFFSET = 2048
RECIP = [0, 61231, 30615, 20410, 15308, 12246, 10205, 8747, 7654,
         6803, 6123, 5566, 5103, 4710, 4374, 4082]
LEVEL_SHIFT = 9
COUNTER_LIMIT = 0xFFFF

REG_ID = 0x00
REG_EST_SHIFT = 0x01
REG_LOOP_GAIN = 0x02
REG_STATUS = 0x03
REG_REJECT_COUNT = 0x04
REG_UPDATE_COUNT = 0x05
REG_MIN_LEVEL = 0x08
REG_WEAK_COUNT = 0x09
REG_OFFSET = 0x80
ID_VALUE = 0xF0C1

STATUS_LS_MISMATCH = 1 << 0
STATUS_LS_OVERFLOW = 1 << 1
STATUS_DESC_ERROR = 1 << 2
STATUS_DESC_OVERFLOW = 1 << 3
STATUS_LS_SPACING = 1 << 4

Allocation = namedtuple("Allocation", "ue first count")
Coefficients = namedtuple(
    "Coefficients", "first_f last_f d bp_inner bp_edge bm_inner bm_edge")
Beat = namedtuple("Beat", "last user data")


# FIXED POINT

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def pack_iq(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unpack_iq(word):
    return wrap(word >> 16, 16), wrap(word, 16)


# CORDIC

def rotate(x, y, z):
    """Rotate (x, y) by z in 2^-20 turn; the result carries the CORDIC gain."""
    z = wrap(z, 20)
    if z >= QUARTER:
        x, y, z = -y, x, z - QUARTER
    elif z < -QUARTER:
        x, y, z = y, -x, z + QUARTER
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return x, y


def vector(x, y):
    """Angle of (x, y) in 2^-16 turn, and the final x, which is K |(x, y)| as truncated."""
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER
        else:
            x, y, z = -y, x, -QUARTER
    else:
        z = 0
    for i, step in enumerate(ATAN):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return wrap(rnd(z, 4), 16), x


# COEFFICIENT GENERATOR

def offset_terms(offset):
    """Slot terms (g, hp, hm) of one offset, all Q14."""
    p = rnd(offset * PI_Q16, 16)
    s = rotate(KINV, 0, offset << 3)[1]
    # The CORDIC sine is a few LSB off near zero, which would put p / s out by
    # several percent for small offsets, so g is held at 1.0 below |e| = 2048.
    if abs(offset) < SMALL_OFFSET:
        g = 16384
    else:
        g = min(32767, (abs(p) << 14) // abs(s))
    hp = sign(s) * ((abs(s) << 14) // (PI_Q16 - p))
    hm = sign(s) * ((abs(s) << 14) // (PI_Q16 + p))
    return g, hp, hm


def symbol_phase(offset, symbol):
    return wrap(rnd(offset * (2400 + 4384 * symbol), 8), 20)


def c12(pair):
    return sat(rnd(pair[0], 4), 12), sat(rnd(pair[1], 4), 12)


def adjacent(lower, upper):
    return upper.first == lower.first + lower.count


def coefficients(allocations, offsets, symbol):
    terms = [offset_terms(offset) for offset in offsets]
    phases = [symbol_phase(offset, symbol) for offset in offsets]
    table = []
    for a, allocation in enumerate(allocations):
        g, hp, hm = terms[a]
        d = c12(rotate(rnd(g * KINV, 16), 0, wrap(-phases[a], 20)))
        bp_inner = (sat(rnd(-(g * hp), 18), 12), 0)
        bm_inner = (sat(rnd(g * hm, 18), 12), 0)

        bp_edge = (0, 0)
        if a > 0 and adjacent(allocations[a - 1], allocation):
            leak = rnd(-(g * terms[a - 1][1]) * KINV, 30)
            bp_edge = c12(rotate(leak, 0, wrap(phases[a - 1] - phases[a], 20)))

        bm_edge = (0, 0)
        if a + 1 < len(allocations) and adjacent(allocation, allocations[a + 1]):
            leak = rnd(g * terms[a + 1][2] * KINV, 30)
            bm_edge = c12(rotate(leak, 0, wrap(phases[a + 1] - phases[a], 20)))

        first_f = 12 * allocation.first
        last_f = 12 * (allocation.first + allocation.count) - 1
        table.append(Coefficients(first_f, last_f, d, bp_inner, bp_edge,
                                  bm_inner, bm_edge))
    return table


def table_entry(entry):
    """Pack one allocation into the 144-bit coefficient table format."""
    fields = [entry.first_f, entry.last_f]
    for pair in (entry.d, entry.bp_inner, entry.bp_edge, entry.bm_inner, entry.bm_edge):
        fields.extend(pair)
    word = 0
    for field in fields:
        word = (word << 12) | (field & 0xFFF)
    return word


# REORDER

def frequency_index(b):
    return (b + 1638) % SUBCARRIERS


def bank_address(f):
    """(macro, row, lane) of subcarrier f."""
    word = f // 4
    return word >> 8, word & 0xFF, f % 4


def reorder(bins):
    bank = [[[None] * 4 for _ in range(256)] for _ in range(4)]
    for b, value in enumerate(bins):
        macro, row, lane = bank_address(frequency_index(b))
        bank[macro][row][lane] = value
    return [bank[w >> 8][w & 0xFF][lane] for w in range(WORDS) for lane in range(4)]


# CANCELLATION

def coefficient_map(table):
    d = [(1024, 0)] * SUBCARRIERS
    bp = [(0, 0)] * SUBCARRIERS
    bm = [(0, 0)] * SUBCARRIERS
    for entry in table:
        for f in range(entry.first_f, entry.last_f + 1):
            d[f] = entry.d
            bp[f] = entry.bp_inner
            bm[f] = entry.bm_inner
        bp[entry.first_f] = entry.bp_edge
        bm[entry.last_f] = entry.bm_edge
    return d, bp, bm


def cancel(y, table, iterations):
    d, bp, bm = coefficient_map(table)

    x0 = []
    for (dr, di), (yr, yi) in zip(d, y):
        x0.append((sat(rnd(dr * yr - di * yi, 10), 16),
                   sat(rnd(dr * yi + di * yr, 10), 16)))

    x = x0
    zero = (0, 0)
    for _ in range(iterations):
        previous = [zero] + x + [zero]
        x = []
        for k in range(SUBCARRIERS):
            lr, li = previous[k]
            ur, ui = previous[k + 2]
            pr, pi = bp[k]
            mr, mi = bm[k]
            sum_re = pr * lr - pi * li + mr * ur - mi * ui
            sum_im = pr * li + pi * lr + mr * ui + mi * ur
            x.append((sat(rnd((x0[k][0] << 10) - sum_re, 10), 16),
                      sat(rnd((x0[k][1] << 10) - sum_im, 10), 16)))
    return x


# DESCRIPTORS

def descriptor_fields(data):
    return Allocation(data & 0x7F, (data >> 7) & 0x1FF, (data >> 16) & 0x1FF), (data >> 25) & 1


def descriptor_word(ue, first, count, valid=1):
    return (ue & 0x7F) | ((first & 0x1FF) << 7) | ((count & 0x1FF) << 16) | (valid << 25)


class DescriptorIntake:
    def __init__(self):
        self.kept = []
        self.status = 0

    def beat(self, data, last):
        """Parse one beat; returns the finished allocation list at tlast, else None."""
        allocation, valid = descriptor_fields(data)
        if valid:
            previous_end = self.kept[-1].first + self.kept[-1].count if self.kept else 0
            if len(self.kept) == MAX_ALLOCATIONS:
                self.status |= STATUS_DESC_OVERFLOW
            elif (allocation.count == 0 or allocation.first + allocation.count > PRBS
                  or allocation.first < previous_end):
                self.status |= STATUS_DESC_ERROR
            else:
                self.kept.append(allocation)
        if not last:
            return None
        finished, self.kept = self.kept, []
        return finished


# BLOCK

class Foc:
    def __init__(self, iterations=2):
        self.iterations = iterations
        self.est_shift = 8
        self.loop_gain = 64
        self.min_level = 0
        self.status = 0
        self.reject_count = 0
        self.update_count = 0
        self.weak_count = 0

        self.tracked = [0] * UES
        self.acc = [(0, 0)] * UES
        self.touched = set()
        self.store = [(0, 0)] * STORE_DEPTH
        self.first_count = 0
        self.second_count = 0
        self.count1 = None
        self.overflow = False

        self.intake = DescriptorIntake()
        self.descriptors = []
        self.slots = 0
        self.allocations = []
        self.latched = []

    # REGISTERS

    def write_register(self, address, data):
        data &= 0xFFFF
        if address == REG_EST_SHIFT:
            self.est_shift = data & 0xF
        elif address == REG_LOOP_GAIN:
            self.loop_gain = data & 0xFF
        elif address == REG_MIN_LEVEL:
            self.min_level = data
        elif address == REG_STATUS:
            self.status &= ~data
            self.intake.status &= ~data
        elif address >= REG_OFFSET:
            self.tracked[address - REG_OFFSET] = wrap(data, 16)

    def read_register(self, address):
        if address >= REG_OFFSET:
            return self.tracked[address - REG_OFFSET] & 0xFFFF
        return {
            REG_ID: ID_VALUE,
            REG_EST_SHIFT: self.est_shift,
            REG_LOOP_GAIN: self.loop_gain,
            REG_STATUS: self.status | self.intake.status,
            REG_REJECT_COUNT: self.reject_count,
            REG_UPDATE_COUNT: self.update_count,
            REG_MIN_LEVEL: self.min_level,
            REG_WEAK_COUNT: self.weak_count,
        }.get(address, 0)

    # DESCRIPTORS

    def descriptor_beat(self, data, last):
        finished = self.intake.beat(data, last)
        if finished is not None:
            self.descriptors.append(finished)

    # BIN STREAM

    def start_slot(self):
        if self.slots >= len(self.descriptors):
            raise RuntimeError("slot %d starts without a descriptor" % self.slots)
        self.allocations = self.descriptors[self.slots]
        self.latched = [self.tracked[a.ue] for a in self.allocations]
        self.slots += 1

    def antenna_symbol(self, user, bins):
        """Cancel one antenna-symbol; bins are (I, Q) pairs in FFT order."""
        if len(bins) != SUBCARRIERS:
            raise ValueError("an antenna-symbol has %d bins" % SUBCARRIERS)
        if user >> 7 & 1:
            self.start_slot()
        table = coefficients(self.allocations, self.latched, (user >> 3) & 0xF)
        out = cancel(reorder(bins), table, self.iterations)
        return [Beat(int(f == SUBCARRIERS - 1), user, value) for f, value in enumerate(out)]

    def coefficient_table(self, symbol):
        return coefficients(self.allocations, self.latched, symbol)

    # ESTIMATOR

    def ls_beat(self, data, user, last):
        estimate = unpack_iq(data)
        ue = user & 0x7F
        # The counts saturate at COUNT_LIMIT as the block's 12-bit counters do, so the
        # mismatch check compares saturated counts.
        if (user >> 7) & 1:
            self.second_symbol(self.second_count, ue, estimate)
            self.second_count = min(COUNT_LIMIT, self.second_count + 1)
            if last:
                count2, self.second_count = self.second_count, 0
                self.slot_end(count2, (user >> 8) & 0xF)
        else:
            self.first_symbol(self.first_count, estimate)
            self.first_count = min(COUNT_LIMIT, self.first_count + 1)
            if last:
                self.count1, self.first_count = self.first_count, 0

    def first_symbol(self, count, estimate):
        if count < STORE_DEPTH:
            self.store[count] = estimate
        else:
            self.overflow = True
            self.status |= STATUS_LS_OVERFLOW

    def second_symbol(self, count, ue, estimate):
        if count >= (self.count1 or 0) or count >= STORE_DEPTH:
            return
        e1r, e1i = self.store[count]
        e2r, e2i = estimate
        product_re = e2r * e1r + e2i * e1i
        product_im = e2i * e1r - e2r * e1i
        acc_re, acc_im = self.acc[ue]
        self.acc[ue] = (sat(acc_re + (product_re >> self.est_shift), 24),
                        sat(acc_im + (product_im >> self.est_shift), 24))
        self.touched.add(ue)

    def slot_end(self, count2, spacing):
        mismatch = count2 != (self.count1 or 0)
        accepted = not (mismatch or self.overflow or spacing == 0)

        # The whole pass is one event of the model, so it sees one MIN_LEVEL as the block's
        # registered copy does. A ring write lands before or after it, never inside.
        for ue in sorted(self.touched):
            if accepted:
                meas, level = self.measure(ue, spacing)
                if level >= self.min_level:
                    self.tracked[ue] = sat(self.tracked[ue] + rnd(self.loop_gain * meas, 8), 16)
                else:
                    self.weak_count = min(COUNTER_LIMIT, self.weak_count + 1)
            self.acc[ue] = (0, 0)

        if not accepted:
            if mismatch:
                self.status |= STATUS_LS_MISMATCH
            if self.overflow:
                self.status |= STATUS_LS_OVERFLOW
            if spacing == 0:
                self.status |= STATUS_LS_SPACING
            self.reject_count = min(COUNTER_LIMIT, self.reject_count + 1)

        self.touched = set()
        self.count1 = None
        self.overflow = False
        self.update_count = (self.update_count + 1) & 0xFFFF

    def measure(self, ue, spacing):
        """Residual and level of one UE's accumulated vector."""
        acc_re, acc_im = self.acc[ue]
        if (acc_re, acc_im) == (0, 0):
            return 0, 0
        angle, x = vector(acc_re, acc_im)
        return rnd(angle * RECIP[spacing], 16), x >> LEVEL_SHIFT

    # EVENTS

    def run(self, events):
        """Process ("ring", address, data), ("desc", [(data, last)]), ("symbol", user, bins)
        and ("ls", [(data, user, last)]) events in order; return output beats."""
        out = []
        for event in events:
            kind = event[0]
            if kind == "ring":
                self.write_register(event[1], event[2])
            elif kind == "desc":
                for data, last in event[1]:
                    self.descriptor_beat(data, last)
            elif kind == "symbol":
                out.extend(self.antenna_symbol(event[1], event[2]))
            elif kind == "ls":
                for data, user, last in event[1]:
                    self.ls_beat(data, user, last)
            else:
                raise ValueError("unknown event %r" % (kind,))
        return out

    def final_state(self):
        return {
            "status": self.read_register(REG_STATUS),
            "reject_count": self.reject_count,
            "update_count": self.update_count,
            "min_level": self.min_level,
            "weak_count": self.weak_count,
            "offsets": [value & 0xFFFF for value in self.tracked],
        }
