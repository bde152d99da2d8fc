# Sumbawa-DBE model unit tests

import itertools
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sumbawa_model as model
from sumbawa_model import OKAY, SLVERR, DECERR



# Look for the vector set above this file and then above the working directory, because
# the release copy of the model sits below build/, which may be a link out of the tree.
def find_cases():
    for start in (os.path.dirname(os.path.abspath(__file__)), os.getcwd()):
        folder = start
        while True:
            cases = os.path.join(folder, "tests", "cases", "model")
            if os.path.isdir(cases):
                return cases
            if os.path.dirname(folder) == folder:
                break
            folder = os.path.dirname(folder)
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "model")


CASES = find_cases()


def separator_word(wr, wi):
    return (wr & 0x3FFF) | (wi & 0x3FFF) << 16


def armed_model(**registers):
    dut = model.SumbawaModel()
    for name, value in registers.items():
        assert dut.write(name, value) == OKAY
    dut.arm(0x1F)
    return dut


# Separator

def test_separator_corner_range():
    inputs = (-512, 0, 511)
    weights = (-8192, 0, 8191)
    lowest = highest = 0
    for i_re, i_im, q_re, q_im in itertools.product(inputs, repeat=4):
        for wr, wi in itertools.product(weights, repeat=2):
            for sign in (1, -1):
                pair = model.separate(i_re, i_im, q_re, q_im, separator_word(wr, wi), sign)
                lowest = min(lowest, *pair)
                highest = max(highest, *pair)
    assert -2048 <= lowest and highest <= 2047
    assert (lowest, highest) == (-1536, 1535)


def test_separator_hand_cases():
    # Largest USB real part
    assert model.separate(511, 0, -512, -512, separator_word(-8192, 8191), 1)[0] == 1535
    # Smallest LSB real part
    assert model.separate(-512, 0, -512, -512, separator_word(-8192, 8191), -1)[0] == -1536
    # Halves round up
    assert model.separate(0, 0, 1, 0, separator_word(4096, 0), 1) == (1, 0)
    assert model.separate(0, 0, -1, 0, separator_word(4096, 0), 1) == (0, 0)
    assert model.separate(0, 0, -1, 0, separator_word(4096, 0), -1) == (0, 0)
    assert model.separate(0, 0, 3, 0, separator_word(4096, 0), -1) == (-2, 0)
    # Ideal quadrature weight j
    assert model.separate(10, 20, 20, -10, separator_word(0, 8191), 1) == (20, 40)
    assert model.separate(10, 20, 20, -10, separator_word(0, 8191), -1) == (0, 0)


# Fringe NCO

