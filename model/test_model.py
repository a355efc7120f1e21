# Reference model tests
import math
import random
import time

import numpy as np
import pytest

from model import band, top
from model.band import BandState, column, power_code, row, twiddle
from model.cases import pack_pair, read_hex, unpack_pair, write_hex
from model.fixed import br5, br8, round_shift, sat
from model.top import ENABLE, ERROR, OKAY, TABLES, WEIGHT, Engine, ModelError, merge

UNITY_WINDOW = [band.table_word(16384, 16384)] * 256
UNITY_GAIN = [band.table_word(16384, 0)] * 256
QUIET = [(0, 0)] * 256


def tone(f, amplitude=1000.0, phase=0.0):
    return [(round(amplitude * math.cos(2 * math.pi * f * n / 256 + phase)),
             round(amplitude * math.sin(2 * math.pi * f * n / 256 + phase)))
            for n in range(256)]


def random_samples(rng, limit=2047):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
            for _ in range(256)]


def rounding_bound(windowed):
    """Bound of |fft - dft / 2**15| for one input.

    Each twiddle rounding adds at most 0.5 per part and reaches an output
    through 64, 16 and 4 values scaled by 2**-6, 2**-3 and 1. Each rounded
    twiddle factor is off by at most 0.5 per part, which the three multiplies
    apply to at most sum |x| / 2**15.
    """
    half_lsb = math.sqrt(0.5)
    rounding = half_lsb * (64 / 64 + 16 / 8 + 4)
    factor_error = 3 * half_lsb / 16384 * sum(abs(complex(*value)) for value in windowed) / 2 ** 15
    return rounding + factor_error + 0.01


def engine_with_unity_tables(num_bands=8, enable=None):
    engine = Engine(num_bands)
    for i in range(num_bands):
        engine.load_tables(i, UNITY_WINDOW, UNITY_GAIN)
    if enable is None:
        enable = (1 << num_bands) - 1
    assert engine.write(ENABLE, enable) == OKAY
    return engine


# Fixed-point helpers

def test_round_shift_rounds_half_up():
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift((1 << 22) - 1, 23) == 0
    assert round_shift(1 << 22, 23) == 1
    assert round_shift(-(1 << 22), 23) == 0
    assert round_shift(-(1 << 22) - 1, 23) == -1


def test_sat_limits():
    assert sat(1 << 19, 20) == (1 << 19) - 1
    assert sat(-(1 << 19) - 1, 20) == -(1 << 19)
    assert sat(12345, 20) == 12345


def test_bit_reversal():
    assert br8(1) == 128
    assert br8(0b00000110) == 0b01100000
    assert br5(1) == 16
    assert all(br8(br8(t)) == t for t in range(256))
    assert all(br5(br5(k)) == k for k in range(32))


# Twiddles

def test_twiddle_values():
    assert twiddle(0, 256) == (16384, 0)
    assert twiddle(64, 256) == (0, -16384)
    assert twiddle(32, 256) == (11585, -11585)
    assert twiddle(3, 16) == twiddle(48, 256)


