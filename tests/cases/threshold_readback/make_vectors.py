#!/usr/bin/env python3
# Threshold readback vectors

import argparse
import os
import random
import sys

MODEL_DIR = "model"
OUT_DIR = "tests/cases/threshold_readback"

SECOND = 1200
FIRST_EPOCH = 300

# actions in bits [47:44] of a program line
ACT_NONE = 0
ACT_GROUP4_ARM = 1
ACT_SUB_RESET_ON = 2
ACT_SUB_RESET_OFF = 3
ACT_SAMP_RESET_ON = 4
ACT_SAMP_RESET_OFF = 5
ACT_ACLK_RESET = 6
ACT_READ_ONLY_WRITES = 7
ACT_CHECK = 8
ACT_GROUP4_WRITE = 9

# settings taken by the group 4 actions, and by CHECK and READ_ONLY_WRITES as expectations
DATA_WORDS = {
    ACT_GROUP4_ARM: 3,
    ACT_GROUP4_WRITE: 3,
    ACT_READ_ONLY_WRITES: 2,
    ACT_CHECK: 2,
}

# the model's lines either side of a check over which the thresholds must not move
STEADY_LINES = 150


def separator_word(wr, wi):
    return (wr & 0x3FFF) | (wi & 0x3FFF) << 16


def subband_control(shift, hold):
    return (shift & 7) | (int(hold) << 8)


def pair(real, imaginary):
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16


# one epoch interval: input amplitudes, and actions at accepted-sample offsets
class Second:

    def __init__(self, amplitude_re, amplitude_im, constant=False):
        self.amplitude_re = amplitude_re
        self.amplitude_im = amplitude_im
        self.constant = constant
        self.actions = []
        self.samp_resets = {}

    def at(self, offset, action, *data):
        self.actions.append((offset, action, list(data)))
        return self

    # clk_samp reset before the sample at offset, with idle lines while low and after
    def samp_reset(self, offset, low_lines, after_lines):
        self.samp_resets[offset] = (low_lines, after_lines)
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


def sample(second, rng):
    if second.constant:
        i_re, i_im = second.amplitude_re, second.amplitude_im
    else:
        i_re = rng.randint(-second.amplitude_re, second.amplitude_re)
        i_im = rng.randint(-second.amplitude_im, second.amplitude_im)

    # correlate Q with I, so that the separator gives the four histograms different widths
    q_re = i_re >> 1
    q_im = -(i_im >> 2)
    return i_re, i_im, q_re, q_im


def build(model, seconds, seed):
    rng = random.Random(seed)
    dut = model.SumbawaModel()
    config = power_up_writes(model)
    for address, value in config:
        if dut.write_register(address, value) != model.OKAY:
            raise ValueError("power-up write to 0x%03x refused" % address)

    usb = model.REGISTERS["THRESH_ACTIVE_USB"]
    lsb = model.REGISTERS["THRESH_ACTIVE_LSB"]

    def active():
        return dut.read_register(usb)[1], dut.read_register(lsb)[1]

    lines = []
    values = []
    data = []
    epochs = []
    idle = model.encode_stimulus(0, 0, 0, 0, 0, 0, 0)

    def emit(stimulus, action=ACT_NONE):
        lines.append(stimulus | action << 44)
        dut.step_word(stimulus)
        values.append(active())

    # quiet lead-in, then the first epoch
    lead = Second(200, 150)
    for _ in range(FIRST_EPOCH):
        emit(model.encode_stimulus(1, 1, 0, *sample(lead, rng)))

    for number, second in enumerate(seconds):
        actions = {}
        for offset, action, words in second.actions:
            actions.setdefault(offset, []).append((action, words))
        record = {"pre": active(), "copy": None, "apply": None}
        epochs.append(record)
        offset = 0
        while offset < SECOND:
            pending = actions.pop(offset, [])
            if len(pending) > 1:
                raise ValueError("second %d: two actions at offset %d" % (number, offset))
            action, words = pending[0] if pending else (ACT_NONE, [])

            # samples are ignored while clk_samp is in reset and a few cycles after
            if offset in second.samp_resets:
                low_lines, after_lines = second.samp_resets.pop(offset)
                dut.reset_samp()
                emit(idle, ACT_SAMP_RESET_ON)
                for _ in range(low_lines):
                    emit(idle)
                emit(idle, ACT_SAMP_RESET_OFF)
                for _ in range(after_lines):
                    emit(idle)

            # model side of the action, before the line is presented
            if action == ACT_GROUP4_ARM or action == ACT_GROUP4_WRITE:
                for name, value in zip(("SUB_CTRL", "THRESH_USB", "THRESH_LSB"), words):
                    if dut.write(name, value) != model.OKAY:
                        raise ValueError("second %d: group 4 write refused" % number)
                if action == ACT_GROUP4_ARM:
                    dut.arm(0x10)
            elif action == ACT_SUB_RESET_ON:
                dut.reset_sub()
            elif action == ACT_ACLK_RESET:
                dut.reset_aclk()
            elif action in (ACT_CHECK, ACT_READ_ONLY_WRITES):
                words = list(active())
            if len(words) != DATA_WORDS.get(action, 0):
                raise ValueError("second %d: action %d takes %d words" % (number, action, DATA_WORDS[action]))
            data += words

            emit(model.encode_stimulus(1, 1, int(offset == 0), *sample(second, rng)), action)
            if offset == 0:
                record["copy"] = active()
                record["line"] = len(lines) - 1
            if record["apply"] is None and dut.index == model.THRESHOLD_START and not dut.crossing_waits:
                record["apply"] = active()
            offset += 1
        if actions or second.samp_resets:
            raise ValueError("second %d: actions past its end" % number)
        if record["apply"] is None:
            record["apply"] = record["copy"]

    # a short tail, so that the last second's update is read
    tail = Second(200, 150)
    for _ in range(600):
        emit(model.encode_stimulus(1, 1, 0, *sample(tail, rng)))

    # every check must meet thresholds that stand still around it
    check_lines = [index for index, line in enumerate(lines) if line >> 44 in (ACT_CHECK, ACT_READ_ONLY_WRITES)]
    for index in check_lines:
        window = values[max(0, index - STEADY_LINES):index + STEADY_LINES]
        if any(value != values[index] for value in window):
            raise ValueError("check at line %d meets a threshold change" % index)
    return config, data, lines, epochs


