#!/usr/bin/env python3
# DFSE unit test bursts

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import channel  # noqa: E402
import marlstone_model as model  # noqa: E402

BEATS = 150
TRIPLES = 232
RECORD = 1 + BEATS + TRIPLES
PASS_SYMBOLS = ((1, range(60, 2, -1)), (2, range(3, 61)), (3, range(87, 145)), (4, range(144, 86, -1)))
LMS_STEPS = (0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 15)
SNRS_DB = (0.0, 8.0, 15.0, 25.0, 40.0)


def record(raw, tsc, lms_step, llr_scale, half):
    # Keep the de-rotated beats, as the sample buffer holds them
    y_re, y_im = model.derotate(raw)
    result = model.equalize(raw, tsc, lms_step, llr_scale)
    forward, backward = result.offsets
    words = [tsc | lms_step << 4 | llr_scale << 8 | half << 12 | forward << 16 | backward << 20]
    for beat in range(BEATS):
        words.append(model.pack_beat([y_re[0, beat], y_im[0, beat], y_re[1, beat], y_im[1, beat]]))

    # Append every pass's triples, pass in bits 33:32 and symbol in 31:24
    for number, symbols in PASS_SYMBOLS:
        llrs = result.passes[number].llrs
        for symbol in symbols:
            value = sum((int(llr) & 0xFF) << (8 * bit) for bit, llr in enumerate(llrs[symbol]))
            words.append((number - 1) << 32 | symbol << 24 | value)
    return words


def main():
    parser = argparse.ArgumentParser(description="Write bursts and the model's per-pass LLRs for dfse_tb.")
    parser.add_argument("count", type=int)
    parser.add_argument("seed", type=int)
    parser.add_argument("path")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    words = []
    for index in range(arguments.count):
        tsc = int(rng.integers(8))
        lms_step = int(rng.choice(LMS_STEPS))
        llr_scale = int(rng.integers(16))
        half = int(rng.integers(2))

        # Use every channel profile, and full-scale noise to reach the clamps and tap saturation
        kind = index % (len(channel.PROFILES) + 2)
        if kind >= len(channel.PROFILES):
            raw = rng.integers(-128, 128, size=(BEATS, 4))
        else:
            raw = channel.make_burst(rng, channel.PROFILES[kind], tsc, float(rng.choice(SNRS_DB))).lanes
        words.extend(record(raw, tsc, lms_step, llr_scale, half))
        print("make_bursts: burst %d of %d" % (index + 1, arguments.count), flush=True)

    with open(arguments.path, "w") as handle:
        for word in words:
            handle.write("%010x\n" % word)


if __name__ == "__main__":
    main()
