# Marlstone-EQ reference model

import math
from dataclasses import dataclass, field

import numpy as np

from training import (FIT, FIT_FIRST, FIT_SAMPLES, LABEL_BITS, MIDAMBLE_START, TAIL_LABEL, TAPS,
                      midamble_labels, round_away)

BURST_BEATS = 150
BURST_SYMBOLS = 148
OUTPUT_WORDS = 70
ANTENNAS = 2
TSC_TABLE_ENTRIES = 40

DEFAULT_LMS_STEP = 3
DEFAULT_LLR_SCALE = 5

ZERO = 8
START_METRIC = 65536
METRIC_MAX = (1 << 18) - 1
ERROR_MAX = 255
TAP_MIN = -(1 << 15)
TAP_MAX = (1 << 15) - 1
LLR_MAX = 127
MERGED_MAX = 31
LLR_WIDTH = 6

FIRST_HALF = range(3, 61)
SECOND_HALF = range(87, 145)
DATA_SYMBOLS = list(FIRST_HALF) + list(SECOND_HALF)

DEROTATION_COS = tuple(round_away(128 * math.cos(-3 * math.pi * m / 8)) for m in range(16))
DEROTATION_SIN = tuple(round_away(128 * math.sin(-3 * math.pi * m / 8)) for m in range(16))

LABELS = np.arange(8)
BIT_SET = [np.array([LABEL_BITS[label][bit] == 1 for label in range(8)]) for bit in range(3)]


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def rotate45(re, im):
    return (181 * (re - im) + 128) >> 8, (181 * (re + im) + 128) >> 8


def multiply(re, im, label):
    if label == ZERO:
        return re * 0, im * 0
    if label & 1:
        re, im = rotate45(re, im)
    for _ in range(label >> 1):
        re, im = -im, re
    return re, im


def product_table(re, im):
    # Tabulate tap times every label, with a zero column for absent symbols
    shape = np.shape(re) + (9,)
    table_re = np.zeros(shape, dtype=np.int64)
    table_im = np.zeros(shape, dtype=np.int64)
    for label in range(8):
        table_re[..., label], table_im[..., label] = multiply(re, im, label)
    return table_re, table_im


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_beat(tdata):
    return [signed_byte(tdata >> (8 * lane)) for lane in range(4)]


def pack_beat(lanes):
    return sum((int(value) & 0xFF) << (8 * lane) for lane, value in enumerate(lanes))


def derotate(raw):
    # Split lanes into antenna I and Q
    raw = np.asarray(raw, dtype=np.int64)
    x_re = raw[:, 0::2].T
    x_im = raw[:, 1::2].T

    # Remove the EDGE rotation of each beat
    phase = np.arange(raw.shape[0]) % 16
    cos = np.array(DEROTATION_COS, dtype=np.int64)[phase]
    sin = np.array(DEROTATION_SIN, dtype=np.int64)[phase]
    y_re = saturate((x_re * cos - x_im * sin + 64) >> 7, -128, 127)
    y_im = saturate((x_re * sin + x_im * cos + 64) >> 7, -128, 127)
    return y_re, y_im


def without_derotation(raw):
    raw = np.asarray(raw, dtype=np.int64)
    return raw[:, 0::2].T.copy(), raw[:, 1::2].T.copy()


def fit_taps(y_re, y_im, tsc):
    window = slice(FIT_FIRST, FIT_FIRST + FIT_SAMPLES)
    h_re = (y_re[:, window] @ FIT[tsc].T + 32) >> 6
    h_im = (y_im[:, window] @ FIT[tsc].T + 32) >> 6
    return h_re, h_im


def integer_taps(h_re, h_im):
    return (h_re + 32) >> 6, (h_im + 32) >> 6


SIGNIFICANCE = 4


def sample_offsets(h_re, h_im):
    tap_re, tap_im = integer_taps(h_re, h_im)
    energy = (tap_re * tap_re + tap_im * tap_im).sum(axis=0)
    significant = np.flatnonzero(SIGNIFICANCE * energy >= energy.max())
    return int(significant[0]), int(significant[-1])


def known_symbols(tsc):
    # Mark data symbols as unknown and symbols outside the burst as zero
    known = {}
    for index in range(-TAPS, BURST_BEATS + TAPS):
        known[index] = ZERO
    for index in range(BURST_SYMBOLS):
        known[index] = None
    for index in (0, 1, 2, 145, 146, 147):
        known[index] = TAIL_LABEL
    for position, label in enumerate(midamble_labels(tsc)):
        known[MIDAMBLE_START + position] = int(label)
    return known


