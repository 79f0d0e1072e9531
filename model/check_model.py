#!/usr/bin/env python3
import math
import os
import random
import sys

import gen_vectors
from foc_model import (Allocation, Foc, SUBCARRIERS, LEVEL_SHIFT, REG_EST_SHIFT, REG_LOOP_GAIN,
                       REG_MIN_LEVEL, REG_OFFSET, cancel, descriptor_word, reorder, unpack_iq, vector)
from gen_vectors import (CANCEL, ZERO, Channel, Target, Update, WRITE_PASS, designed_update,
                         ls_user)

TRUE = {3: 3277, 7: -5243, 9: 1311, 12: 9830, 20: -1966, 33: 6554, 60: 700}
ALLOCATIONS = [Allocation(3, 0, 30), Allocation(7, 30, 30), Allocation(9, 60, 20),
               Allocation(12, 90, 50), Allocation(20, 150, 50), Allocation(33, 200, 60),
               Allocation(60, 262, 11)]
results = []


def check(condition, text):
    print("%s: %s" % ("pass" if condition else "FAIL", text))
    results.append(bool(condition))


def send_descriptor(model, allocations):
    for i, a in enumerate(allocations):
        model.descriptor_beat(descriptor_word(a.ue, a.first, a.count), int(i == len(allocations) - 1))


def error_db(out, reference):
    error = power = 0.0
    for value, sent in zip(out, reference):
        if sent is not None:
            error += abs(complex(*value) - sent) ** 2
            power += abs(sent) ** 2
    return 10 * math.log10(error / power)


# COMPENSATION ERROR

def compensation(neighbours):
    gen_vectors.NEIGHBOURS = neighbours
    channel = Channel(random.Random(5), TRUE)
    models = {iterations: Foc(iterations) for iterations in (1, 2)}
    for model in models.values():
        for ue, offset in TRUE.items():
            model.write_register(REG_OFFSET + ue, offset)
        send_descriptor(model, ALLOCATIONS)

    sums = {"none": [], "derotation": [], "ITERATIONS = 1": [], "ITERATIONS = 2": []}
    for index, symbol in enumerate((0, 4, 9, 13)):
        bins, reference = channel.antenna_symbol(ALLOCATIONS, symbol, index)
        user = index | symbol << 3 | (index == 0) << 7
        outputs = {n: [beat.data for beat in model.antenna_symbol(user, bins)] for n, model in models.items()}
        y = reorder(bins)
        sums["none"].append(error_db(y, reference))
        sums["derotation"].append(error_db(cancel(y, models[2].coefficient_table(symbol), 0), reference))
        sums["ITERATIONS = 1"].append(error_db(outputs[1], reference))
        sums["ITERATIONS = 2"].append(error_db(outputs[2], reference))
    figures = {name: sum(values) / len(values) for name, values in sums.items()}
    print("error against the sent symbols, leakage over +-%d neighbours: %s" % (
        neighbours, ", ".join("%s %.1f dB" % item for item in figures.items())))
    gen_vectors.NEIGHBOURS = 8
    return figures


def check_compensation():
    wide = compensation(8)
    check(wide["ITERATIONS = 1"] < wide["derotation"] < wide["none"]
          and wide["ITERATIONS = 2"] < wide["derotation"],
          "cancellation lowers the error below derotation alone (+-8 neighbours)")
    near = compensation(1)
    check(near["ITERATIONS = 2"] < near["ITERATIONS = 1"] - 6 < near["derotation"] - 12,
          "each iteration gains at least 6 dB when only the nearest neighbours leak")


# BYPASS

def check_bypass():
    channel = Channel(random.Random(6), TRUE)
    for iterations in (1, 2):
        model = Foc(iterations)
        for ue, offset in TRUE.items():
            model.write_register(REG_OFFSET + ue, offset)
        gapped = [a for a in ALLOCATIONS if a.ue in (3, 12, 33)]
        send_descriptor(model, gapped)
        bins, reference = channel.antenna_symbol(gapped, 7, 2, fill=True)
        out = model.antenna_symbol(2 | 7 << 3 | 1 << 7, bins)
        y = reorder(bins)
        free = [f for f in range(SUBCARRIERS) if reference[f] is None]
        changed = sum(out[f].data != y[f] for f in free)
        check(changed == 0 and len(free) > 1000,
              "ITERATIONS = %d: %d unallocated subcarriers pass unchanged (%d changed)" % (
                  iterations, len(free), changed))


# OFFSET LOOP