def test_twiddle_table_has_no_rounding_ties():
    closest = 1.0
    for size in (256, 64, 16):
        for e in range(3 * (size // 4 - 1) + 1):
            angle = 2 * math.pi * e / size
            for value in (16384 * math.cos(angle), -16384 * math.sin(angle)):
                closest = min(closest, abs(value - math.floor(value) - 0.5))
    assert closest > 1e-3


# Window

def test_window_products():
    table = [band.table_word(-32768, 300)] * 256
    samples = [(-2048, 7)] * 256
    assert band.window(samples, table)[0] == (-2048 * -32768, 7 * 300)


def test_window_rejects_bad_input():
    with pytest.raises(ValueError):
        band.window(QUIET[:255], UNITY_WINDOW[:255])
    with pytest.raises(ValueError):
        band.window([(2048, 0)] * 256, UNITY_WINDOW)


# FFT

@pytest.mark.parametrize("frequency", [0, 1, 5, 37, 127, -128, -1, -100])
def test_tone_lands_in_its_bin(frequency):
    slots = band.fft(band.window(tone(frequency), UNITY_WINDOW))
    magnitudes = [abs(complex(*value)) for value in slots]
    peak = max(range(256), key=lambda t: magnitudes[t])
    assert band.frequency(br8(peak)) == frequency
    expected = 1000 * 16384 * 256 / 2 ** 15
    assert magnitudes[peak] == pytest.approx(expected, rel=2e-3)
    assert sorted(magnitudes)[-2] < 1e-3 * expected


def test_fft_impulse_known_answer():
    # Pick 79616 so that all three twiddle roundings hit an exact half: 155.5, 19.5, 2.5
    samples = [(311, 0)] + [(0, 0)] * 255
    table = [band.table_word(256, 0)] * 256
    windowed = band.window(samples, table)
    assert windowed[0] == (79616, 0)
    assert band.fft(windowed) == [(3, 0)] * 256


@pytest.mark.parametrize("seed", range(6))
def test_fft_matches_numpy_within_rounding_bound(seed):
    rng = random.Random(seed)
    table = [band.table_word(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
             for _ in range(256)]
    windowed = band.window(random_samples(rng), table)
    slots = band.fft(windowed, check_widths=True)
    reference = np.fft.fft(np.array([complex(*value) for value in windowed])) / 2 ** 15
    errors = [abs(complex(*slots[t]) - reference[br8(t)]) for t in range(256)]
    print(f"seed {seed}: largest error {max(errors):.3f}, bound {rounding_bound(windowed):.3f}")
    assert max(errors) <= rounding_bound(windowed)
    assert math.sqrt(sum(error * error for error in errors) / 256) < 2.0


def test_fft_is_linear_only_up_to_rounding():
    rng = random.Random(11)
    first = band.window(random_samples(rng), UNITY_WINDOW)
    doubled = [(2 * re, 2 * im) for re, im in first]
    a = band.fft(first)
    b = band.fft(doubled)
    differences = [abs(2 * a[t][0] - b[t][0]) for t in range(256)]
    assert max(differences) <= 16
    assert max(differences) > 0


def test_fft_widths_hold_for_the_worst_case():
    bound = 1 << 26
    assert band.WIDTHS["window"] == 28 and (-bound) >= -(1 << 27) and bound < (1 << 27)
    for p in range(4):
        for stage in (2 * p + 1, 2 * p + 2):
            bound *= 2
            assert bound < 1 << (band.WIDTHS[f"stage{stage}"] - 1), f"stage {stage}"
        if p < 3:
            size = 256 >> (2 * p)
            factor = max(abs(wc) + abs(ws) for wc, ws in
                         (twiddle(e, size) for e in range(3 * size // 4)))
            bound = (bound * factor + (1 << (band.TWIDDLE_SHIFT[p] - 1))) >> band.TWIDDLE_SHIFT[p]
            assert bound < 1 << (band.WIDTHS[f"twiddle{p + 1}"] - 1), f"twiddle {p + 1}"


@pytest.mark.parametrize("pattern", ["full", "alternating", "tone"])
def test_fft_extreme_inputs_fit_their_widths(pattern):
    table = [band.table_word(-32768, -32768)] * 256
    if pattern == "full":
        samples = [(-2048, -2048)] * 256
    elif pattern == "alternating":
        samples = [(-2048, 2047) if n % 2 else (2047, -2048) for n in range(256)]
    else:
        samples = [(max(-2048, min(2047, re)), max(-2048, min(2047, im)))
                   for re, im in tone(17, 2100.0)]
    band.fft(band.window(samples, table), check_widths=True)


def test_width_check_catches_an_overflow():
    oversized = [(1 << 27, 0)] * 256
    with pytest.raises(band.WidthError):
        band.fft(oversized, check_widths=True)


# Correction

def test_correction_reads_word_of_the_bin():
    slots = [(1 << 20, 0)] * 256
    table = [band.table_word(b, 0) for b in range(256)]
    corrected = band.correct(slots, table)
    assert all(corrected[t] == (br8(t), 0) for t in range(256))


def test_correction_rotates_and_rounds():
    slots = [(1000, -3000)] * 256
    table = [band.table_word(0, 16384)] * 256
    assert band.correct(slots, table)[0] == (round_shift(3000 * 16384, 20),
                                             round_shift(1000 * 16384, 20))
    table = [band.table_word(16384, 0)] * 256
    assert band.correct([(96, -96)] * 256, table)[0] == (2, -1)


def test_correction_saturates():
    # Drive parts beyond 24 bits, because 24-bit FFT results never reach the clamp
    slots = [(1 << 25, -(1 << 25))] * 256
    table = [band.table_word(32767, 0)] * 256
    assert band.correct(slots, table)[0] == ((1 << 19) - 1, -(1 << 19))
    extreme = [(-(1 << 23), -(1 << 23))] * 256
    table = [band.table_word(-32768, 32767)] * 256
    assert band.correct(extreme, table)[0] == (524280, 8)


# Power code and row

def test_power_code_boundaries():
    assert power_code(0, 0) == 0
    assert power_code(1, 0) == 0
    assert power_code(1, 1) == 1024
    assert power_code(0, -1) == 0
    assert power_code(1, 1) + 512 == power_code(1, math.isqrt(2)) + 512
    assert power_code(3, 0) == 3 * 1024 + 128
    assert power_code(32, 0) == 10 * 1024
    assert power_code(32, 1) == 10 * 1024 + 1
    assert power_code(2047, 0) == 21 * 1024 + ((2047 * 2047 >> 11) & 0x3FF)
    assert power_code(-(1 << 19), -(1 << 19)) == 39 * 1024
    assert power_code((1 << 19) - 1, (1 << 19) - 1) == 38 * 1024 + 1023
    assert max(power_code(re, im) for re in (-(1 << 19), (1 << 19) - 1)
               for im in (-(1 << 19), (1 << 19) - 1)) <= 40959


def test_power_code_is_monotonic():
    codes = []
    for p in range(1, 5000):
        codes.append(power_code(p, 0))
    assert codes == sorted(codes)


def test_row_clamp_and_floor():
    assert row(20, 0, 4096) == 20
    assert row(21, 0, 2048) == 10
    assert row(100, 0, 4096) == 63
    assert row(5, 6, 4096) == 0
    assert row(5, 6, 1) == 0
    assert row(40959, 0xFFFF, 0xFFFF) == 0
    assert row(0xFFFF, 0, 0xFFFF) == 63
    assert row(30000, 29000, 256) == 62
    assert row(30000, 29000, 300) == 63


# Column mapping

def test_column_mapping():
    assert column(128) == 0
    assert column(159) == 15
    assert column(0) == 64
    assert column(1) == 64
    assert column(96) == 112
    assert column(127) == 127
    assert sorted(column(b) for b in range(256)) == [c for c in range(128) for _ in range(2)]


@pytest.mark.parametrize("frequency, expected", [(40, 84), (-100, 14), (0, 64), (127, 127)])
def test_tone_reaches_its_column(frequency, expected):
    engine = engine_with_unity_tables(num_bands=1)
    engine.write(top.ROW_SCL, 0)
    engine.run_frame([tone(frequency)], trig_gate=True)
    engine.flush()
    grid = engine.persistence[0].counts
    hits = [(c, r) for c in range(128) for r in range(64) if grid[c][r] and r > 0]
    assert grid[expected][0] >= 1
    assert all(count == 0 for count in grid[expected][1:])
    assert sum(map(sum, grid)) == 256
    assert not hits


# Persistence

def test_persistence_saturates_at_255():
    state = BandState()
    tokens = [(5, True, True)] * 256
    for _ in range(2):
        state.accumulate(tokens)
    assert state.counts[0][5] == 4
    for _ in range(200):
        state.accumulate(tokens)
    assert all(state.counts[c][5] == 255 for c in range(128))
    assert state.read_word(0, 0, 0) == 255 << 40


def test_two_bins_in_one_cell_and_one_word():
    state = BandState()
    tokens = [(0, False, True)] * 256
    tokens[br8(40)] = (9, True, True)
    tokens[br8(41)] = (9, True, True)
    tokens[br8(42)] = (10, True, True)
    tokens[br8(43)] = (15, True, True)
    state.accumulate(tokens)
    assert state.counts[84][9] == 2
    assert state.read_word(84, 1, 0) == (2 << 8)
    assert state.read_word(85, 1, 0) == (1 << 16) | (1 << 56)


def test_read_word_write_back_modes():
    state = BandState()
    for r in range(8):
        state.counts[3][8 + r] = state.ceiling[3][8 + r] = 10 * r + 1
    expected = sum((10 * r + 1) << (8 * r) for r in range(8))
    assert state.read_word(3, 1, 0) == expected
    assert state.read_word(3, 1, 3) == expected
    assert state.read_word(3, 1, 2) == expected
    assert state.counts[3][8:16] == [(10 * r + 1) >> 1 for r in range(8)]
    state.read_word(3, 1, 1)
    assert state.read_word(3, 1, 0) == 0
    assert state.exact()


def test_bank_layout():
    state = BandState()
    state.counts[0b1011001][0b101011] = 7
    bank = 0b01
    address = (0b10110 << 3) | 0b101
    assert state.bank_word(bank, address) == 7 << (8 * 0b011)
    assert state.bank_image(bank)[address] == 7 << 24
    assert sum(state.bank_image(0)) == 0


# Seam merge

def test_merge_weights():
    a, b = (1000, -1000), (-200, 300)
    assert merge(a, b, 0) == b
    assert merge(a, b, 32768) == a
    assert merge(a, b, 16384) == (400, round_shift(-1300, 1) + 300)
    assert merge(a, b, 65535) == (sat(-200 + round_shift(65535 * 1200, 15), 20),
                                  sat(300 + round_shift(65535 * -1300, 15), 20))
    assert merge(((1 << 19) - 1, 0), (-(1 << 19), 0), 65535)[0] == (1 << 19) - 1


def seam_tones(num_bands, k, start):
    # Put one tone in the overlap of every seam, as band i and band i + 1 see it
    bands = []
    for i in range(num_bands):
        values = [0j] * 256
        for seam in (i - 1, i):
            if 0 <= seam < num_bands - 1:
                offset = 96 + k + 224 * (seam - i)
                for n in range(256):
                    values[n] += 900 * np.exp(2j * np.pi * offset * (n + start) / 256)
        bands.append([(round(value.real), round(value.imag)) for value in values])
    return bands


@pytest.mark.parametrize("start", [0, 8, 4])
def test_seam_tone_at_start_phases(start):
    engine = engine_with_unity_tables()
    for k in range(32):
        engine.write(WEIGHT + 4 * k, 16384)
    result = engine.run_frame(seam_tones(8, 16, start))
    slot = band.upper_slot(16)
    for i in range(7):
        own = abs(complex(*result.bands[i].corrected[slot]))
        merged = abs(complex(*result.bands[i].stitched[slot]))
        print(f"start {start}, seam {i}: own {own:.1f}, merged {merged:.1f}")
        if start % 8 == 0:
            assert merged == pytest.approx(own, rel=0.01)
        else:
            assert merged < 0.01 * own


def test_overlap_slots():
    for k in range(32):
        assert br8(band.upper_slot(k)) == 96 + k
        assert br8(band.lower_slot(k)) == 128 + k
        assert band.upper_slot(k) == band.lower_slot(k) + 5


def test_seam_merge_in_the_engine():
    engine = engine_with_unity_tables(num_bands=2)
    for k in range(32):
        engine.write(WEIGHT + 4 * k, 1024 * k)
    lower_band = tone(100, 600.0)
    upper_band = tone(100 - 224, 900.0, phase=1.0)
    result = engine.run_frame([lower_band, upper_band])
    a = result.bands[0].corrected[band.upper_slot(4)]
    b = result.bands[1].corrected[band.lower_slot(4)]
    assert abs(complex(*a)) > 1000 and abs(complex(*b)) > 1000
    assert result.bands[0].stitched[band.upper_slot(4)] == merge(a, b, 4096)
    assert result.bands[1].stitched == result.bands[1].corrected
    assert not result.bands[1].show[band.lower_slot(4)]
    assert result.bands[0].show[band.upper_slot(4)]


# Partition

def test_partition_uses_merged_bins_and_owns_by_flags():
    partition = band.Partition()
    partition.window[:] = UNITY_WINDOW
    partition.correction[:] = UNITY_GAIN
    merged = [(k, -k) for k in range(32)]
    frame = partition.run_frame(tone(7), True, True, False, row_scale=0,
                                accumulate=True, merged=merged)
    assert [frame.stitched[band.upper_slot(k)] for k in range(32)] == merged
    assert frame.codes[band.upper_slot(3)] == power_code(3, -3)
    assert not any(frame.show[band.lower_slot(k)] for k in range(32))
    assert frame.lane_codes()[band.lower_slot(0)] == 0xFFFF
    assert partition.run_frame(tone(7)[:8], True, True, False, cut=True) is None
    assert sum(map(sum, partition.persistence.ceiling)) == 224
    assert sum(map(sum, partition.persistence.counts)) == 0


# Engine frames

def test_flags_follow_the_enables():
    flags = top.band_flags(0b1011, 4)
    assert flags == [(True, True, True), (True, False, False),
                     (False, False, False), (True, False, True)]


def test_enable_change_drops_the_last_frame_before_it():
    engine = engine_with_unity_tables(num_bands=4)
    frames = [[tone(3)] * 4] * 4
    first = engine.run_frame(frames[0], trig_gate=True)
    assert first.valid == [True] * 4
    second = engine.run_frame(frames[1], trig_gate=True, events=[(ENABLE, 0b1011)])
    assert second.valid == [True, False, False, False]
    assert [frame.shown for frame in second.bands] == [True, False, False, False]
    third = engine.run_frame(frames[2], trig_gate=True)
    assert [frame.shown for frame in third.bands] == [True, True, False, True]
    assert third.bands[3].owned[band.lower_slot(0)]
    assert third.bands[1].stitched == third.bands[1].corrected
    engine.flush()
    hits = [sum(map(sum, state.counts)) for state in engine.persistence]
    assert hits == [256 + 256 + 256, 224 + 224, 224, 224 + 256]


def test_unannounced_flag_change_is_refused():
    engine = engine_with_unity_tables(num_bands=2)
    engine.run_frame([QUIET, QUIET])
    engine.write(ENABLE, 1)
    with pytest.raises(ModelError):
        engine.run_frame([QUIET, QUIET])


def test_restart_cuts_a_frame():
    engine = engine_with_unity_tables(num_bands=2)
    first = engine.run_frame([tone(9)] * 2, trig_gate=True)
    cut = engine.run_frame([tone(9)[:64]] * 2, trig_gate=True)
    after = engine.run_frame([tone(9)] * 2, trig_gate=True)
    assert cut.cut and cut.bands is None and cut.lines is None
    assert (first.index, after.index) == (0, 1)
    engine.flush()
    state = engine.persistence[1]
    assert sum(map(sum, state.counts)) == 224
    assert sum(map(sum, state.ceiling)) == 448
    assert not state.exact()
    with pytest.raises(ValueError):
        engine.run_frame([tone(9)[:60]] * 2)


def test_overrange_and_trigger_gate_stop_accumulation():
    engine = engine_with_unity_tables(num_bands=2)
    words = [band.pack_sample(i, q) for i, q in tone(9)]
    words[77] |= 1 << 24
    result = engine.run_frame([words, tone(9)], trig_gate=True)
    assert result.bands[0].shown and not result.bands[0].accumulated
    assert result.bands[1].accumulated
    result = engine.run_frame([tone(9), tone(9)], trig_gate=True, ovr_per_band=[False, True])
    assert result.bands[0].accumulated and not result.bands[1].accumulated
    result = engine.run_frame([tone(9), tone(9)], trig_gate=False)
    assert not any(frame.accumulated for frame in result.bands)


def test_spectrogram_lines_and_reserved_code():
    engine = engine_with_unity_tables(num_bands=6, enable=0b111101)
    result = engine.run_frame([tone(20)] * 6)
    line = result.lines[br8(20)]
    lanes = [(line >> (16 * i)) & 0xFFFF for i in range(8)]
    assert lanes[1] == 0xFFFF and lanes[6] == 0xFFFF and lanes[7] == 0xFFFF
    assert lanes[0] == result.bands[0].codes[br8(20)]
    lower = result.lines[band.lower_slot(3)]
    assert (lower >> 32) & 0xFFFF != 0xFFFF
    assert (lower >> 48) & 0xFFFF == 0xFFFF
    assert lower & 0xFFFF != 0xFFFF


def test_decimation_and_credits():
    engine = engine_with_unity_tables(num_bands=1)
    engine.write(top.DECIM, 2)
    sent = []
    for index in range(8):
        events = [("credit", 256)] if index == 6 else []
        sent.append(engine.run_frame([QUIET], events=events).lines is not None)
    assert sent == [True, False, True, False, False, False, True, False]
    engine.write(top.DECIM, 0)
    engine.return_credits(1000)
    assert engine.credits == 512
    assert engine.run_frame([QUIET]).lines is not None
    assert engine.read(top.STATUS) == (OKAY, 256 << 16)


def test_every_spectrum_is_sent_with_prompt_credits():
    engine = engine_with_unity_tables(num_bands=1)
    sent = []
    for index in range(6):
        events = [("credit", 256)] if index > 0 else []
        sent.append(engine.run_frame([QUIET], events=events).lines is not None)
    assert sent == [True] * 6
    assert engine.read(top.STATUS) == (OKAY, 256 << 16)


def test_spectra_stop_without_credits():
    engine = engine_with_unity_tables(num_bands=1)
    sent = [engine.run_frame([QUIET]).lines is not None for _ in range(4)]
    assert sent == [True, True, False, False]
    assert engine.credits == 0
    result = engine.run_frame([QUIET], events=[("credit", 255)])
    assert result.lines is None
    result = engine.run_frame([QUIET], events=[("credit", 1)])
    assert result.lines is not None
    assert engine.credits == 0


def test_status_credit_field_is_ten_bits():
    engine = Engine(2)
    response, value = engine.read(top.STATUS)
    assert response == OKAY
    assert (value >> 16) & 0x3FF == 512
    assert value >> 26 == 0


def test_trigger_gate_affects_persistence_only():
    gated = engine_with_unity_tables(num_bands=2)
    free = engine_with_unity_tables(num_bands=2)
    for engine in (gated, free):
        engine.write(top.ROW_SCL, 0)
    first = gated.run_frame([tone(9)] * 2, trig_gate=False)
    second = free.run_frame([tone(9)] * 2, trig_gate=True)
    assert first.lines == second.lines
    assert [frame.shown for frame in first.bands] == [True, True]
    assert not any(frame.accumulated for frame in first.bands)
    assert all(frame.accumulated for frame in second.bands)
    gated.flush()
    free.flush()
    assert sum(map(sum, gated.persistence[0].counts)) == 0
    assert sum(map(sum, free.persistence[0].counts)) == 256


def test_table_write_needs_a_quiet_band():
    engine = engine_with_unity_tables(num_bands=2, enable=0b11)
    address = TABLES + 0x800 + 4 * 5
    assert engine.write(address, 1) == ERROR
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b01, 60), (address, 1)])
    for _ in range(2):
        engine.run_frame([QUIET, QUIET], events=[(address, 1)])
    with pytest.raises(ModelError):
        engine.run_frame([QUIET, QUIET], events=[(address, 1)])
    assert engine.window[1][5] == UNITY_WINDOW[5]
    engine.run_frame([QUIET, QUIET], events=[(address, 0x1234, 200)])
    assert engine.window[1][5] == 0x1234
    assert engine.write(address, 0x5678) == OKAY
    assert engine.window[1][5] == 0x5678
    assert engine.write(TABLES + 4, 1) == ERROR


def test_restarts_do_not_shorten_the_quiet_wait():
    engine = engine_with_unity_tables(num_bands=2, enable=0b11)
    address = TABLES + 0x800 + 0x400 + 4 * 7
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b01, 60)])
    for _ in range(30):
        engine.run_frame([QUIET[:8], QUIET[:8]])
    engine.run_frame([QUIET, QUIET], events=[(address, 3)])
    assert engine.correction[1][7] == UNITY_GAIN[7]
    assert not engine.quiet(1, (300, 300))
    assert engine.quiet(1, (400, 400))


