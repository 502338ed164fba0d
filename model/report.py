#!/usr/bin/env python3
# Model error rates

import argparse
import multiprocessing
import sys
import time

import numpy as np

from channel import PROFILES, make_burst, seed_of
from marlstone_model import DEFAULT_LLR_SCALE, DEFAULT_LMS_STEP, LLR_MAX, MERGED_MAX, equalize

SNR_DB = 20.0
BURSTS = 300
SETTINGS_BURSTS = 100
CHUNK = 20
WORKERS = 4

ROWS = (
    ("static", "static", {}),
    ("rail", "rail", {}),
    ("rail, second half inward first", "rail", {"second_half_inward_first": True}),
    ("onepath", "onepath", {}),
    ("earlypeak", "earlypeak", {}),
    ("latepeak", "latepeak", {}),
    ("equal paths", "equal", {}),
    ("onepath, offsets 0 and 5", "onepath", {"offsets": (0, 5)}),
    ("earlypeak, offsets 0 and 5", "earlypeak", {"offsets": (0, 5)}),
    ("latepeak, offsets 0 and 5", "latepeak", {"offsets": (0, 5)}),
    ("static, no de-rotation", "static", {"derotation": False}),
)


def run_chunk(job):
    profile, chunk, bursts, lms_step, options = job
    rng = np.random.default_rng(seed_of("report/%s/%d" % (profile, chunk)))
    symbol_errors = np.zeros(4, dtype=np.int64)
    symbols = np.zeros(4, dtype=np.int64)
    outward = []
    inward = []
    bits = []
    offsets = []
    for burst in range(bursts):
        tsc = (chunk * bursts + burst) % 8
        generated = make_burst(rng, profile, tsc, SNR_DB)
        result = equalize(generated.lanes, tsc, lms_step, DEFAULT_LLR_SCALE, **options)
        offsets.append(result.offsets)

        # Count tentative decision errors per pass
        for number in range(4):
            decisions = result.passes[number + 1].decisions
            symbol_errors[number] += sum(int(decisions[k] != generated.labels[k]) for k in decisions)
            symbols[number] += len(decisions)

        # Keep raw metric differences for the merged LLRs at any scale
        for first, second in ((1, 2), (3, 4)):
            for symbol in sorted(result.passes[first].differences):
                outward.extend(result.passes[first].differences[symbol])
                inward.extend(result.passes[second].differences[symbol])
        bits.extend(generated.bits)
    return symbol_errors, symbols, np.array(outward), np.array(inward), np.array(bits), offsets


def merged_llrs(outward, inward, llr_scale):
    first = np.clip(outward >> llr_scale, -LLR_MAX, LLR_MAX)
    second = np.clip(inward >> llr_scale, -LLR_MAX, LLR_MAX)
    return np.clip((first + second) >> 2, -MERGED_MAX, MERGED_MAX)


def bit_errors(merged, bits):
    # Count a zero LLR as an error, since it decides nothing
    decided = np.where(merged > 0, 0, np.where(merged < 0, 1, -1))
    return int(np.count_nonzero(decided != bits))


def mutual_information(merged, bits):
    counts = np.zeros((2, 2 * MERGED_MAX + 1))
    np.add.at(counts, (bits, merged + MERGED_MAX), 1)
    joint = counts / counts.sum()
    value = joint.sum(axis=0, keepdims=True)
    bit = joint.sum(axis=1, keepdims=True)
    mask = joint > 0
    return float((joint[mask] * np.log2(joint[mask] / (bit * value)[mask])).sum())