def run_slot(model, channel, allocations, update):
    send_descriptor(model, allocations)
    symbol = model.slots % 14
    bins, _ = channel.antenna_symbol(allocations, symbol, 0)
    model.antenna_symbol(symbol << 3 | 1 << 7, bins)
    for data, user, last in channel.ls_update(model.allocations, model.latched, range(8), update,
                                              model.est_shift):
        model.ls_beat(data, user, last)


def check_loop():
    true = {10: 2500, 11: -1800, 12: 400}
    allocations = [Allocation(10, 20, 10), Allocation(11, 40, 6), Allocation(12, 100, 4)]
    model = Foc(2)
    model.write_register(REG_LOOP_GAIN, 64)
    channel = Channel(random.Random(8), true)
    errors = []
    for _ in range(60):
        run_slot(model, channel, allocations, Update(4))
        errors.append([model.tracked[ue] - true[ue] for ue in true])
    largest = [max(abs(error) for error in slot) for slot in errors]
    print("largest offset error after slots 1, 2, 4, 8, 16, 60: %s (2^-16 spacing)" % (
        " ".join(str(largest[n - 1]) for n in (1, 2, 4, 8, 16, 60))))
    first_ratio = largest[1] / largest[0]
    check(0.6 < first_ratio < 0.9, "error falls by %.2f per slot at gain 0.25" % first_ratio)
    settled = [error for slot in errors[-20:] for error in slot]
    bias = sum(settled) / len(settled)
    check(max(abs(error) for error in settled) <= 20 and abs(bias) <= 4,
          "loop settles on the true offset: last 20 slots within %d LSB, mean error %.1f LSB" % (
              max(abs(error) for error in settled), bias))


# REJECTED SLOTS

def check_rejection():
    true = {10: 2500, 11: -1800}
    allocations = [Allocation(10, 20, 10), Allocation(11, 40, 6)]
    for name, bad in (("count mismatch", Update(4, drop=3)), ("spacing 0", Update(4, sent_spacing=0)),
                      ("store overflow", Update(4, extra=2)), ("no first symbol", Update(4, first=False))):
        clean, tested = Foc(2), Foc(2)
        for model in (clean, tested):
            model.write_register(REG_OFFSET + 10, 1000)
            run_slot(model, Channel(random.Random(9), true), allocations, Update(4))
        before = list(tested.tracked)
        run_slot(tested, Channel(random.Random(10), true), allocations, bad)
        untouched = tested.tracked == before and all(acc == (0, 0) for acc in tested.acc)
        for model in (clean, tested):
            run_slot(model, Channel(random.Random(11), true), allocations, Update(4))
        check(untouched and tested.tracked == clean.tracked and tested.reject_count == 1,
              "%s: the rejected slot leaves no trace (status %02x)" % (name, tested.status))


# LEVEL GATE

def gate_slot(model, targets, spacing=4, drop=0, seed=1):
    update = Update(spacing, drop=drop, targets=targets)
    for data, user, last in designed_update(random.Random(seed), update, model.est_shift):
        model.ls_beat(data, user, last)


def check_level_range():
    corners = [(x, y) for x in (-1 << 23, (1 << 23) - 1, 0) for y in (-1 << 23, (1 << 23) - 1, 0)
               if (x, y) != (0, 0)]
    finals = [vector(x, y)[1] for x, y in corners]
    check(all(0 < x < 1 << 25 for x in finals),
          "CORDIC x stays within 1 to 2^25 - 1 at the corners of the 24-bit sums; largest level %d"
          % (max(finals) >> LEVEL_SHIFT))


def check_threshold():
    for threshold in (1, 1000, 32768):
        model = Foc(1)
        model.write_register(REG_EST_SHIFT, 4)
        model.write_register(REG_LOOP_GAIN, 128)
        model.write_register(REG_MIN_LEVEL, threshold)
        gate_slot(model, [Target(20, threshold - 1), Target(21, threshold), Target(22, threshold + 1)])
        moved = [model.tracked[ue] != 0 for ue in (20, 21, 22)]
        check(model.weak_count == 1 and moved == [False, True, True],
              "MIN_LEVEL %d: level %d is skipped and counted, %d and %d update" % (
                  threshold, threshold - 1, threshold, threshold + 1))


def check_zero_sums():
    model = Foc(1)
    model.write_register(REG_EST_SHIFT, 4)
    model.write_register(REG_MIN_LEVEL, 50)
    gate_slot(model, [Target(1, 5000), Target(2, ZERO), Target(3, 10), Target(4, CANCEL), Target(5, ZERO)])
    check(model.weak_count == 4, "zero sums after a strong UE and after a weak one are both counted")
    model.write_register(REG_MIN_LEVEL, 0)
    gate_slot(model, [Target(1, 5000), Target(2, ZERO), Target(4, CANCEL)])
    check(model.weak_count == 4, "with MIN_LEVEL 0 nothing is counted, zero sums included")