@dataclass
class PassResult:
    llrs: dict = field(default_factory=dict)
    differences: dict = field(default_factory=dict)
    decisions: dict = field(default_factory=dict)
    taps_re: np.ndarray = None
    taps_im: np.ndarray = None


def run_pass(y_re, y_im, h_re, h_im, known, first, last, direction, offset, lms_step, llr_scale):
    h_re = h_re.copy()
    h_im = h_im.copy()
    result = PassResult()

    # Map positions to taps
    taps = [offset + direction * position for position in range(TAPS)]
    valid = [0 <= tap < TAPS for tap in taps]
    feedback = [position for position in range(2, TAPS) if valid[position]]

    # Start from the known state and known survivors
    start = known[first - direction]
    metric = np.full(8, START_METRIC, dtype=np.int64)
    metric[start] = 0
    survivors = np.zeros((8, TAPS), dtype=np.int64)
    survivors[:, 1] = LABELS
    for position in range(2, TAPS):
        survivors[:, position] = known[first - direction * position]

    for symbol in range(first, last + direction, direction):
        tap_re, tap_im = integer_taps(h_re, h_im)
        table_re, table_im = product_table(tap_re, tap_im)
        sample = symbol + offset

        # Cancel positions 2 to 5 along each survivor
        z_re = np.repeat(y_re[:, sample][:, None], 8, axis=1)
        z_im = np.repeat(y_im[:, sample][:, None], 8, axis=1)
        for position in feedback:
            z_re = z_re - table_re[:, taps[position], survivors[:, position]]
            z_im = z_im - table_im[:, taps[position], survivors[:, position]]

        # Form errors for every transition
        e_re = z_re[:, :, None] - table_re[:, taps[0], None, 0:8]
        e_im = z_im[:, :, None] - table_im[:, taps[0], None, 0:8]
        if valid[1]:
            e_re = e_re - table_re[:, taps[1], 0:8, None]
            e_im = e_im - table_im[:, taps[1], 0:8, None]
        e_re = saturate(e_re, -ERROR_MAX, ERROR_MAX)
        e_im = saturate(e_im, -ERROR_MAX, ERROR_MAX)
        branch = (e_re * e_re + e_im * e_im).sum(axis=0) >> 2

        # Add, compare, select
        candidate = np.minimum(metric[:, None] + branch, METRIC_MAX)
        predecessor = np.argmin(candidate, axis=0)
        new_metric = candidate[predecessor, LABELS]

        # Take LLRs of the new symbol
        difference = []
        for bit in range(3):
            one = int(new_metric[BIT_SET[bit]].min())
            zero = int(new_metric[~BIT_SET[bit]].min())
            difference.append(one - zero)
        result.differences[symbol] = difference
        result.llrs[symbol] = [int(saturate(value >> llr_scale, -LLR_MAX, LLR_MAX)) for value in difference]

        # Decide tentatively
        best = int(np.argmin(new_metric))
        best_predecessor = int(predecessor[best])
        decided = [best, best_predecessor] + [int(survivors[best_predecessor, position]) for position in range(2, TAPS)]
        result.decisions[symbol] = best

        # Update taps with the decided error
        if lms_step:
            error_re = e_re[:, best_predecessor, best]
            error_im = e_im[:, best_predecessor, best]
            for position in range(TAPS):
                label = decided[position]
                if not valid[position] or label == ZERO:
                    continue
                u_re, u_im = multiply(error_re, error_im, (8 - label) % 8)
                tap = taps[position]
                h_re[:, tap] = saturate(h_re[:, tap] + ((u_re * 64) >> lms_step), TAP_MIN, TAP_MAX)
                h_im[:, tap] = saturate(h_im[:, tap] + ((u_im * 64) >> lms_step), TAP_MIN, TAP_MAX)

        # Normalize metrics and shift survivors
        metric = new_metric - new_metric.min()
        shifted = np.empty_like(survivors)
        shifted[:, 0] = 0
        shifted[:, 1] = LABELS
        shifted[:, 2] = predecessor
        shifted[:, 3:TAPS] = survivors[predecessor, 2:TAPS - 1]
        survivors = shifted

    result.taps_re = h_re
    result.taps_im = h_im
    return result


