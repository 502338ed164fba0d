# Burst and channel generator

import hashlib
from dataclasses import dataclass

import numpy as np

from training import MIDAMBLE_LENGTH, MIDAMBLE_START, TAIL_LABEL, TAPS, bits_to_labels, midamble_labels
from marlstone_model import ANTENNAS, BURST_BEATS, BURST_SYMBOLS, DATA_SYMBOLS

SYMBOL_RATE = 1625000 / 6
RAIL_DOPPLER = 350 / 3.6 / 299792458 * 1.8e9
SCATTER_PATHS = 16
SAMPLE_RMS = 64.0

PROFILES = ("static", "rail", "onepath", "earlypeak", "latepeak", "equal")


def seed_of(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")


def decibels(value):
    return 10.0 ** (value / 10.0)


def random_phase(rng, size):
    return np.exp(2j * np.pi * rng.random(size))


def scattered_fading(rng, length, doppler):
    # Sum sinusoids with random arrival angles for a Jakes spectrum
    time = np.arange(length) / SYMBOL_RATE
    angle = 2 * np.pi * rng.random(SCATTER_PATHS)
    phase = 2 * np.pi * rng.random(SCATTER_PATHS)
    shift = doppler * np.cos(angle)
    waves = np.exp(1j * (2 * np.pi * np.outer(time, shift) + phase))
    return waves.sum(axis=1) / np.sqrt(SCATTER_PATHS)


def fixed_taps(rng, powers):
    return np.sqrt(np.asarray(powers)) * random_phase(rng, TAPS)


def channel_taps(rng, profile):
    """Return taps of shape (antenna, beat, tap) for one burst.

    A profile is a name from PROFILES or a tuple of six fixed tap powers.
    """
    taps = np.zeros((ANTENNAS, BURST_BEATS, TAPS), dtype=np.complex128)
    rail_sign = rng.choice((-1.0, 1.0))
    for antenna in range(ANTENNAS):
        if profile == "static":
            powers = decibels(-6.0 * np.arange(TAPS))
            gains = np.sqrt(powers / 2) * (rng.standard_normal(TAPS) + 1j * rng.standard_normal(TAPS))
            taps[antenna] = gains
        elif profile == "rail":
            taps[antenna] = rail_taps(rng, rail_sign)
        elif profile == "onepath":
            taps[antenna] = fixed_taps(rng, [1, 0, 0, 0, 0, 0])
        elif profile == "earlypeak":
            taps[antenna] = fixed_taps(rng, [1, decibels(-2), decibels(-20), decibels(-20), decibels(-23), decibels(-26)])
        elif profile == "latepeak":
            taps[antenna] = fixed_taps(rng, [decibels(-26), decibels(-23), decibels(-20), decibels(-20), decibels(-2), 1])
        elif profile == "equal":
            taps[antenna] = fixed_taps(rng, [1, 0, 0, 1, 0, 0])
        elif isinstance(profile, tuple):
            taps[antenna] = fixed_taps(rng, list(profile))
        else:
            raise ValueError("unknown profile %s" % profile)
    return taps


def rail_taps(rng, sign):
    taps = np.zeros((BURST_BEATS, TAPS), dtype=np.complex128)

    # Shift the line-of-sight path by the full Doppler, the same sign on both antennas
    time = np.arange(BURST_BEATS) / SYMBOL_RATE
    taps[:, 0] = np.exp(1j * (2 * np.pi * sign * RAIL_DOPPLER * time + 2 * np.pi * rng.random()))

    # Add weaker scattered paths with Doppler spread
    for tap, power in ((1, -20.0), (2, -23.0), (3, -26.0)):
        taps[:, tap] = np.sqrt(decibels(power)) * scattered_fading(rng, BURST_BEATS, RAIL_DOPPLER)
    return taps


@dataclass
class GeneratedBurst:
    lanes: np.ndarray
    bits: np.ndarray
    labels: np.ndarray
    taps: np.ndarray
    clipped: int


def burst_labels(bits, tsc):
    labels = np.full(BURST_SYMBOLS, TAIL_LABEL, dtype=np.int64)
    labels[DATA_SYMBOLS] = bits_to_labels(bits)
    labels[MIDAMBLE_START:MIDAMBLE_START + MIDAMBLE_LENGTH] = midamble_labels(tsc)
    return labels


def make_burst(rng, profile, tsc, snr_db):
    bits = rng.integers(0, 2, 3 * len(DATA_SYMBOLS))
    labels = burst_labels(bits, tsc)

    # Rotate symbols as the EDGE transmitter does
    index = np.arange(BURST_SYMBOLS)
    symbols = np.zeros(BURST_BEATS + TAPS, dtype=np.complex128)
    symbols[TAPS:TAPS + BURST_SYMBOLS] = np.exp(1j * np.pi * labels / 4) * np.exp(3j * np.pi * index / 8)

    # Pass each antenna through its own channel
    taps = channel_taps(rng, profile)
    received = np.zeros((ANTENNAS, BURST_BEATS), dtype=np.complex128)
    for tap in range(TAPS):
        received += taps[:, :, tap] * symbols[TAPS - tap:TAPS - tap + BURST_BEATS]

    # Add noise at the requested ratio of symbol energy to noise density
    energy = (np.abs(taps) ** 2).sum(axis=2).mean(axis=1)
    noise_power = energy / decibels(snr_db)
    noise = rng.standard_normal((ANTENNAS, BURST_BEATS)) + 1j * rng.standard_normal((ANTENNAS, BURST_BEATS))
    received += np.sqrt(noise_power / 2)[:, None] * noise

    # Scale as an ideal gain control would, then quantize to 8 bits
    gain = SAMPLE_RMS / np.sqrt(energy + noise_power)
    scaled = received * gain[:, None]
    lanes = np.empty((BURST_BEATS, 2 * ANTENNAS), dtype=np.int64)
    lanes[:, 0::2] = np.rint(scaled.real).T
    lanes[:, 1::2] = np.rint(scaled.imag).T
    clipped = int(np.count_nonzero((lanes < -128) | (lanes > 127)))
    lanes = np.clip(lanes, -128, 127)
    return GeneratedBurst(lanes=lanes, bits=bits, labels=labels, taps=taps, clipped=clipped)