def run_row(pool, profile, bursts, lms_step, options):
    jobs = [(profile, chunk, min(CHUNK, bursts - chunk * CHUNK), lms_step, options)
            for chunk in range((bursts + CHUNK - 1) // CHUNK)]
    parts = pool.map(run_chunk, jobs)
    symbol_errors = sum(part[0] for part in parts)
    symbols = sum(part[1] for part in parts)
    outward = np.concatenate([part[2] for part in parts])
    inward = np.concatenate([part[3] for part in parts])
    bits = np.concatenate([part[4] for part in parts])
    offsets = [pair for part in parts for pair in part[5]]
    return symbol_errors, symbols, outward, inward, bits, offsets


def percent(numerator, denominator):
    return "%.2f" % (100.0 * numerator / denominator)


def print_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main_table(pool, bursts):
    rows = []
    for label, profile, options in ROWS:
        started = time.time()
        symbol_errors, symbols, outward, inward, bits, offsets = run_row(pool, profile, bursts, DEFAULT_LMS_STEP, options)
        merged = merged_llrs(outward, inward, DEFAULT_LLR_SCALE)
        common = max(set(offsets), key=offsets.count)
        ser = [percent(symbol_errors[number], symbols[number]) for number in range(4)]
        ber = percent(bit_errors(merged, bits), len(bits))
        rows.append([label, "%d, %d" % common] + ser + [ber])
        print("  %-34s %d bursts in %.1f s" % (label, bursts, time.time() - started), file=sys.stderr)
    print()
    print("Error rates in percent at %.0f dB, %d bursts a row, cfg_lms_step %d, cfg_llr_scale %d"
          % (SNR_DB, bursts, DEFAULT_LMS_STEP, DEFAULT_LLR_SCALE))
    print()
    print_table(["profile", "d_f, d_b", "pass 1", "pass 2", "pass 3", "pass 4", "merged BER"], rows)


def settings_tables(pool, bursts):
    # Sweep the LMS step over every profile
    rows = []
    kept = {}
    for lms_step in range(0, 7):
        row = [str(lms_step)]
        for profile in PROFILES:
            _, _, outward, inward, bits, _ = run_row(pool, profile, bursts, lms_step, {})
            row.append(percent(bit_errors(merged_llrs(outward, inward, DEFAULT_LLR_SCALE), bits), len(bits)))
            if lms_step == DEFAULT_LMS_STEP:
                kept[profile] = (outward, inward, bits)
        rows.append(row)
        print("  cfg_lms_step %d done" % lms_step, file=sys.stderr)
    print()
    print("Merged BER in percent against cfg_lms_step at %.0f dB, %d bursts a profile" % (SNR_DB, bursts))
    print()
    print_table(["cfg_lms_step"] + list(PROFILES), rows)

    # Sweep the LLR scale with the default step, all profiles pooled
    outward = np.concatenate([kept[profile][0] for profile in PROFILES])
    inward = np.concatenate([kept[profile][1] for profile in PROFILES])
    bits = np.concatenate([kept[profile][2] for profile in PROFILES])
    rows = []
    for llr_scale in range(0, 10):
        merged = merged_llrs(outward, inward, llr_scale)
        rows.append([str(llr_scale), "%.4f" % mutual_information(merged, bits),
                     percent(np.count_nonzero(np.abs(merged) == MERGED_MAX), len(merged)),
                     percent(np.count_nonzero(merged == 0), len(merged)),
                     percent(bit_errors(merged, bits), len(bits))])
    print()
    print("Merged LLRs against cfg_llr_scale, all profiles pooled, cfg_lms_step %d" % DEFAULT_LMS_STEP)
    print()
    print_table(["cfg_llr_scale", "information (bit)", "at +-31 (%)", "zero (%)", "BER (%)"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int)
    parser.add_argument("--settings", action="store_true", help="sweep cfg_lms_step and cfg_llr_scale instead")
    arguments = parser.parse_args()

    started = time.time()
    with multiprocessing.Pool(WORKERS) as pool:
        if arguments.settings:
            settings_tables(pool, arguments.bursts or SETTINGS_BURSTS)
        else:
            main_table(pool, arguments.bursts or BURSTS)
    print("  finished in %.0f s" % (time.time() - started), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
