# Training sequences and fit constants

import numpy as np

# GSM normal burst training sequences, 3GPP TS 45.002 clause 5.2.3
SEQUENCES = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

MIDAMBLE_LENGTH = 26
MIDAMBLE_START = 61
TAPS = 6
FIT_FIRST = 66
FIT_SAMPLES = 21
FIT_ONE = 4096
FIT_BITS = 10

# 8PSK bits d0 d1 d2 of each label, 3GPP TS 45.004 clause 3.2
LABEL_BITS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
)

BITS_LABEL = {bits: label for label, bits in enumerate(LABEL_BITS)}

TAIL_LABEL = BITS_LABEL[(1, 1, 1)]


def round_away(value):
    if value >= 0:
        return int(np.floor(value + 0.5))
    return -int(np.floor(-value + 0.5))


def bits_to_labels(bits):
    triples = np.asarray(bits, dtype=np.int64).reshape(-1, 3)
    return np.array([BITS_LABEL[tuple(triple)] for triple in triples], dtype=np.int64)


def labels_to_bits(labels):
    return np.array([LABEL_BITS[label] for label in labels], dtype=np.int64).reshape(-1)


def midamble_labels(tsc, sequences=SEQUENCES):
    return np.array([4 * bit for bit in sequences[tsc]], dtype=np.int64)


def fit_matrix(sequence):
    signs = 1 - 2 * np.asarray(sequence, dtype=np.int64)
    first = FIT_FIRST - MIDAMBLE_START
    rows = [[signs[first + n - j] for j in range(TAPS)] for n in range(FIT_SAMPLES)]
    return np.array(rows, dtype=np.float64)


def fit_constants(sequence):
    matrix = fit_matrix(sequence)
    gram = matrix.T @ matrix

    # Reject a midamble that cannot resolve six taps
    if np.linalg.matrix_rank(gram) < TAPS:
        raise ValueError("S^T S is singular for training sequence %s" % (sequence,))
    inverse = np.linalg.inv(gram) @ matrix.T

    # Round, refusing values that sit on a rounding tie
    scaled = FIT_ONE * inverse
    if np.any(np.isclose(np.abs(scaled) % 1.0, 0.5, atol=1e-6)):
        raise ValueError("fit constant on a rounding tie for %s" % (sequence,))
    table = np.array([[round_away(value) for value in row] for row in scaled], dtype=np.int64)

    # Check the signed width
    limit = 1 << (FIT_BITS - 1)
    if table.min() < -limit or table.max() >= limit:
        raise ValueError("fit constant outside %d bits for %s" % (FIT_BITS, sequence))
    return table


def fit_table(sequences=SEQUENCES):
    return np.array([fit_constants(sequence) for sequence in sequences], dtype=np.int64)


def check_sequences(sequences=SEQUENCES):
    for code, sequence in enumerate(sequences):
        if len(sequence) != MIDAMBLE_LENGTH:
            raise ValueError("training sequence %d has %d bits" % (code, len(sequence)))

        # Every sequence is a 16-bit core with a cyclic extension of five on each side
        if tuple(sequence[0:5]) != tuple(sequence[16:21]):
            raise ValueError("training sequence %d has a bad leading extension" % code)
        if tuple(sequence[21:26]) != tuple(sequence[5:10]):
            raise ValueError("training sequence %d has a bad trailing extension" % code)


check_sequences()
FIT = fit_table()
