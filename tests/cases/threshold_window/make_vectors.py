#!/usr/bin/env python3
# Read-out window vectors

import argparse
import os
import sys

MODEL_DIR = "model"
OUT_DIR = "tests/cases/threshold_window"

LEAD_LINES = 300
LEAD_AMPLITUDE = (200, 150)
FIRST_WORDS = 64

# the model's lines either side of a check over which the thresholds must not move
STEADY_LINES = 150

# event kinds in bits [63:60] of an event word
EVENT_EPOCH = 1
EVENT_ARM = 2
EVENT_CHECK = 3
EVENT_SAMP_RESET = 4

DATA_WORDS = {EVENT_EPOCH: 0, EVENT_ARM: 3, EVENT_CHECK: 2, EVENT_SAMP_RESET: 0}


def subband_control(shift, hold):
    return (shift & 7) | (int(hold) << 8)


def pair(real, imaginary):
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16


def separator_word(wr, wi):
    return (wr & 0x3FFF) | (wi & 0x3FFF) << 16


# The bench draws the same sequence, so only the seed is stored.
class Xorshift:

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def draw(self, amplitude):
        return self.next() % (2 * amplitude + 1) - amplitude


def sample(rng, amplitude):
    i_re = rng.draw(amplitude[0])
    i_im = rng.draw(amplitude[1])
    return i_re, i_im, i_re >> 1, -(i_im >> 2)


# one epoch interval: its length in lines, input amplitudes and actions at line offsets
class Second:

    def __init__(self, lines, amplitude):
        self.lines = lines
        self.amplitude = amplitude
        self.arms = {}
        self.checks = []
        self.samp_reset = None

    def arm(self, offset, shift, hold, usb, lsb):
        self.arms[offset] = (subband_control(shift, hold), usb, lsb)
        return self

    def check(self, offset):
        self.checks.append(offset)
        return self

    # clk_samp reset before the sample at offset, with idle lines while low and after
    def reset_at(self, offset, low_lines, after_lines):
        self.samp_reset = (offset, low_lines, after_lines)
        return self


def power_up_writes(model):
    writes = []

    # identity resampler in bank 1: tap 0 near 1.0, the rest 0
    for word in range(model.COEF_WORDS):
        writes.append((0x800 + 4 * word, 0x7FFF if word % 2 == 0 else 0))
    writes += [
        (model.REGISTERS["SEP_USB"], separator_word(8191, 0)),
        (model.REGISTERS["SEP_LSB"], separator_word(4096, 0)),
        (model.REGISTERS["BANK_SELECT"], 1),
        (model.REGISTERS["SUB_CTRL"], subband_control(2, False)),
        (model.REGISTERS["THRESH_USB"], pair(70, 90)),
        (model.REGISTERS["THRESH_LSB"], pair(110, 50)),
        (model.REGISTERS["ARM"], 0x1F),
    ]
    return writes


def signature(words):
    value = 0
    for epoch, data in words:
        value = ((value << 1) | (value >> 31)) & 0xFFFFFFFF
        value ^= data
    return value


def build(model, seconds, seed, tail_lines):
    dut = model.SumbawaModel()
    config = power_up_writes(model)
    for address, value in config:
        if dut.write_register(address, value) != model.OKAY:
            raise ValueError("power-up write to 0x%03x refused" % address)

    def active():
        return (dut.read_register(model.REGISTERS["THRESH_ACTIVE_USB"])[1],
                dut.read_register(model.REGISTERS["THRESH_ACTIVE_LSB"])[1])

    rng = Xorshift(seed)
    events = []
    values = []
    checks = []
    first_word = []
    cut = []
    line = 0

    def present(epoch, amplitude):
        nonlocal line
        dut.step(1, 1, epoch, *sample(rng, amplitude))
        values.append(active())
        line += 1

    def idle(count):
        nonlocal line
        for _ in range(count):
            values.append(active())
            line += 1

    for _ in range(LEAD_LINES):
        present(0, LEAD_AMPLITUDE)

    for number, second in enumerate(seconds):
        first_word.append(tuple(len(dut.words(name)) for name in model.SIDEBANDS))
        cut.append(second.samp_reset is not None)
        events.append((EVENT_EPOCH, line, second.amplitude[0] << 16 | second.amplitude[1], []))
        for offset in range(second.lines):
            if second.samp_reset and offset == second.samp_reset[0]:
                _, low_lines, after_lines = second.samp_reset
                events.append((EVENT_SAMP_RESET, line, low_lines << 16 | after_lines, []))
                dut.reset_samp()
                idle(low_lines + after_lines + 2)
            if offset in second.arms:
                words = list(second.arms[offset])
                for name, value in zip(("SUB_CTRL", "THRESH_USB", "THRESH_LSB"), words):
                    if dut.write(name, value) != model.OKAY:
                        raise ValueError("second %d: group 4 write refused" % number)
                dut.arm(0x10)
                events.append((EVENT_ARM, line, 0, words))
            if offset in second.checks:
                checks.append(line)
                events.append((EVENT_CHECK, line, 0, list(active())))
            present(int(offset == 0), second.amplitude)

    # a tail after the last epoch, at the last second's amplitude
    for _ in range(tail_lines):
        present(0, seconds[-1].amplitude)
    first_word.append(tuple(len(dut.words(name)) for name in model.SIDEBANDS))

    # every check must meet thresholds that stand still around it
    for at in checks:
        if any(value != values[at] for value in values[max(0, at - STEADY_LINES):at + STEADY_LINES]):
            raise ValueError("check at line %d meets a threshold change" % at)

    # words of each second, from its epoch word to the next
    records = []
    for number in range(len(seconds)):
        record = []
        for side, name in enumerate(model.SIDEBANDS):
            words = dut.words(name)[first_word[number][side]:first_word[number + 1][side]]
            if not words or not words[0][0]:
                raise ValueError("second %d: %s words do not begin with an epoch word" % (number, name))
            record.append(words)
        records.append(record)
    return config, events, line, records, cut