def test_enable_of_one_starts_the_quiet_wait_again():
    engine = engine_with_unity_tables(num_bands=2, enable=0b11)
    address = TABLES + 0x800 + 0x400 + 4 * 8
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b01, 60)])
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b01)])
    engine.run_frame([QUIET, QUIET])
    engine.run_frame([QUIET, QUIET], events=[(address, 9, 200)])
    assert engine.correction[1][8] == 9
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b11, 10)])
    engine.run_frame([QUIET, QUIET], events=[(ENABLE, 0b01, 250)])
    for _ in range(2):
        engine.run_frame([QUIET, QUIET])
    engine.run_frame([QUIET, QUIET], events=[(address, 10, 1)])
    assert engine.correction[1][8] == 9


def test_quiet_wait_while_frames_are_stopped():
    engine = Engine(2)
    address = TABLES + 0x400 + 4 * 9
    assert engine.write(address, 5) == OKAY
    assert engine.write(ENABLE, 0b10) == OKAY
    assert engine.write(address, 6) == OKAY
    assert engine.write(ENABLE, 0b11) == OKAY
    assert engine.write(address, 6) == ERROR
    assert engine.write(ENABLE, 0b10) == OKAY
    with pytest.raises(ModelError):
        engine.write(address, 6)
    engine.wait(top.QUIET_CYCLES)
    assert engine.write(address, 7) == OKAY
    for spacing, response in (((763, 764), ERROR), ((768, 768), ERROR), ((769, 769), OKAY),
                              ((772, 773), OKAY)):
        engine.write(ENABLE, 0b11)
        engine.write(ENABLE, 0b10)
        assert engine.write(address, spacing[1], after=spacing) == response
    engine.write(ENABLE, 0b11)
    engine.write(ENABLE, 0b10)
    with pytest.raises(ModelError):
        engine.write(address, 8, after=(768, 769))
    assert engine.correction[0][9] == 773
    engine.run_frame([QUIET, QUIET])
    with pytest.raises(ModelError):
        engine.wait(1)


