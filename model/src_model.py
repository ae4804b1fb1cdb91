# ----------------------------------------------------------------------------
# src_model.py  Bit-exact reference model of the resampler
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from model.coefficients import CENTRE, HB23, HB47

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------
INPUT_BITS    = 14
INPUT_MIN     = -(1 << (INPUT_BITS - 1))
INPUT_MAX     = (1 << (INPUT_BITS - 1)) - 1
SAMPLE_MIN    = -32768
SAMPLE_MAX    = 32767
LANES         = 4
WORD_SAMPLES  = 4

HB1_SHIFT     = 15
STAGE_SHIFT   = 17

STEP_FRACTION = 30
STEP_MIN      = 0x4000_0000
STEP_MAX      = 0x8000_0000
MU_BITS       = 18
MU_MASK       = (1 << MU_BITS) - 1
K6            = 43691

DECIM_MAX     = 6


def sat16(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


# ----------------------------------------------------------------------------
# Halfband stage
# ----------------------------------------------------------------------------
def halfband_sums(u, pairs):
    """Accumulator of each output before rounding, shift and saturation."""
    count = len(pairs)
    outputs = len(u) // 2
    offset = 4 * count - 2
    padded = np.concatenate([np.zeros(offset, dtype=np.int64), np.asarray(u, dtype=np.int64)])

    def tap(first):
        start = first + offset
        return padded[start:start + 2 * outputs:2]

    sums = CENTRE * tap(2 - 2 * count)
    for p, coefficient in enumerate(pairs):
        sums = sums + coefficient * (tap(1 - 2 * p) + tap(3 - 4 * count + 2 * p))
    return [int(value) for value in sums]


def halfband(u, pairs, shift):
    rounding = 1 << (shift - 1)
    return [sat16((value + rounding) >> shift) for value in halfband_sums(u, pairs)]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def clamp_step(step):
    return min(max(step, STEP_MIN), STEP_MAX)


def cascade_sets(decim_field):
    """Coefficient sets after halfband 1, halfband 2 first."""
    if not 0 <= decim_field <= 7:
        raise ValueError(f"DECIM field {decim_field} is not 0 to 7")
    field_value = min(decim_field, DECIM_MAX)
    if field_value == 0:
        return []
    stages = field_value - 1
    if stages == 0:
        return [HB23]
    return [HB23] * stages + [HB47]


def decimation(decim_field):
    return 1 << (min(decim_field, DECIM_MAX) + 1)


# ----------------------------------------------------------------------------
# Farrow resampler
# ----------------------------------------------------------------------------
def farrow_weights(mu):
    square = (mu * mu) >> MU_BITS
    cube = (square * mu) >> MU_BITS
    return (mu * K6) >> MU_BITS, (square * K6) >> MU_BITS, (cube * K6) >> MU_BITS


def farrow_sum(before, at, after, last, mu):
    """Interpolated value before saturation, from x[n-1], x[n], x[n+1], x[n+2]."""
    d1 = 6 * after - 3 * at - 2 * before - last
    d2 = 3 * before + 3 * after - 6 * at
    d3 = last - before + 3 * at - 3 * after
    a1, a2, a3 = farrow_weights(mu)
    return at + ((d1 * a1 + d2 * a2 + d3 * a3 + (1 << (MU_BITS - 1))) >> MU_BITS)


def farrow(x, step):
    if not STEP_MIN <= step <= STEP_MAX:
        raise ValueError(f"step 0x{step:08x} is outside the specification's range")
    output = []
    position = 0
    while True:
        n = position >> STEP_FRACTION
        if n + 2 >= len(x):
            return output
        mu = (position >> (STEP_FRACTION - MU_BITS)) & MU_MASK
        before = x[n - 1] if n >= 1 else 0
        output.append(sat16(farrow_sum(before, x[n], x[n + 1], x[n + 2], mu)))
        position += step


# ----------------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------------
def chain(x, decim_field, step):
    for value in x:
        if not INPUT_MIN <= value <= INPUT_MAX:
            raise ValueError(f"input sample {value} is not a 14-bit value")
    stream = halfband(x, HB23, HB1_SHIFT)
    for pairs in cascade_sets(decim_field):
        stream = halfband(stream, pairs, STAGE_SHIFT)
    return farrow(stream, clamp_step(step))


# ----------------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------------
def pack(z):
    words = []
    for first in range(0, len(z) - WORD_SAMPLES + 1, WORD_SAMPLES):
        word = 0
        for lane in range(WORD_SAMPLES):
            word |= (z[first + lane] & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def input_word(samples):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & ((1 << INPUT_BITS) - 1)) << (INPUT_BITS * lane)
    return word


def input_samples(words):
    mask = (1 << INPUT_BITS) - 1
    samples = []
    for word in words:
        for lane in range(LANES):
            value = (word >> (INPUT_BITS * lane)) & mask
            samples.append(value - (1 << INPUT_BITS) if value > INPUT_MAX else value)
    return samples


def model_words(words, decim_field, step):
    return pack(chain(input_samples(words), decim_field, step))


# ----------------------------------------------------------------------------
# Runs with restarts
# ----------------------------------------------------------------------------
@dataclass
class Restart:
    """Sample-domain restart before accepted word `word`.

    A ring restart loads DECIM and STEP. A restart ended by the west port
    leaves both as None and keeps the previous segment's setting.
    """
    word: int
    decim_field: int | None = None
    step: int | None = None


@dataclass
class Segment:
    decim_field: int
    step: int
    first_word: int
    words_in: list
    words_out: list


def run(words, decim_field, step, restarts=()):
    """Model words of every segment of a run, from the accepted input words."""
    segments = []
    bounds = [Restart(0, decim_field, step)] + sorted(restarts, key=lambda event: event.word)
    for index, event in enumerate(bounds):
        if event.decim_field is not None:
            decim_field = event.decim_field
        if event.step is not None:
            step = clamp_step(event.step)
        end = bounds[index + 1].word if index + 1 < len(bounds) else len(words)
        segment_in = list(words[event.word:end])
        segment_out = model_words(segment_in, decim_field, step)
        segments.append(Segment(decim_field, step, event.word, segment_in, segment_out))
    return segments


# ----------------------------------------------------------------------------
# Delivered stream check
# ----------------------------------------------------------------------------
@dataclass
class SegmentCheck:
    ok: bool
    skipped: list = field(default_factory=list)
    mismatch: int | None = None
    message: str = ""


def check_segment(expected, delivered, allowed_gaps=None):
    """Check delivered words against the model words of one segment.

    The delivered words must appear in order in the model words. A model word
    may be missing only where `allowed_gaps` holds its index, or anywhere when
    `allowed_gaps` is None. The segment may end early because a restart drops
    the words still in the pipeline.
    """
    position = 0
    skipped = []
    for index, word in enumerate(delivered):
        search = position
        while search < len(expected) and expected[search] != word:
            if allowed_gaps is not None and search not in allowed_gaps:
                break
            search += 1
        if search >= len(expected) or expected[search] != word:
            if position < len(expected):
                wanted = f"model word {position} 0x{expected[position]:016x}"
            else:
                wanted = "no further model word"
            message = f"delivered word {index} 0x{word:016x}: expected {wanted}"
            return SegmentCheck(False, skipped, index, message)
        skipped.extend(range(position, search))
        position = search + 1
    return SegmentCheck(True, skipped)
