#!/usr/bin/env python3
# Sumbawa-DBE reference model

import argparse
import math
import sys

TAPS = 2
PHASES = 64
COEF_WORDS = 2 * PHASES
TABLE_SIZE = 1024
INTEGRATION = 64000
WINDOW = 258
THRESHOLD_START = 264
THRESHOLD_RESET = 32
SIDEBANDS = ("usb", "lsb")
MASK64 = (1 << 64) - 1

ID_VALUE = 0x53420100

REGISTERS = {
    "ID": 0x000,
    "CONFIG": 0x004,
    "ARM": 0x008,
    "STATUS": 0x00C,
    "DROP_COUNT_USB": 0x010,
    "DROP_COUNT_LSB": 0x014,
    "BANK_ACTIVE": 0x018,
    "SEP_USB": 0x020,
    "SEP_LSB": 0x024,
    "USB_PHASE": 0x030,
    "USB_RATE_LO": 0x034,
    "USB_RATE_HI": 0x038,
    "USB_RATE_CHANGE": 0x03C,
    "LSB_PHASE": 0x040,
    "LSB_RATE_LO": 0x044,
    "LSB_RATE_HI": 0x048,
    "LSB_RATE_CHANGE": 0x04C,
    "BANK_SELECT": 0x050,
    "SUB_CTRL": 0x060,
    "THRESH_USB": 0x064,
    "THRESH_LSB": 0x068,
    "THRESH_ACTIVE_USB": 0x074,
    "THRESH_ACTIVE_LSB": 0x078,
}

GROUPS = (
    ("SEP_USB", "SEP_LSB"),
    ("USB_PHASE", "USB_RATE_LO", "USB_RATE_HI", "USB_RATE_CHANGE"),
    ("LSB_PHASE", "LSB_RATE_LO", "LSB_RATE_HI", "LSB_RATE_CHANGE"),
    ("BANK_SELECT",),
    ("SUB_CTRL", "THRESH_USB", "THRESH_LSB"),
)

WRITE_MASKS = {
    "SEP_USB": 0x3FFF3FFF,
    "SEP_LSB": 0x3FFF3FFF,
    "BANK_SELECT": 0x00000001,
    "SUB_CTRL": 0x00000107,
}

RESET_VALUES = {
    "THRESH_USB": THRESHOLD_RESET | THRESHOLD_RESET << 16,
    "THRESH_LSB": THRESHOLD_RESET | THRESHOLD_RESET << 16,
}

STATUS_BITS = {
    "VALID_MISMATCH": 0,
    "FIFO_OVERFLOW": 1,
    "FIFO_UNDERFLOW": 2,
    "DROP_USB": 3,
    "DROP_LSB": 4,
    "CREDIT_OVERFLOW_USB": 5,
    "CREDIT_OVERFLOW_LSB": 6,
    "SAMP_RESET": 8,
    "SUB_RESET": 9,
}

OKAY = 0
SLVERR = 2
DECERR = 3

GROUP_OF = {name: group for group, names in enumerate(GROUPS) for name in names}
NAME_OF = {offset: name for name, offset in REGISTERS.items()}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def sat12(value):
    return max(-2048, min(2047, value))


def build_table():
    cosines = []
    sines = []
    margins = []
    for index in range(TABLE_SIZE):
        angle = 2 * math.pi * (index + 0.5) / TABLE_SIZE
        for scaled, column in ((2047 * math.cos(angle), cosines), (2047 * math.sin(angle), sines)):
            margins.append(abs(abs(scaled) - math.floor(abs(scaled)) - 0.5))
            column.append(round_half_away(scaled))
    # Refuse a table whose rounding the double-precision error could flip
    if min(margins) < 1e-6:
        raise ArithmeticError("rotator table entry too close to a rounding half")
    return tuple(cosines), tuple(sines)


COS_TABLE, SIN_TABLE = build_table()


# Sample path arithmetic

def separate(i_re, i_im, q_re, q_im, sep_word, sign):
    wr = signed(sep_word, 14)
    wi = signed(sep_word >> 16, 14)
    term_re = (wr * q_re - wi * q_im + 4096) // 8192
    term_im = (wr * q_im + wi * q_re + 4096) // 8192
    return i_re + sign * term_re, i_im + sign * term_im


def rotate(re, im, index):
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    return (re * c + im * s + 1024) // 2048, (im * c - re * s + 1024) // 2048