def write_case(path, tool, seed, config, events, line_count, records, cut):
    words = [len(config), len(events), line_count, len(records), seed,
             LEAD_AMPLITUDE[0] << 16 | LEAD_AMPLITUDE[1]]
    words += [address << 32 | value for address, value in config]
    for kind, line, argument, data in events:
        words.append(kind << 60 | line << 32 | argument)
        words += data
    for record, skipped in zip(records, cut):
        words.append(int(not skipped))
        words += [len(side) for side in record]
        words += [signature(side) for side in record]
        for side in record:
            first = [int(epoch) << 32 | data for epoch, data in side[:FIRST_WORDS]]
            words += first + [0] * (FIRST_WORDS - len(first))
    with open(path, "w") as handle:
        handle.write("// generated by %s from the reference model; do not edit\n" % tool)
        for word in words:
            handle.write("%016x\n" % word)
    return len(words)


# Seconds of 75 (1000 + j) accepted samples put the epoch at s = 64 j of the window
# that opens at the wrap of s.
def late_64_case():
    return [
        Second(75 * 1001, (300, 200)).check(40000),
        Second(3000, (150, 350)).check(150).check(700),
        Second(2400, (420, 120)).check(700),
    ]


def late_256_case():
    return [
        Second(75 * 1004, (260, 310)).check(40000).arm(60000, 0, False, pair(41, 42), pair(43, 44)),
        Second(3000, (380, 90)).check(150).check(700),
        Second(2400, (120, 400)).check(700),
    ]


def hold_case():
    return [
        Second(75 * 1002, (330, 240)).arm(60000, 1, True, pair(61, 62), pair(63, 64)),
        Second(3000, (200, 380)).check(700).arm(1500, 1, False, pair(65, 66), pair(67, 68)),
        Second(2400, (350, 150)).check(150).check(700),
    ]


def samp_reset_case():
    return [
        Second(2400, (300, 200)),
        Second(2400, (180, 330)).check(700).arm(1200, 0, False, pair(51, 52), pair(53, 54)),
        Second(2400, (410, 140)).reset_at(60, 30, 16),
        Second(2400, (250, 260)).check(150).check(700),
    ]


CASES = {
    "late_64": (late_64_case, 0x5EED0001),
    "late_256": (late_256_case, 0x5EED0002),
    "hold": (hold_case, 0x5EED0003),
    "samp_reset": (samp_reset_case, 0x5EED0004),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the read-out window vectors from the reference model.")
    parser.add_argument("--model", default=MODEL_DIR, help="folder of sumbawa_model.py")
    parser.add_argument("--out", default=OUT_DIR)
    arguments = parser.parse_args(argv)

    sys.path.insert(0, os.path.abspath(arguments.model))
    import sumbawa_model as model

    os.makedirs(arguments.out, exist_ok=True)
    tool = os.path.join(OUT_DIR, os.path.basename(__file__))
    for name, (case, seed) in CASES.items():
        config, events, line_count, records, cut = build(model, case(), seed, 1500)
        path = os.path.join(arguments.out, name + ".hex")
        count = write_case(path, tool, seed, config, events, line_count, records, cut)
        counts = ", ".join("%d/%d" % tuple(len(side) for side in record) for record in records)
        print("%s: %d lines, %d seconds (words %s), %d events, %d words in %s"
              % (name, line_count, len(records), counts, len(events), count, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