def merge(outward, inward):
    return [int(saturate((a + b) >> 2, -MERGED_MAX, MERGED_MAX)) for a, b in zip(outward, inward)]


def pack_llrs(llrs):
    words = [0] * OUTPUT_WORDS
    mask = (1 << LLR_WIDTH) - 1
    for number, llr in enumerate(llrs):
        words[number // 5] |= (llr & mask) << (LLR_WIDTH * (number % 5))
    return words


@dataclass
class BurstResult:
    words: list
    llrs: list
    offsets: tuple
    fitted_re: np.ndarray
    fitted_im: np.ndarray
    passes: dict


def equalize(raw, tsc, lms_step, llr_scale, derotation=True, offsets=None, second_half_inward_first=False):
    """Equalize one burst of 150 beats given as signed lanes (beat, lane).

    The keyword arguments select the variants compared in the model results
    and keep their defaults for the engine itself.
    """
    if derotation:
        y_re, y_im = derotate(raw)
    else:
        y_re, y_im = without_derotation(raw)

    # Fit taps and choose offsets
    h_re, h_im = fit_taps(y_re, y_im, tsc)
    forward, backward = sample_offsets(h_re, h_im) if offsets is None else offsets
    known = known_symbols(tsc)
    settings = (lms_step, llr_scale)

    # Run the first half outward then inward
    pass1 = run_pass(y_re, y_im, h_re, h_im, known, 60, 3, -1, backward, *settings)
    pass2 = run_pass(y_re, y_im, pass1.taps_re, pass1.taps_im, known, 3, 60, 1, forward, *settings)

    # Run the second half, normally outward then inward
    if second_half_inward_first:
        pass4 = run_pass(y_re, y_im, h_re, h_im, known, 144, 87, -1, backward, *settings)
        pass3 = run_pass(y_re, y_im, pass4.taps_re, pass4.taps_im, known, 87, 144, 1, forward, *settings)
    else:
        pass3 = run_pass(y_re, y_im, h_re, h_im, known, 87, 144, 1, forward, *settings)
        pass4 = run_pass(y_re, y_im, pass3.taps_re, pass3.taps_im, known, 144, 87, -1, backward, *settings)

    # Merge in burst order, bits d0 d1 d2
    llrs = []
    for symbol in FIRST_HALF:
        llrs.extend(merge(pass1.llrs[symbol], pass2.llrs[symbol]))
    for symbol in SECOND_HALF:
        llrs.extend(merge(pass3.llrs[symbol], pass4.llrs[symbol]))

    return BurstResult(words=pack_llrs(llrs), llrs=llrs, offsets=(forward, backward),
                       fitted_re=h_re, fitted_im=h_im,
                       passes={1: pass1, 2: pass2, 3: pass3, 4: pass4})


def equalize_beats(tdata, tsc, lms_step, llr_scale):
    raw = [unpack_beat(word) for word in tdata]
    return equalize(raw, tsc, lms_step, llr_scale).words


@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: int
    idle: int = 0


def carrier_of(tuser):
    return tuser & 0x3F


def split_bursts(beats):
    # Cut the stream after every tlast and drop an unterminated tail
    bursts = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.tlast:
            bursts.append(current)
            current = []
    return bursts


def well_formed(burst):
    # Only the last beat can carry tlast once the stream is cut
    return len(burst) == BURST_BEATS


def run_block(beats, tsc_table, settings):
    """Return the output beats for an input stream.

    settings(number) gives (cfg_lms_step, cfg_llr_scale) as latched for the
    burst with that arrival number, counting malformed bursts too.
    """
    if len(tsc_table) != TSC_TABLE_ENTRIES:
        raise ValueError("the TSC table has %d entries" % len(tsc_table))
    output = []
    for number, burst in enumerate(split_bursts(beats)):
        if not well_formed(burst):
            continue
        tuser = burst[0].tuser
        carrier = carrier_of(tuser)
        if carrier >= TSC_TABLE_ENTRIES:
            continue
        lms_step, llr_scale = settings(number)
        words = equalize_beats([beat.tdata for beat in burst], tsc_table[carrier], lms_step, llr_scale)
        for index, word in enumerate(words):
            output.append(Beat(tdata=word, tuser=tuser, tlast=int(index == OUTPUT_WORDS - 1)))
    return output
