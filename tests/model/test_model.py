# ----------------------------------------------------------------------------
# test_model.py  Reference model tests
# ----------------------------------------------------------------------------
import random

import numpy as np
import pytest

from model import src_model as model
from model.coefficients import CENTRE, HB23, HB47, impulse_response
from model.gen_vectors import ROOT, all_files

# Pair coefficients as printed in the block specification, section 2.2
TABLE_HB23 = [-22, 317, -1379, 4125, -10882, 40609]
TABLE_HB47 = [-3, 21, -73, 188, -411, 801, -1441, 2457, -4084, 6895, -12990, 41408]

STEP_ONE  = 0x4000_0000
STEP_TWO  = 0x8000_0000
STEP_ODD  = 0x5A5A_5A5A


def noise(count, seed, low=model.INPUT_MIN, high=model.INPUT_MAX):
    generator = random.Random(seed)
    return [generator.randint(low, high) for _ in range(count)]


# ----------------------------------------------------------------------------
# Halfband stages
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("pairs, table", [(HB23, TABLE_HB23), (HB47, TABLE_HB47)])
def test_coefficients_match_table(pairs, table):
    assert pairs == table
    assert 2 * sum(pairs) + CENTRE == 1 << 17


@pytest.mark.parametrize("pairs", [HB23, HB47])
def test_impulse_response_reproduces_taps(pairs):
    taps = impulse_response(pairs)
    length = len(taps) + 3

    # An impulse at u[i] reaches output k through tap 2k + 1 - i
    measured = [None] * len(taps)
    for phase in (0, 1):
        u = [0] * length
        u[phase] = 1
        for k, value in enumerate(model.halfband_sums(u, pairs)):
            index = 2 * k + 1 - phase
            if 0 <= index < len(taps):
                measured[index] = value
    assert measured == taps


@pytest.mark.parametrize("pairs, shift", [(HB23, model.HB1_SHIFT), (HB23, model.STAGE_SHIFT),
                                          (HB47, model.STAGE_SHIFT)])
def test_impulse_output_scaled(pairs, shift):
    taps = impulse_response(pairs)
    u = [0] * (len(taps) + 3)
    u[1] = 1 << shift
    even_taps = [model.sat16(value) for value in taps[0::2]]
    assert model.halfband(u, pairs, shift)[:len(even_taps)] == even_taps


