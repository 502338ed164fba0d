#!/usr/bin/env python3
# Test case generator

import argparse
import os
import sys

import numpy as np

from channel import PROFILES, make_burst, seed_of
from marlstone_model import (BURST_BEATS, DEFAULT_LLR_SCALE, DEFAULT_LMS_STEP, TSC_TABLE_ENTRIES,
                             Beat, pack_beat, run_block)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SNR_DB = 20.0

TSC_TABLE = [(3 * carrier + 1) % 8 for carrier in range(TSC_TABLE_ENTRIES)]

SETTINGS_A = (DEFAULT_LMS_STEP, DEFAULT_LLR_SCALE)
SETTINGS_B = (5, 2)

# Start a burst every 67,500 / 40 cycles on average, 40 carriers per 577 us timeslot at 117 MHz
WORKLOAD_GAPS = (1537, 1538)
CFGCHANGE_GAP = 20000


def tuser_of(carrier, timeslot):
    return (timeslot << 6) | carrier


class Stream:
    def __init__(self, name):
        self.rng = np.random.default_rng(seed_of("cases/" + name))
        self.beats = []

    def burst(self, profile, carrier, timeslot, gap=0, stalls=False):
        tsc = TSC_TABLE[carrier % TSC_TABLE_ENTRIES]
        generated = make_burst(self.rng, profile, tsc, SNR_DB)
        return self.append(generated.lanes, tuser_of(carrier, timeslot), gap, stalls)

    def append(self, lanes, tuser, gap=0, stalls=False, last=BURST_BEATS - 1):
        beats = []
        for index, lane in enumerate(lanes):
            idle = gap if index == 0 else 0

            # Hold tvalid low now and then inside the burst
            if stalls and index > 0 and self.rng.random() < 0.05:
                idle = int(self.rng.integers(1, 4))
            beats.append(Beat(tdata=pack_beat(lane), tuser=tuser, tlast=int(index == last), idle=idle))
        self.beats.extend(beats)
        return beats

    def random_slot(self):
        return int(self.rng.integers(0, TSC_TABLE_ENTRIES)), int(self.rng.integers(0, 8))


def input_line(beat):
    return "%016x" % ((beat.idle << 48) | (beat.tlast << 41) | (beat.tuser << 32) | beat.tdata)


def output_line(beat):
    return "%016x" % ((beat.tlast << 41) | (beat.tuser << 32) | beat.tdata)


def write_lines(directory, name, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s (%d lines)" % (os.path.relpath(path, ROOT), len(lines)))


def fixed(settings):
    return lambda number: settings


def static_case():
    stream = Stream("static")
    for number in range(8):
        carrier, timeslot = stream.random_slot()
        stream.burst("static", carrier, timeslot, gap=int(stream.rng.integers(0, 40)), stalls=number % 2 == 1)
    return stream.beats


def rail_case():
    stream = Stream("rail")
    for number in range(8):
        carrier, timeslot = stream.random_slot()
        stream.burst("rail", carrier, timeslot, gap=int(stream.rng.integers(0, 40)))
    return stream.beats


def profiles_case():
    stream = Stream("profiles")
    for profile in ("onepath", "earlypeak", "latepeak", "equal"):
        for _ in range(2):
            carrier, timeslot = stream.random_slot()
            stream.burst(profile, carrier, timeslot, gap=int(stream.rng.integers(0, 40)))
    return stream.beats


# Tap powers of the offsets case: one tap alone at each index, then tap 0 with
# an equal partner at each later index
OFFSET_POWERS = tuple(tuple(float(tap == index) for tap in range(6)) for index in range(6)) \
    + tuple(tuple(float(tap in (0, index)) for tap in range(6)) for index in range(1, 6))


def offsets_case():
    stream = Stream("offsets")
    for powers in OFFSET_POWERS:
        carrier, timeslot = stream.random_slot()
        stream.burst(powers, carrier, timeslot, gap=int(stream.rng.integers(0, 40)))
    return stream.beats


def malformed_case():
    stream = Stream("malformed")

    def good():
        carrier, timeslot = stream.random_slot()
        stream.burst("static", carrier, timeslot, gap=5)

    def lanes():
        return make_burst(stream.rng, "static", 1, SNR_DB).lanes

    # Drop a burst with tlast early at beat 100
    good()
    stream.append(lanes()[:100], tuser_of(3, 1), gap=5, last=99)

    # Drop a burst with tlast late at beat 152
    good()
    late = np.concatenate([lanes(), lanes()[:2]])
    stream.append(late, tuser_of(4, 2), gap=5, last=151)

    # Drop a burst without tlast, together with the burst that runs on from it
    good()
    stream.append(lanes(), tuser_of(5, 3), gap=5, last=-1)
    stream.append(lanes(), tuser_of(6, 3), gap=0)

    # Drop single-beat bursts, alone and back to back
    good()
    stream.append(lanes()[:1], tuser_of(7, 4), gap=5, last=0)
    good()
    stream.append(lanes()[:1], tuser_of(8, 5), gap=5, last=0)
    stream.append(lanes()[:1], tuser_of(9, 5), gap=0, last=0)

    # Drop a well-formed burst naming a carrier above 39
    good()
    stream.append(lanes(), tuser_of(45, 6), gap=5)
    good()
    return stream.beats


def workload_case():
    stream = Stream("workload")
    for number in range(24):
        carrier, timeslot = stream.random_slot()
        profile = PROFILES[number % len(PROFILES)]
        gap = 0 if number == 0 else WORKLOAD_GAPS[number % 2]
        stream.burst(profile, carrier, timeslot, gap=gap)
    return stream.beats


def latency_case():
    stream = Stream("latency")
    stream.burst("static", 17, 2)
    return stream.beats


def cfgchange_case():
    stream = Stream("cfgchange")
    for number in range(4):
        carrier, timeslot = stream.random_slot()
        gap = CFGCHANGE_GAP if number == 2 else 10
        stream.burst("rail", carrier, timeslot, gap=gap)
    return stream.beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    write_lines(arguments.output, "tsc_table.hex", ["%x" % tsc for tsc in TSC_TABLE])

    cases = (
        ("static", static_case),
        ("rail", rail_case),
        ("profiles", profiles_case),
        ("malformed", malformed_case),
        ("workload", workload_case),
        ("latency", latency_case),
        ("offsets", offsets_case),
    )
    for name, build in cases:
        beats = build()
        write_lines(arguments.output, name + ".in.hex", [input_line(beat) for beat in beats])
        output = run_block(beats, TSC_TABLE, fixed(SETTINGS_A))
        write_lines(arguments.output, name + ".out.hex", [output_line(beat) for beat in output])

    # Change settings between the second and third bursts
    beats = cfgchange_case()
    write_lines(arguments.output, "cfgchange.in.hex", [input_line(beat) for beat in beats])
    output = run_block(beats, TSC_TABLE, lambda number: SETTINGS_A if number < 2 else SETTINGS_B)
    write_lines(arguments.output, "cfgchange.out.hex", [output_line(beat) for beat in output])
    output = run_block(beats, TSC_TABLE, fixed(SETTINGS_A))
    write_lines(arguments.output, "cfgchange_a.out.hex", [output_line(beat) for beat in output])
    return 0


if __name__ == "__main__":
    sys.exit(main())