def write_case(path, tool, config, data, lines, epochs):
    words = [len(config), len(data), len(lines), len(epochs)]
    words += [address << 32 | value for address, value in config]
    words += data
    words += lines
    for record in epochs:
        for usb, lsb in (record["pre"], record["copy"], record["apply"]):
            words += [usb, lsb]
    with open(path, "w") as handle:
        handle.write("// generated by %s from the reference model; do not edit\n" % tool)
        for word in words:
            handle.write("%012x\n" % word)
    return len(words)


def updates_case():
    seconds = [Second(260 + 23 * (number % 7), 180 + 41 * (number % 5)) for number in range(14)]

    # read-only writes and plain checks in steady seconds
    seconds[3].at(700, ACT_READ_ONLY_WRITES)
    seconds[4].at(800, ACT_CHECK)

    # new group 4 settings, then HOLD for one second, then released
    seconds[5].at(600, ACT_GROUP4_ARM, subband_control(3, False), pair(301, 12), pair(45, 999))
    seconds[6].at(650, ACT_GROUP4_ARM, subband_control(1, True), pair(17, 400), pair(222, 33))
    seconds[7].at(700, ACT_CHECK)
    seconds[7].at(750, ACT_GROUP4_ARM, subband_control(2, False), pair(88, 77), pair(66, 55))
    seconds[9].at(620, ACT_READ_ONLY_WRITES)
    return seconds


def resets_case():
    seconds = [Second(250 + 31 * (number % 6), 200 + 37 * (number % 4)) for number in range(16)]

    # aresetn alone, then aresetn across the update at s = 264
    seconds[2].at(500, ACT_ACLK_RESET)
    seconds[2].at(800, ACT_CHECK)
    seconds[3].at(240, ACT_ACLK_RESET)
    seconds[3].at(700, ACT_CHECK)

    # aresetn left every group dirty: arm group 4 again, so that it is clean
    seconds[3].at(900, ACT_GROUP4_ARM, subband_control(2, False), pair(75, 95), pair(115, 55))

    # clk_sub reset with group 4 clean: reads 32 until the copy at the first epoch
    seconds[4].at(450, ACT_SUB_RESET_ON)
    seconds[4].at(610, ACT_CHECK)
    seconds[4].at(700, ACT_SUB_RESET_OFF)
    seconds[4].at(900, ACT_CHECK)
    seconds[5].at(900, ACT_CHECK)

    # clk_sub reset with group 4 written but not armed: 32 through the first window
    seconds[6].at(400, ACT_GROUP4_WRITE, subband_control(2, False), pair(140, 20), pair(30, 160))
    seconds[6].at(650, ACT_SUB_RESET_ON)
    seconds[6].at(690, ACT_SUB_RESET_OFF)
    seconds[7].at(900, ACT_CHECK)
    seconds[7].at(1000, ACT_GROUP4_ARM, subband_control(2, False), pair(140, 20), pair(30, 160))

    # clk_samp reset late in a constant second: the update uses the cut count
    seconds[9] = Second(301, 118, constant=True)
    seconds[9].samp_reset(640, 40, 16)
    seconds[9].at(900, ACT_CHECK)

    # clk_samp reset inside the read-out window: the window runs on at the next epoch,
    # and its update comes at s = 264 of that second
    seconds[11].samp_reset(60, 30, 16)
    seconds[12].at(900, ACT_CHECK)

    # short clk_sub resets in a row, read at shifted aclk edges around each
    for offset in (300, 480, 660, 840):
        seconds[13].at(offset, ACT_SUB_RESET_ON)
        seconds[13].at(offset + 40, ACT_SUB_RESET_OFF)
    return seconds


CASES = {"updates": (updates_case, 12), "resets": (resets_case, 21)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the threshold readback vectors from the reference model.")
    parser.add_argument("--model", default=MODEL_DIR, help="folder of the patched sumbawa_model.py")
    parser.add_argument("--out", default=OUT_DIR)
    arguments = parser.parse_args(argv)

    sys.path.insert(0, os.path.abspath(arguments.model))
    import sumbawa_model as model
    if "THRESH_ACTIVE_USB" not in model.REGISTERS:
        parser.error("%s has no THRESH_ACTIVE registers: run scripts/eco_source.sh first" % arguments.model)

    os.makedirs(arguments.out, exist_ok=True)
    tool = os.path.join(OUT_DIR, os.path.basename(__file__))
    for name, (case, seed) in CASES.items():
        config, data, lines, epochs = build(model, case(), seed)
        path = os.path.join(arguments.out, name + ".hex")
        count = write_case(path, tool, config, data, lines, epochs)
        changes = sum(record["copy"] != record["pre"] for record in epochs)
        updates = sum(record["apply"] != record["copy"] for record in epochs)
        print("%s: %d lines, %d epochs, %d copies and %d updates that change a value, %d words in %s"
              % (name, len(lines), len(epochs), changes, updates, count, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