def test_register_map():
    engine = Engine(6)
    assert engine.read(0) == (OKAY, 0x52545341)
    assert engine.read(4) == (OKAY, 6)
    assert engine.read(top.ROW_SCL) == (OKAY, 0x100)
    assert engine.read(top.PMODE) == (OKAY, 1)
    assert engine.read(top.STATUS) == (OKAY, 512 << 16)
    assert engine.write(0x0012, 1) == ERROR
    assert engine.write(ENABLE, 1, size=1) == ERROR
    assert engine.read(0, size=3) == (ERROR, 0)
    assert engine.write(0x0030, 1) == ERROR
    assert engine.write(TABLES + 6 * 0x800, 1) == ERROR
    assert engine.write(TABLES + 5 * 0x800 + 0x7FC, 1) == OKAY
    assert engine.correction[5][255] == 1
    assert engine.read(TABLES) == (OKAY, 0)
    engine.in_reset = True
    assert engine.write(ENABLE, 1) == ERROR
    assert engine.read(0) == (OKAY, 0x52545341)


def test_core_reset_clears_counts_and_keeps_tables():
    engine = engine_with_unity_tables(num_bands=2)
    engine.write(WEIGHT, 7)
    engine.write(top.ROW_SCL, 0)
    engine.run_frame([tone(1)] * 2, trig_gate=True)
    engine.run_frame([tone(1)] * 2, trig_gate=True)
    assert sum(map(sum, engine.persistence[1].counts)) == 224
    engine.core_reset()
    assert engine.read(WEIGHT) == (OKAY, 0)
    assert engine.read(ENABLE) == (OKAY, 0)
    assert engine.read(top.STATUS) == (OKAY, 512 << 16)
    assert engine.window[0] == UNITY_WINDOW
    assert engine.correction[1] == UNITY_GAIN
    for state in engine.persistence:
        assert sum(map(sum, state.counts)) == 0
        assert state.exact()
    engine.flush()
    assert all(data == 0 for data, _ in engine.readout_pass())
    engine.write(ENABLE, 0b11)
    engine.write(top.PMODE, 0)
    assert engine.run_frame([tone(1)] * 2, trig_gate=True).index == 0
    engine.flush()
    assert sum(map(sum, engine.persistence[0].counts)) == 256