def test_halfband_against_convolution():
    u = noise(3000, 1, model.SAMPLE_MIN // 2, model.SAMPLE_MAX // 2)
    taps = np.array(impulse_response(HB47), dtype=np.int64)
    full = np.convolve(np.array(u, dtype=np.int64), taps)
    expected = [model.sat16((int(value) + (1 << 16)) >> 17) for value in full[1:len(u):2]]
    assert model.halfband(u, HB47, model.STAGE_SHIFT) == expected


# ----------------------------------------------------------------------------
# DC gain
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("level", [model.INPUT_MIN, -1, 1234, model.INPUT_MAX])
def test_hb1_dc_gain(level):
    output = model.halfband([level] * 200, HB23, model.HB1_SHIFT)
    assert output[20:] == [4 * level] * (len(output) - 20)


@pytest.mark.parametrize("decim_field", range(8))
@pytest.mark.parametrize("step", [STEP_ONE, STEP_ODD, STEP_TWO])
def test_chain_dc_gain(decim_field, step):
    level = -5321
    decim = model.decimation(decim_field)
    z = model.chain([level] * (decim * 200), decim_field, step)
    assert len(z) > 90
    assert z[-40:] == [4 * level] * 40


# ----------------------------------------------------------------------------
# Farrow resampler
# ----------------------------------------------------------------------------
def test_farrow_unit_step_is_delay_free():
    x = noise(2000, 2, model.SAMPLE_MIN, model.SAMPLE_MAX)
    assert model.farrow(x, STEP_ONE) == x[:-2]


def test_farrow_double_step_takes_even_samples():
    x = noise(2000, 3, model.SAMPLE_MIN, model.SAMPLE_MAX)
    assert model.farrow(x, STEP_TWO) == x[0:-2:2]


def test_farrow_close_to_lagrange():
    x = noise(3000, 4, -20000, 20000)
    y = model.farrow(x, STEP_ODD)
    worst = 0.0
    for j, value in enumerate(y):
        position = j * STEP_ODD / (1 << 30)
        n = int(position)
        mu = position - n
        before = x[n - 1] if n >= 1 else 0
        exact = (-mu * (mu - 1) * (mu - 2) / 6 * before + (mu + 1) * (mu - 1) * (mu - 2) / 2 * x[n]
                 - (mu + 1) * mu * (mu - 2) / 2 * x[n + 1] + (mu + 1) * mu * (mu - 1) / 6 * x[n + 2])
        worst = max(worst, abs(value - exact))
    assert worst < 3.0


@pytest.mark.parametrize("step, first, per_window", [(STEP_TWO, 999, 1000), (STEP_ONE, 1998, 2000)])
def test_output_count_at_d2(step, first, per_window):
    # At D = 2, 1,000 west words give 2,000 Farrow inputs
    x = noise(4 * 3000, 5)
    counts = [len(model.chain(x[:4 * words], 0, step)) for words in (1000, 2000, 3000)]
    assert counts[0] == first
    assert counts[1] - counts[0] == per_window
    assert counts[2] - counts[1] == per_window


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------
def test_hb1_saturates_at_the_extremes():
    x = [model.INPUT_MAX if (n // 16) % 2 == 0 else model.INPUT_MIN for n in range(256)]
    sums = model.halfband_sums(x, HB23)
    output = model.halfband(x, HB23, model.HB1_SHIFT)
    assert max(sums) > model.SAMPLE_MAX << model.HB1_SHIFT
    assert min(sums) < model.SAMPLE_MIN << model.HB1_SHIFT
    assert max(output) == model.SAMPLE_MAX
    assert min(output) == model.SAMPLE_MIN


def test_farrow_saturates_at_the_extremes():
    half = 1 << (model.MU_BITS - 1)
    high = model.farrow_sum(model.SAMPLE_MIN, model.SAMPLE_MAX, model.SAMPLE_MAX, model.SAMPLE_MIN, half)
    low = model.farrow_sum(model.SAMPLE_MAX, model.SAMPLE_MIN, model.SAMPLE_MIN, model.SAMPLE_MAX, half)
    assert high > model.SAMPLE_MAX
    assert low < model.SAMPLE_MIN

    x = [model.SAMPLE_MIN, model.SAMPLE_MAX, model.SAMPLE_MAX, model.SAMPLE_MIN] * 8
    y = model.farrow(x, 0x6000_0000)
    assert max(y) == model.SAMPLE_MAX
    assert min(y) == model.SAMPLE_MIN


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def test_decim_seven_acts_as_six():
    x = noise(128 * 40, 6)
    assert model.chain(x, 7, STEP_ODD) == model.chain(x, 6, STEP_ODD)


def test_step_is_clamped():
    x = noise(4 * 500, 7)
    assert model.chain(x, 0, 0x1000_0000) == model.chain(x, 0, STEP_ONE)
    assert model.chain(x, 0, 0xFFFF_FFFF) == model.chain(x, 0, STEP_TWO)


def test_input_range_is_checked():
    with pytest.raises(ValueError):
        model.chain([model.INPUT_MAX + 1] * 8, 0, STEP_ONE)


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def test_pack_order_and_whole_words():
    z = [1, -1, model.SAMPLE_MIN, model.SAMPLE_MAX, 5, 6, 7]
    assert model.pack(z) == [0x7FFF_8000_FFFF_0001]


def test_input_word_lanes():
    samples = [model.INPUT_MIN, -1, 1, model.INPUT_MAX]
    word = model.input_word(samples)
    assert word == (0x1FFF << 42) | (0x0001 << 28) | (0x3FFF << 14) | 0x2000
    assert model.input_samples([word]) == samples


# ----------------------------------------------------------------------------
# Segments and delivered stream
# ----------------------------------------------------------------------------
def random_words(count, seed):
    x = noise(4 * count, seed)
    return [model.input_word(x[t:t + 4]) for t in range(0, len(x), 4)]


def test_restart_starts_from_zero_state():
    words = random_words(3000, 8)
    restarts = [model.Restart(1000, decim_field=1, step=STEP_ODD), model.Restart(2200)]
    segments = model.run(words, 0, STEP_ONE, restarts)

    assert [segment.first_word for segment in segments] == [0, 1000, 2200]
    assert [(segment.decim_field, segment.step) for segment in segments] == [
        (0, STEP_ONE), (1, STEP_ODD), (1, STEP_ODD)]
    for segment in segments:
        assert segment.words_out == model.model_words(segment.words_in, segment.decim_field, segment.step)

    continuous = model.model_words(words[1000:], 1, STEP_ODD)
    assert segments[2].words_out[0] not in continuous


@pytest.fixture(scope="module")
def expected_words():
    return model.model_words(random_words(400, 9), 0, STEP_ODD)


def test_checker_accepts_prefix_with_gaps(expected_words):
    delivered = expected_words[:10] + expected_words[12:50] + expected_words[51:90]
    result = model.check_segment(expected_words, delivered)
    assert result.ok
    assert result.skipped == [10, 11, 50]

    result = model.check_segment(expected_words, delivered, allowed_gaps={10, 11, 50})
    assert result.ok


def test_checker_rejects_gap_not_allowed(expected_words):
    delivered = expected_words[:10] + expected_words[12:50]
    result = model.check_segment(expected_words, delivered, allowed_gaps={10})
    assert not result.ok
    assert result.mismatch == 10


def test_checker_rejects_corrupted_word(expected_words):
    delivered = list(expected_words[:60])
    delivered[25] ^= 1 << 37
    result = model.check_segment(expected_words, delivered)
    assert not result.ok
    assert result.mismatch == 25


def test_checker_rejects_duplicated_word(expected_words):
    delivered = expected_words[:30] + expected_words[29:60]
    result = model.check_segment(expected_words, delivered)
    assert not result.ok
    assert result.mismatch == 30


def test_checker_rejects_reordered_word(expected_words):
    delivered = list(expected_words[:60])
    delivered[40], delivered[41] = delivered[41], delivered[40]
    result = model.check_segment(expected_words, delivered)
    assert not result.ok
    assert result.mismatch == 41


def test_checker_rejects_word_past_the_model(expected_words):
    delivered = expected_words + [expected_words[-1]]
    result = model.check_segment(expected_words, delivered)
    assert not result.ok
    assert result.mismatch == len(expected_words)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
def test_vectors_are_current():
    cases = ROOT / "tests" / "cases"
    generated = all_files()
    assert len(generated) == 24
    for name, text in generated.items():
        path = cases / name
        assert path.is_file(), f"{name} is missing"
        assert path.read_text() == text, f"{name} differs from the model"