def test_nco_closed_form():
    phase = 0x3A7C19E5
    rate = round(15625.37 / 75e6 * 2 ** 64)
    change = 0x6D3A9F15
    dut = armed_model(USB_PHASE=phase, USB_RATE_LO=rate & 0xFFFFFFFF, USB_RATE_HI=rate >> 32,
                      USB_RATE_CHANGE=change, LSB_PHASE=0x80000001, LSB_RATE_LO=(-rate) & 0xFFFFFFFF,
                      LSB_RATE_HI=((-rate) >> 32) & 0xFFFFFFFF, LSB_RATE_CHANGE=(-change) & 0xFFFFFFFF)
    print("stepping 100000 samples")
    for n in range(100000):
        dut.step(1, 1, n == 0, 0, 0, 0, 0)
        usb = ((phase << 32) + n * rate + n * (n - 1) // 2 * change) % 2 ** 64
        lsb = ((0x80000001 << 32) - n * rate - n * (n - 1) // 2 * change) % 2 ** 64
        assert dut.sidebands["usb"].nco.accumulator == usb, n
        assert dut.sidebands["lsb"].nco.accumulator == lsb, n
    assert dut.sidebands["usb"].nco.index == usb >> 54


def test_nco_counts_accepted_samples_only():
    rate = 0x0123456789ABCDEF
    dut = armed_model(USB_PHASE=0x10, USB_RATE_LO=rate & 0xFFFFFFFF, USB_RATE_HI=rate >> 32,
                      USB_RATE_CHANGE=0xFFFFFFFF)
    nco = dut.sidebands["usb"].nco

    # Held at zero before the first epoch
    for _ in range(5):
        dut.step(1, 1, 0, 0, 0, 0, 0)
    assert nco.accumulator == 0

    # Gaps, mismatches and epochs without a sample
    dut.step(1, 1, 1, 0, 0, 0, 0)
    dut.step(1, 1, 0, 0, 0, 0, 0)
    dut.step(0, 0, 0, 0, 0, 0, 0)
    dut.step(0, 0, 1, 0, 0, 0, 0)
    dut.step(1, 0, 1, 0, 0, 0, 0)
    dut.step(0, 1, 0, 0, 0, 0, 0)
    dut.step(1, 1, 0, 0, 0, 0, 0)
    assert nco.accumulator == ((0x10 << 32) + 2 * rate - 1) % 2 ** 64

    # Restart at the next epoch
    dut.step(1, 1, 1, 0, 0, 0, 0)
    assert nco.accumulator == 0x10 << 32
    assert nco.rate == rate


# Rotator

def test_table_symmetry_and_range():
    cosines = model.COS_TABLE
    sines = model.SIN_TABLE
    assert len(cosines) == len(sines) == 1024
    for p in range(1024):
        assert -2047 <= cosines[p] <= 2047 and -2047 <= sines[p] <= 2047
        assert cosines[p] == cosines[1023 - p]
        assert sines[p] == -sines[1023 - p]
        assert cosines[p] == -cosines[(511 - p) % 1024]
        assert sines[p] == sines[(511 - p) % 1024]
        assert cosines[p] == sines[(255 - p) % 1024]
        assert cosines[p] == -cosines[(p + 512) % 1024]
        assert abs(cosines[p] ** 2 + sines[p] ** 2 - 2047 ** 2) <= 2 * 2047
    assert (cosines[0], sines[0]) == (2047, 6)
    assert (cosines[255], sines[255]) == (6, 2047)
    assert (cosines[128], sines[128]) == (1443, 1452)
    assert max(cosines) == 2047 and min(cosines) == -2047


def test_rotator_hand_cases():
    assert model.rotate(100, 0, 0) == (100, 0)
    assert model.rotate(1000, 0, 0) == (1000, -3)
    assert model.rotate(100, 0, 256) == (0, -100)
    assert model.rotate(0, 100, 256) == (100, 0)
    assert model.rotate(-1536, -1536, 128) == (-2171, 7)
    # Rounding near zero
    assert model.rotate(1, 0, 0) == (1, 0)
    assert model.rotate(-1, 0, 0) == (-1, 0)


# Resampler

def test_resampler_emission_pattern():
    counter = model.PhaseCounter()
    emitted = []
    for n in range(75 * 40):
        phase = counter.step(n == 0)
        if phase is not None:
            emitted.append((n, phase))
    assert len(emitted) == 64 * 40
    for k, (n, phase) in enumerate(emitted):
        assert n == 75 * k // 64
        assert phase == 11 * k % 64
    inputs = [n for n, _ in emitted]
    assert len(set(inputs)) == len(inputs)
    for block in range(40):
        assert sum(1 for n in inputs if 75 * block <= n < 75 * (block + 1)) == 64


def test_resampler_epoch_restarts_counter():
    counter = model.PhaseCounter()
    phases = [counter.step(n == 0) for n in range(6)]
    assert phases == [0, 11, 22, 33, 44, 55]
    assert counter.step(False) is None
    assert counter.step(True) == 0
    assert counter.step(False) == 11


def test_interpolator_layout_and_rounding():
    bank = [0] * model.COEF_WORDS
    bank[10] = 16384 << 16 | 16384
    bank[11] = 0x8000 << 16
    assert [model.coefficient(bank, 5, tap) for tap in range(4)] == [16384, 16384, 0, -32768]
    assert model.interpolate(bank, 5, [(3, -3), (4, -4), (0, 0), (0, 0)]) == (4, -3)
    # Taps 2 and 3 of the word pair are outside a two-tap build
    assert model.interpolate(bank, 5, [(0, 0), (0, 0), (0, 0), (100, -100)]) == (0, 0)

    # Saturation to 12 bits
    bank[0] = 32767
    assert model.interpolate(bank, 0, [(4000, -4000), (0, 0), (0, 0), (0, 0)]) == (2047, -2048)
    assert model.interpolate(bank, 0, [(2049, -2049), (0, 0), (0, 0), (0, 0)]) == (2047, -2048)
    assert model.interpolate(bank, 0, [(2047, -2047), (0, 0), (0, 0), (0, 0)]) == (2047, -2047)


def test_history_runs_across_epochs():
    coefficients = [0] * model.COEF_WORDS
    coefficients[0] = 0x4000 << 16
    dut = model.SumbawaModel()
    dut.load_coefficients(coefficients)
    dut.write("BANK_SELECT", 1)
    dut.arm(0x08)

    # Sample before the epoch reaches output 0 through tap 1
    for value in (400,):
        dut.step(1, 1, 0, value, 0, 0, 0)
    output = dut.step(1, 1, 1, 0, 0, 0, 0)
    assert output["usb"] == (200, 0)
    assert output["lsb"] == (200, 0)


# Requantizer and thresholds

def test_requantizer_codes():
    assert [model.requantize(value, 32) for value in (-33, -32, -31, -1, 0, 31, 32, 33)] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert [model.requantize(value, 0) for value in (-1, 0, 1)] == [0, 3, 3]
    assert model.histogram_bin(-2048, 0) == 255
    assert model.histogram_bin(-2048, 3) == 255
    assert model.histogram_bin(1023, 2) == 255
    assert model.histogram_bin(-1019, 2) == 254


def test_threshold_rule_known_distribution():
    uniform = [100] * 10 + [0] * 246
    assert model.new_threshold(uniform, 0) == 7
    assert model.new_threshold(uniform, 2) == 28

    exact = [673, 0, 0, 0, 0, 327] + [0] * 250
    assert model.new_threshold(exact, 0) == 1
    short = [672, 0, 0, 0, 0, 328] + [0] * 250
    assert model.new_threshold(short, 1) == 12

    assert model.new_threshold([0] * 256, 2) is None
    assert model.new_threshold([0] * 255 + [5], 7) == 32768

    # Triangle 256, 255, ... 1 gives N = 32896 and reaches 67.3 % at bin 109
    triangle = [256 - index for index in range(256)]
    assert model.new_threshold(triangle, 0) == 110


def push_constant(dut, count, usb, lsb, epoch_first=True):
    for position in range(count):
        dut.push_subband(epoch_first and position == 0, usb, lsb)


def test_threshold_window_timing():
    dut = armed_model(SUB_CTRL=2)

    # First window only clears
    push_constant(dut, 1000, (100, -100), (50, 7))
    assert dut.sidebands["usb"].thresholds == [32, 32]
    assert sum(dut.sidebands["usb"].histograms[0]) == 1000 - 258

    # New thresholds from s = 264
    push_constant(dut, 264, (100, -100), (50, 7))
    assert dut.sidebands["usb"].thresholds == [32, 32]
    dut.push_subband(False, (100, -100), (50, 7))
    assert dut.sidebands["usb"].thresholds == [104, 104]
    assert dut.sidebands["lsb"].thresholds == [52, 8]

    # Shift of the counted integration
    push_constant(dut, 700, (300, 300), (300, 300), epoch_first=False)
    assert dut.write("SUB_CTRL", 0) == OKAY
    dut.arm(0x10)
    push_constant(dut, 300, (0, 0), (0, 0))
    assert dut.sidebands["usb"].thresholds == [304, 304]

    # HOLD keeps the copied thresholds
    push_constant(dut, 600, (0, 0), (0, 0), epoch_first=False)
    assert dut.write("SUB_CTRL", 0x100) == OKAY
    assert dut.write("THRESH_USB", 0x00450046) == OKAY
    dut.arm(0x10)
    push_constant(dut, 300, (0, 0), (0, 0))
    assert dut.sidebands["usb"].thresholds == [70, 69]
    assert dut.sidebands["lsb"].thresholds == [32, 32]


def test_threshold_window_at_wrap():
    dut = armed_model(SUB_CTRL=0)
    push_constant(dut, model.INTEGRATION, (20, 40), (60, 80))
    assert dut.index == model.INTEGRATION - 1
    assert sum(dut.sidebands["usb"].histograms[0]) == 63742
    push_constant(dut, 265, (20, 40), (60, 80), epoch_first=False)
    assert dut.index == 264
    assert dut.sidebands["usb"].thresholds == [21, 41]
    assert dut.sidebands["lsb"].thresholds == [61, 81]


def test_threshold_window_runs_across_epoch():
    for late in range(1, 5):
        dut = armed_model(SUB_CTRL=0)
        push_constant(dut, model.INTEGRATION + 64 * late, (20, 40), (60, 80))
        assert dut.sidebands["usb"].thresholds == [32, 32]

        # epoch at s = 64 j of the window, update at s = 264 of the new second
        push_constant(dut, 264, (20, 40), (60, 80))
        assert dut.index == 263
        assert dut.sidebands["usb"].thresholds == [32, 32]
        dut.push_subband(False, (20, 40), (60, 80))
        assert dut.sidebands["usb"].thresholds == [21, 41], late
        assert dut.sidebands["lsb"].thresholds == [61, 81], late

        # the new second counts from s = 258 and updates at the next epoch
        push_constant(dut, 1000, (5, 6), (7, 8), epoch_first=False)
        push_constant(dut, 265, (5, 6), (7, 8))
        assert dut.sidebands["usb"].thresholds == [6, 7]
        assert dut.sidebands["lsb"].thresholds == [8, 9]


def test_threshold_window_across_epoch_with_copy():
    dut = armed_model(SUB_CTRL=1)
    push_constant(dut, model.INTEGRATION + 128, (20, 40), (60, 80))

    # copy at the epoch, then the update scaled by the shift it was counted with
    assert dut.write("SUB_CTRL", 3) == OKAY
    assert dut.write("THRESH_USB", 0x00090008) == OKAY
    dut.arm(0x10)
    push_constant(dut, 264, (20, 40), (60, 80))
    assert dut.sidebands["usb"].thresholds == [8, 9]
    dut.push_subband(False, (20, 40), (60, 80))
    assert dut.sidebands["usb"].thresholds == [22, 42]
    assert dut.sidebands["lsb"].thresholds == [62, 82]

    # HOLD copied at the epoch keeps the copied thresholds
    dut = armed_model(SUB_CTRL=1)
    push_constant(dut, model.INTEGRATION + 256, (20, 40), (60, 80))
    assert dut.write("SUB_CTRL", 0x101) == OKAY
    assert dut.write("THRESH_LSB", 0x00070006) == OKAY
    dut.arm(0x10)
    push_constant(dut, 300, (20, 40), (60, 80))
    assert dut.sidebands["usb"].thresholds == [32, 32]
    assert dut.sidebands["lsb"].thresholds == [6, 7]


def test_threshold_window_resumes_after_cut():
    dut = armed_model(SUB_CTRL=0)
    push_constant(dut, 1000, (20, 40), (60, 80))

    # samples stop at s = 100 of the window, as at a clk_samp reset
    push_constant(dut, 101, (3, 4), (5, 6))
    push_constant(dut, 264, (3, 4), (5, 6))
    assert dut.sidebands["usb"].thresholds == [32, 32]
    dut.push_subband(False, (3, 4), (5, 6))
    assert dut.sidebands["usb"].thresholds == [21, 41]
    assert dut.sidebands["lsb"].thresholds == [61, 81]


def test_threshold_not_updated_without_counts():
    dut = armed_model()
    push_constant(dut, 258, (5, 5), (5, 5))
    push_constant(dut, 300, (5, 5), (5, 5))
    assert sum(dut.sidebands["usb"].histograms[0]) == 300 - 258
    assert dut.sidebands["usb"].thresholds == [32, 32]


# Packing

def codes_sample(position):
    levels = (-40, -10, 10, 40)
    return levels[position % 4], levels[3 - position % 4]


def test_packing_bit_layout():
    dut = armed_model()
    for position in range(16):
        sample = codes_sample(position)
        dut.push_subband(position == 0, sample, sample)
    assert dut.words("usb") == [(True, 0x369C369C), (False, 0x369C369C)]
    assert model.pack_codes([(3, 0)] + [(0, 0)] * 7) == 0x00000003
    assert model.pack_codes([(0, 0)] * 7 + [(1, 2)]) == 0x90000000


def test_packing_epoch_and_reset_discards():
    dut = armed_model()

    # Samples before the first epoch are discarded
    for position in range(5):
        dut.push_subband(False, codes_sample(position), (0, 0))
    assert dut.words("usb") == []

    # A partial word is discarded at an epoch
    for position in range(13):
        dut.push_subband(position == 0, codes_sample(position), (0, 0))
    for position in range(8):
        dut.push_subband(position == 0, codes_sample(position + 1), (0, 0))
    assert dut.words("usb") == [(True, 0x369C369C), (True, 0xC369C369)]
    assert dut.words("lsb") == [(True, 0xAAAAAAAA), (True, 0xAAAAAAAA)]


def test_crossing_waits_for_epoch():
    dut = armed_model()
    for _ in range(200):
        dut.step(1, 1, 0, 10, 10, 10, 10)
    assert dut.resampled > 0 and dut.words("usb") == []
    for n in range(75):
        dut.step(1, 1, n == 0, 10, 10, 10, 10)
    assert len(dut.words("usb")) == 8
    assert dut.words("usb")[0][0] is True

    # Sample path reset holds the subband side until the next epoch
    for _ in range(400):
        dut.step(1, 1, 0, 10, 10, 10, 10)
    counted = sum(dut.sidebands["usb"].histograms[0])
    words = len(dut.words("usb"))
    index = dut.index
    dut.reset_samp()
    for _ in range(400):
        dut.step(1, 1, 0, 10, 10, 10, 10)
    assert sum(dut.sidebands["usb"].histograms[0]) == counted
    assert (len(dut.words("usb")), dut.index) == (words, index)


# Input acceptance and registers

def test_input_acceptance():
    dut = model.SumbawaModel()
    assert dut.step(1, 0, 1, 1, 2, 3, 4) is None
    assert dut.read_register(0x00C)[1] & 1 == 1
    assert dut.accepted == 0
    dut.step(0, 0, 1, 1, 2, 3, 4)
    assert dut.accepted == 0
    dut.step(1, 1, 0, 1, 2, 3, 4)
    assert dut.accepted == 1
    assert dut.write_register(0x00C, 1) == OKAY
    assert dut.read_register(0x00C)[1] & 1 == 0


def test_stimulus_encoding():
    word = model.encode_stimulus(1, 1, 1, -512, 511, -1, 1)
    assert word == 0x7007FF7FE00
    assert model.decode_stimulus(word) == {"i_re": -512, "i_im": 511, "q_re": -1, "q_im": 1,
                                           "i_valid": 1, "q_valid": 1, "epoch": 1}


def test_group_copy_at_epoch():
    dut = model.SumbawaModel()
    assert dut.read_register(0x000) == (OKAY, 0x53420100)
    assert dut.read_register(0x004) == (OKAY, model.TAPS)
    assert dut.read_register(0x01C) == (DECERR, 0)
    assert dut.write_register(0x000, 1) == SLVERR
    assert dut.write("SEP_USB", 0xFFFFFFFF) == OKAY
    assert dut.read_register(0x020) == (OKAY, 0x3FFF3FFF)
    assert dut.arm(0x01) == OKAY
    assert dut.write("SEP_USB", 0) == SLVERR
    assert dut.read_register(0x008)[1] == 0x1F01

    # Copied only at an accepted epoch sample
    dut.step(1, 1, 0, 0, 0, 0, 0)
    dut.step(0, 0, 1, 0, 0, 0, 0)
    assert dut.active["SEP_USB"] == 0
    dut.step(1, 1, 1, 0, 0, 0, 0)
    assert dut.active["SEP_USB"] == 0x3FFF3FFF
    assert dut.read_register(0x008)[1] == 0x1E00


def test_coefficient_banks():
    dut = model.SumbawaModel()
    assert dut.write_register(0x800 + 4 * 127, 0x1234) == OKAY
    assert dut.write_register(0x800 + 4 * 128, 0x1234) == SLVERR
    assert dut.read_register(0x800) == (SLVERR, 0)
    assert dut.banks[1][127] == 0x1234 and dut.banks[0][127] == 0

    # Bank swap at the epoch
    dut.write("BANK_SELECT", 1)
    dut.arm(0x08)
    assert dut.write_register(0x804, 5) == SLVERR
    dut.step(1, 1, 1, 0, 0, 0, 0)
    assert dut.read_register(0x018) == (OKAY, 1)
    assert dut.write_register(0x804, 5) == OKAY
    assert dut.banks[0][1] == 5


def test_reset_values_and_rearm():
    dut = armed_model(SEP_USB=0x00002000, SUB_CTRL=0x103, THRESH_USB=0x00050006)
    push_constant(dut, 10, (0, 0), (0, 0))
    dut.step(1, 1, 1, 0, 0, 0, 0)
    assert dut.subband_active["SUB_CTRL"] == 0x103
    assert dut.sidebands["usb"].thresholds == [6, 5]

    # Clean groups arm again at a reset of their domain
    dut.reset_samp()
    dut.reset_sub()
    assert dut.active["SEP_USB"] == 0 and dut.subband_active["SUB_CTRL"] == 0
    assert dut.sidebands["usb"].thresholds == [32, 32]
    assert dut.read_register(0x008)[1] & 0x1F == 0x1F
    assert dut.read_register(0x00C)[1] & 0x300 == 0x300


# Active threshold readback

def test_active_thresholds_follow_use():
    dut = armed_model(SUB_CTRL=2, THRESH_USB=0x00500040, THRESH_LSB=0x00300020)
    usb = model.REGISTERS["THRESH_ACTIVE_USB"]
    lsb = model.REGISTERS["THRESH_ACTIVE_LSB"]
    assert dut.read_register(usb) == (OKAY, 0x00200020)
    assert dut.read_register(lsb) == (OKAY, 0x00200020)

    # Group 4 copy at the first epoch
    dut.push_subband(True, (100, -100), (50, 7))
    assert dut.read_register(usb) == (OKAY, 0x00500040)
    assert dut.read_register(lsb) == (OKAY, 0x00300020)

    # First window clears only
    push_constant(dut, 264, (100, -100), (50, 7), epoch_first=False)
    assert dut.index == 264
    assert dut.read_register(usb) == (OKAY, 0x00500040)

    # Update at s = 264 of the next second, no earlier
    push_constant(dut, 735, (100, -100), (50, 7), epoch_first=False)
    push_constant(dut, 264, (100, -100), (50, 7))
    assert dut.index == 263
    assert dut.read_register(usb) == (OKAY, 0x00500040)
    dut.push_subband(False, (100, -100), (50, 7))
    assert dut.read_register(usb) == (OKAY, 104 << 16 | 104)
    assert dut.read_register(lsb) == (OKAY, 8 << 16 | 52)


def test_active_thresholds_hold_and_resets():
    dut = armed_model(SUB_CTRL=0x100, THRESH_USB=0x00070006)
    usb = model.REGISTERS["THRESH_ACTIVE_USB"]
    push_constant(dut, 1100, (100, 100), (100, 100))
    push_constant(dut, 1100, (100, 100), (100, 100))
    assert dut.read_register(usb)[1] == 0x00070006

    # clk_samp and aclk resets leave them, a clk_sub reset restores 32
    dut.reset_samp()
    assert dut.read_register(usb)[1] == 0x00070006
    dut.reset_aclk()
    assert dut.read_register(usb)[1] == 0x00070006
    assert dut.read_register(0x008)[1] == 0x1F00
    dut.reset_sub()
    assert dut.read_register(usb)[1] == 0x00200020

    # group 4 is dirty after aresetn, so the clk_sub reset left it unarmed
    push_constant(dut, 1100, (100, 100), (100, 100))
    assert dut.read_register(usb)[1] == 0x00200020


def test_active_thresholds_read_only():
    dut = armed_model(THRESH_USB=0x00110022)
    dut.push_subband(True, (0, 0), (0, 0))
    for name in ("THRESH_ACTIVE_USB", "THRESH_ACTIVE_LSB"):
        before = dut.read_register(model.REGISTERS[name])
        assert dut.write(name, 0x12345678) == SLVERR
        assert dut.read_register(model.REGISTERS[name]) == before
    assert dut.read_register(0x074) == (OKAY, 0x00110022)
    assert dut.read_register(0x07B) == (OKAY, 0x00200020)
    assert dut.read_register(0x070) == (DECERR, 0)
    assert dut.read_register(0x07C) == (DECERR, 0)


# Vector set

def read_lines(name):
    with open(os.path.join(CASES, name)) as handle:
        return [line.strip() for line in handle]


def test_vector_set_matches_model():
    config = [int(line, 16) for line in read_lines("config.hex")]
    stimulus = [int(line, 16) for line in read_lines("stimulus.hex")]
    counts = [int(line, 16) for line in read_lines("counts.hex")]
    assert len(config) == len(model.CONFIG_ORDER) + model.COEF_WORDS
    assert all(len(line) == 8 for line in read_lines("config.hex"))
    assert all(len(line) == 11 for line in read_lines("stimulus.hex"))
    assert counts[1] == len(stimulus)

    # Format and content rules
    fields = [model.decode_stimulus(word) for word in stimulus]
    first_epoch = next(line for line, field in enumerate(fields) if field["epoch"] and field["i_valid"])
    assert first_epoch >= 300
    assert not any(field["i_valid"] != field["q_valid"] for field in fields)
    assert any(not field["i_valid"] for field in fields)

    print("replaying %d stimulus lines" % len(stimulus))
    result = model.run_vectors(config, stimulus)
    for name in model.SIDEBANDS:
        lines = read_lines("expected_%s.hex" % name)
        assert all(len(line) == 9 for line in lines)
        expected = [(bool(int(line, 16) >> 32), int(line, 16) & 0xFFFFFFFF) for line in lines]
        assert expected == result.words(name)
        assert len(expected) >= counts[0]
        assert expected[0][0]


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted((name, value) for name, value in globals().items() if name.startswith("test_")):
        try:
            test()
        except Exception:
            failed += 1
            print("%s FAILED" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("%s passed" % name)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