def test_readout_pass_order_and_clear():
    engine = engine_with_unity_tables(num_bands=2)
    engine.write(top.ROW_SCL, 0)
    engine.run_frame([tone(40), tone(-100)], trig_gate=True)
    words = engine.readout_pass()
    assert len(words) == 2048
    assert [index for index, (_, last) in enumerate(words) if last] == [1023, 2047]
    assert words[84 * 8][0] & 0xFF == 2
    assert words[1024 + 14 * 8][0] & 0xFF == 0
    assert engine.last_ceiling[:1024] == [data for data, _ in words[:1024]]
    assert all(data == 0 for data, _ in engine.readout_pass())


def test_readout_pass_halves():
    engine = engine_with_unity_tables(num_bands=1)
    engine.write(top.ROW_SCL, 0)
    engine.write(top.PMODE, 2)
    for _ in range(3):
        engine.run_frame([tone(40)], trig_gate=True)
    first = engine.readout_pass()
    second = engine.readout_pass()
    assert first[84 * 8][0] & 0xFF == 6
    assert second[84 * 8][0] & 0xFF == 3


def test_full_frame_is_fast():
    engine = engine_with_unity_tables()
    rng = random.Random(5)
    inputs = [random_samples(rng) for _ in range(8)]
    start = time.perf_counter()
    engine.run_frame(inputs, trig_gate=True)
    elapsed = time.perf_counter() - start
    print(f"eight-band frame in {elapsed * 1000:.1f} ms")
    assert elapsed < 0.5