def coefficient(bank, phase, tap):
    word = bank[2 * phase + tap // 2]
    return signed(word >> 16 if tap % 2 else word, 16)


def interpolate(bank, phase, history):
    results = []
    for component in (0, 1):
        total = sum(coefficient(bank, phase, tap) * history[tap][component] for tap in range(TAPS))
        results.append(sat12((total + 16384) // 32768))
    return tuple(results)


# Subband arithmetic

def requantize(value, threshold):
    if value < 0:
        return 0 if -value >= threshold else 1
    return 3 if value >= threshold else 2


def histogram_bin(value, shift):
    return min(abs(value) >> shift, 255)


def new_threshold(bins, shift):
    total = sum(bins)
    if total == 0:
        return None
    running = 0
    for index, count in enumerate(bins):
        running += count
        if 1000 * running >= 673 * total:
            return ((index + 1) << shift) & 0xFFFF
    raise AssertionError("cumulative sum never reached the total")


def pack_codes(codes):
    word = 0
    for position, (code_re, code_im) in enumerate(codes):
        word |= (code_re | code_im << 2) << (4 * position)
    return word


class Nco:
    def __init__(self):
        self.reset()

    def reset(self):
        self.accumulator = 0
        self.rate = 0
        self.change = 0

    def restart(self, phase, rate, change):
        self.accumulator = (phase & 0xFFFFFFFF) << 32
        self.rate = rate & MASK64
        self.change = signed(change, 32)

    def advance(self):
        self.accumulator = (self.accumulator + self.rate) & MASK64
        self.rate = (self.rate + self.change) & MASK64

    @property
    def index(self):
        return self.accumulator >> 54


class PhaseCounter:
    def __init__(self):
        self.count = 0

    def step(self, epoch):
        if epoch:
            self.count = 0
        if self.count < PHASES:
            phase = self.count
            self.count += 11
            return phase
        self.count -= PHASES
        return None


class Sideband:
    def __init__(self, name):
        self.name = name
        self.nco = Nco()
        self.history = [(0, 0)] * TAPS
        self.thresholds = [THRESHOLD_RESET, THRESHOLD_RESET]
        self.histograms = [[0] * 256, [0] * 256]
        self.pending = [None, None]
        self.codes = None
        self.word_epoch = False
        self.words = []

    def clear_history(self):
        self.history = [(0, 0)] * TAPS

    def push_history(self, sample):
        self.history = [sample] + self.history[:-1]


class SumbawaModel:
    def __init__(self):
        self.shadow = {name: RESET_VALUES.get(name, 0) for group in GROUPS for name in group}
        # Coefficient memories power up unknown. Zeros stand in, because outputs made from them never pass the crossing.
        self.banks = [[0] * COEF_WORDS, [0] * COEF_WORDS]
        self.sidebands = {name: Sideband(name) for name in SIDEBANDS}
        self.armed = [False] * len(GROUPS)
        self.dirty = [True] * len(GROUPS)
        self.resampled = 0
        self.accepted = 0
        self.status = 0
        self.reset_samp()
        self.reset_sub()

        # Power-up status is clear, as after aresetn
        self.status = 0

    # Registers

    def write(self, name, value):
        return self.write_register(REGISTERS[name], value)

    def write_register(self, offset, value):
        offset &= 0xFFC
        value &= 0xFFFFFFFF
        if 0x800 <= offset <= 0xBFC:
            return self._write_coefficient((offset - 0x800) >> 2, value)
        name = NAME_OF.get(offset)
        if name is None:
            return DECERR
        if name == "ARM":
            for group in range(len(GROUPS)):
                if value >> group & 1:
                    self.armed[group] = True
            return OKAY
        if name == "STATUS":
            self.status &= ~value
            return OKAY
        if name not in GROUP_OF:
            return SLVERR
        group = GROUP_OF[name]
        if self.armed[group]:
            return SLVERR
        self.shadow[name] = value & WRITE_MASKS.get(name, 0xFFFFFFFF)
        self.dirty[group] = True
        return OKAY

    def read_register(self, offset):
        offset &= 0xFFC
        if 0x800 <= offset <= 0xBFC:
            return SLVERR, 0
        name = NAME_OF.get(offset)
        if name is None:
            return DECERR, 0
        if name in self.shadow:
            return OKAY, self.shadow[name]
        values = {
            "ID": ID_VALUE,
            "CONFIG": TAPS,
            "ARM": sum(1 << group for group in range(len(GROUPS)) if self.armed[group])
            | sum(1 << (8 + group) for group in range(len(GROUPS)) if self.dirty[group]),
            "STATUS": self.status,
            "DROP_COUNT_USB": 0,
            "DROP_COUNT_LSB": 0,
            "BANK_ACTIVE": self.bank,
            "THRESH_ACTIVE_USB": self.active_thresholds("usb"),
            "THRESH_ACTIVE_LSB": self.active_thresholds("lsb"),
        }
        return OKAY, values[name]

    def active_thresholds(self, sideband):
        real, imaginary = self.sidebands[sideband].thresholds
        return real | imaginary << 16

    def load_coefficients(self, words, first=0):
        responses = [self._write_coefficient(first + index, word) for index, word in enumerate(words)]
        return max(responses, default=OKAY)

    def arm(self, mask=0x1F):
        return self.write_register(REGISTERS["ARM"], mask)

    def _write_coefficient(self, word, value):
        if word >= COEF_WORDS or self.armed[3]:
            return SLVERR
        self.banks[1 - self.bank][word] = value & 0xFFFFFFFF
        return OKAY

    # Resets

    def reset_samp(self):
        self.active = {name: RESET_VALUES.get(name, 0) for group in GROUPS[:4] for name in group}
        self.bank = 0
        self.counter = PhaseCounter()
        for sideband in self.sidebands.values():
            sideband.nco.reset()
            sideband.clear_history()
        self.crossing_waits = True
        self._rearm(range(4))
        self.status |= 1 << STATUS_BITS["SAMP_RESET"]

    def reset_sub(self):
        self.subband_active = {name: RESET_VALUES.get(name, 0) for name in GROUPS[4]}
        self.index = 0
        self.window = WINDOW
        self.first_window = True
        self.counted_shift = 0
        for sideband in self.sidebands.values():
            sideband.thresholds = [THRESHOLD_RESET, THRESHOLD_RESET]
            sideband.pending = [None, None]
            sideband.codes = None
            sideband.histograms = [[0] * 256, [0] * 256]
        self.crossing_waits = True
        self._rearm([4])
        self.status |= 1 << STATUS_BITS["SUB_RESET"]

    def reset_aclk(self):
        # Shadows and active settings stay, and no group 4 copy is in flight here.
        self.armed = [False] * len(GROUPS)
        self.dirty = [True] * len(GROUPS)
        self.status = 0

    def _rearm(self, groups):
        for group in groups:
            if not self.dirty[group]:
                self.armed[group] = True

    # Sample path

    def step(self, i_valid, q_valid, epoch, i_re, i_im, q_re, q_im):
        if bool(i_valid) != bool(q_valid):
            self.status |= 1 << STATUS_BITS["VALID_MISMATCH"]
            return None
        if not i_valid:
            return None
        self.accepted += 1
        epoch = bool(epoch)
        if epoch:
            self._copy_sample_groups()

        for sign, (name, sideband) in zip((1, -1), self.sidebands.items()):
            separated = separate(i_re, i_im, q_re, q_im, self.active["SEP_" + name.upper()], sign)
            if epoch:
                prefix = name.upper() + "_"
                rate = self.active[prefix + "RATE_HI"] << 32 | self.active[prefix + "RATE_LO"]
                sideband.nco.restart(self.active[prefix + "PHASE"], rate, self.active[prefix + "RATE_CHANGE"])
            else:
                sideband.nco.advance()
            sideband.push_history(rotate(*separated, sideband.nco.index))

        phase = self.counter.step(epoch)
        if phase is None:
            return None
        bank = self.banks[self.bank]
        output = {name: interpolate(bank, phase, sideband.history) for name, sideband in self.sidebands.items()}
        self.resampled += 1

        # Crossing FIFO restarts deliver an epoch sample first
        if self.crossing_waits and not epoch:
            return output
        self.crossing_waits = False
        self.push_subband(epoch, output["usb"], output["lsb"])
        return output

    def step_word(self, word):
        fields = decode_stimulus(word)
        return self.step(fields["i_valid"], fields["q_valid"], fields["epoch"],
                         fields["i_re"], fields["i_im"], fields["q_re"], fields["q_im"])

    def _copy_sample_groups(self):
        for group in range(4):
            if not self.armed[group]:
                continue
            for name in GROUPS[group]:
                self.active[name] = self.shadow[name]
            self.armed[group] = False
            self.dirty[group] = False
        self.bank = self.active["BANK_SELECT"] & 1

    # Subband side

    def push_subband(self, epoch, usb, lsb):
        if epoch:
            if self.armed[4]:
                for name in GROUPS[4]:
                    self.subband_active[name] = self.shadow[name]
                self.armed[4] = False
                self.dirty[4] = False
                for name, sideband in self.sidebands.items():
                    word = self.subband_active["THRESH_" + name.upper()]
                    sideband.thresholds = [word & 0xFFFF, word >> 16]
            self.index = 0
        else:
            self.index = (self.index + 1) % INTEGRATION

        control = self.subband_active["SUB_CTRL"]
        shift = control & 7
        hold = control >> 8 & 1

        # An epoch in the open window does not restart it, so its update is kept.
        if self.window < WINDOW - 1:
            self.window += 1
        elif self.index == 0:
            self.window = 0
            self._open_window()
        else:
            self.window = WINDOW
        if self.index == THRESHOLD_START:
            for sideband in self.sidebands.values():
                for component in (0, 1):
                    if sideband.pending[component] is not None and not hold:
                        sideband.thresholds[component] = sideband.pending[component]
                    sideband.pending[component] = None

        for sideband, sample in zip(self.sidebands.values(), (usb, lsb)):
            codes = tuple(requantize(value, threshold) for value, threshold in zip(sample, sideband.thresholds))
            if self.index >= WINDOW:
                for histogram, value in zip(sideband.histograms, sample):
                    histogram[histogram_bin(value, shift)] += 1
            self._pack(sideband, epoch, codes)
        if self.index >= WINDOW:
            self.counted_shift = shift

    def _open_window(self):
        for sideband in self.sidebands.values():
            for component, histogram in enumerate(sideband.histograms):
                update = None
                if not self.first_window:
                    update = new_threshold(histogram, self.counted_shift)
                sideband.pending[component] = update
            sideband.histograms = [[0] * 256, [0] * 256]
        self.first_window = False

    def _pack(self, sideband, epoch, codes):
        if epoch:
            sideband.codes = []
            sideband.word_epoch = True
        if sideband.codes is None:
            return
        sideband.codes.append(codes)
        if len(sideband.codes) == 8:
            sideband.words.append((sideband.word_epoch, pack_codes(sideband.codes)))
            sideband.codes = []
            sideband.word_epoch = False

    def words(self, sideband):
        return self.sidebands[sideband].words


# Vector files

def decode_stimulus(word):
    return {
        "i_re": signed(word, 10),
        "i_im": signed(word >> 10, 10),
        "q_re": signed(word >> 20, 10),
        "q_im": signed(word >> 30, 10),
        "i_valid": word >> 40 & 1,
        "q_valid": word >> 41 & 1,
        "epoch": word >> 42 & 1,
    }


def encode_stimulus(i_valid, q_valid, epoch, i_re, i_im, q_re, q_im):
    word = 0
    for position, value in enumerate((i_re, i_im, q_re, q_im)):
        word |= (value & 0x3FF) << (10 * position)
    return word | (i_valid & 1) << 40 | (q_valid & 1) << 41 | (epoch & 1) << 42


CONFIG_ORDER = (
    "SEP_USB", "SEP_LSB",
    "USB_PHASE", "USB_RATE_LO", "USB_RATE_HI", "USB_RATE_CHANGE",
    "LSB_PHASE", "LSB_RATE_LO", "LSB_RATE_HI", "LSB_RATE_CHANGE",
    "SUB_CTRL", "THRESH_USB", "THRESH_LSB",
)


def run_vectors(config, stimulus):
    model = SumbawaModel()

    # Program shadows, bank 1 and arm every group
    for name, value in zip(CONFIG_ORDER, config):
        if model.write(name, value) != OKAY:
            raise ValueError("register write refused: " + name)
    if model.load_coefficients(config[len(CONFIG_ORDER):]) != OKAY:
        raise ValueError("coefficient write refused")
    model.write("BANK_SELECT", 1)
    model.arm(0x1F)

    # Play stimulus
    for word in stimulus:
        model.step_word(word)
    return model


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_words(path, words):
    with open(path, "w") as handle:
        for epoch, data in words:
            handle.write("%09x\n" % (int(epoch) << 32 | data))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Sumbawa-DBE reference model over a vector set.")
    parser.add_argument("config", help="config.hex")
    parser.add_argument("stimulus", help="stimulus.hex")
    parser.add_argument("--usb", help="write the USB words here")
    parser.add_argument("--lsb", help="write the LSB words here")
    arguments = parser.parse_args(argv)

    config = read_hex(arguments.config)
    stimulus = read_hex(arguments.stimulus)
    if len(config) != len(CONFIG_ORDER) + COEF_WORDS:
        parser.error("config holds %d words, expected %d" % (len(config), len(CONFIG_ORDER) + COEF_WORDS))
    print("running %d stimulus lines" % len(stimulus))
    model = run_vectors(config, stimulus)

    print("accepted samples %d, resampled outputs %d" % (model.accepted, model.resampled))
    for name in SIDEBANDS:
        words = model.words(name)
        print("%s words %d, epoch words %d" % (name, len(words), sum(epoch for epoch, _ in words)))
        path = getattr(arguments, name)
        if path:
            write_words(path, words)
            print("wrote " + path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