def check_rejected_gate():
    clean, tested = Foc(1), Foc(1)
    for model in (clean, tested):
        model.write_register(REG_EST_SHIFT, 4)
        model.write_register(REG_MIN_LEVEL, 100)
        model.write_register(REG_OFFSET + 7, 500)
    gate_slot(tested, [Target(6, 99), Target(7, 4000), Target(8, ZERO)], drop=1)
    untouched = (tested.weak_count == 0 and tested.tracked == clean.tracked
                 and all(acc == (0, 0) for acc in tested.acc))
    for model in (clean, tested):
        gate_slot(model, [Target(6, 150), Target(7, 99)], seed=2)
    check(untouched and tested.tracked == clean.tracked and tested.weak_count == clean.weak_count == 1,
          "a rejected slot counts no UE, moves no offset and leaves no sum behind")


def check_weak_saturation():
    model = Foc(1)
    model.write_register(REG_MIN_LEVEL, 1)
    beats = [(0, ls_user(ue, 0, 1), int(ue == 127)) for ue in range(128)]
    beats += [(0, ls_user(ue, 1, 1), int(ue == 127)) for ue in range(128)]
    for _ in range(513):
        for data, user, last in beats:
            model.ls_beat(data, user, last)
    check(model.weak_count == 0xFFFF and model.update_count == 513,
          "WEAK_COUNT stops at FFFF after %d zero-sum UEs" % (513 * 128))


# VECTOR REPLAY

def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay(folder):
    """Run a case from its files alone, with every update sent as early as the bench may."""
    config = read_hex(folder, "config.hex")
    bins = read_hex(folder, "bins.hex")
    desc = read_hex(folder, "desc.hex")
    ls = read_hex(folder, "ls.hex")
    updates = read_hex(folder, "updates.hex")
    levels = read_hex(folder, "levels.hex") if len(config) > 8 and config[8] else []
    model = Foc(config[4])
    model.write_register(REG_EST_SHIFT, config[5])
    model.write_register(REG_LOOP_GAIN, config[6])
    for word in read_hex(folder, "init_offsets.hex"):
        model.write_register(REG_OFFSET + (word >> 16), word & 0xFFFF)
    for word in desc:
        model.descriptor_beat(word & ((1 << 64) - 1), word >> 64)

    out = []
    for symbol in range(config[0]):
        for k, word in enumerate(updates):
            if (word & 0xFFFF) == symbol and model.update_count < k + 1:
                return None
        beats = bins[symbol * SUBCARRIERS:(symbol + 1) * SUBCARRIERS]
        user = (beats[0] >> 32) & 0xFF
        for beat in model.antenna_symbol(user, [unpack_iq(word) for word in beats]):
            out.append((beat.last << 40) | (beat.user << 32) | ((beat.data[0] & 0xFFFF) << 16)
                       | (beat.data[1] & 0xFFFF))
        for k, word in enumerate(updates):
            if (word >> 16) & 0xFFFF == symbol:
                for entry in levels:
                    if entry >> 32 == k and (entry >> 16) & 0xFFFF != WRITE_PASS:
                        model.write_register(REG_MIN_LEVEL, entry & 0xFFFF)
                first, count = word >> 48, (word >> 32) & 0xFFFF
                for beat in ls[first:first + count]:
                    model.ls_beat(beat & 0xFFFFFFFF, (beat >> 32) & 0xFFF, beat >> 44)
                for entry in levels:
                    if entry >> 32 == k and (entry >> 16) & 0xFFFF == WRITE_PASS:
                        model.write_register(REG_MIN_LEVEL, entry & 0xFFFF)

    # A case without level writes must end with MIN_LEVEL and WEAK_COUNT at 0.
    state = model.final_state()
    status = [state["status"], state["reject_count"], state["update_count"], state["min_level"],
              state["weak_count"]]
    expected_status = read_hex(folder, "final_status.hex")
    expected_status += [0] * (len(status) - len(expected_status))
    return (out == read_hex(folder, "expected.hex") and state["offsets"] == read_hex(folder, "final_offsets.hex")
            and status == expected_status)


def check_vectors():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for name in sorted(gen_vectors.CASES):
        folder = os.path.join(cases, name)
        check(os.path.isdir(folder) and replay(folder), "tests/cases/%s replays bit-exact from its files" % name)


def main():
    check_compensation()
    check_bypass()
    check_loop()
    check_rejection()
    check_level_range()
    check_threshold()
    check_zero_sums()
    check_rejected_gate()
    check_weak_saturation()
    check_vectors()
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