# Hex files

def test_hex_round_trip(tmp_path):
    path = tmp_path / "words.hex"
    write_hex(path, [-1, 5, pack_pair(-3, 4, 20)], 40, "generated by a test")
    assert path.read_text().splitlines()[1] == "ffffffffff"
    words = read_hex(path)
    assert unpack_pair(words[2], 20) == (-3, 4)
    assert read_hex(path, 40)[:2] == [-1, 5]


def test_command_line_band_frame(tmp_path):
    from model import cli
    rng = random.Random(9)
    samples = random_samples(rng)
    write_hex(tmp_path / "samples.hex", [band.pack_sample(i, q) for i, q in samples], 25)
    write_hex(tmp_path / "window.hex", UNITY_WINDOW, 32)
    write_hex(tmp_path / "correction.hex", UNITY_GAIN, 32)
    cli.main(["band", "--samples", str(tmp_path / "samples.hex"),
              "--window", str(tmp_path / "window.hex"),
              "--correction", str(tmp_path / "correction.hex"),
              "--out", str(tmp_path / "out")])
    corrected = band.spectrum(samples, UNITY_WINDOW, UNITY_GAIN)
    assert read_hex(tmp_path / "out" / "code.hex") == [power_code(*value) for value in corrected]
    assert [unpack_pair(word, 20) for word in read_hex(tmp_path / "out" / "corrected.hex")] == corrected
