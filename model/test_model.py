#!/usr/bin/env python3
# Model, ROM and case checks

import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
import traceback

import numpy as np

import gen_cases
import gen_rom
import training
from channel import make_burst, seed_of
from marlstone_model import (BURST_BEATS, DEROTATION_COS, DEROTATION_SIN, OUTPUT_WORDS, Beat,
                             equalize, multiply, pack_llrs, rotate45, run_block)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RTL = os.path.join(ROOT, "rtl", "engine")

results = []


def check(name):
    def wrap(function):
        def run():
            try:
                function()
            except Exception:
                print("FAIL %s" % name)
                traceback.print_exc(limit=3)
                results.append(False)
                return
            print("pass %s" % name)
            results.append(True)
        return run
    return wrap


def expect_failure(function, *arguments):
    try:
        function(*arguments)
    except (ValueError, AssertionError):
        return
    raise AssertionError("%s accepted a bad input" % function.__name__)


@check("training sequences and fit constants")
def test_training():
    training.check_sequences()
    assert training.FIT.shape == (8, 6, 21)
    assert training.FIT.min() >= -512 and training.FIT.max() <= 511

    # Recover the taps of a noiseless midamble exactly
    for tsc, sequence in enumerate(training.SEQUENCES):
        taps = np.array([40.0, -12.0, 7.0, 0.0, -3.0, 1.0])
        received = training.fit_matrix(sequence) @ taps
        fitted = training.FIT[tsc] @ received / training.FIT_ONE
        assert np.allclose(fitted, taps, atol=0.15), (tsc, fitted)

    # Refuse a constant midamble and a broken cyclic extension
    expect_failure(training.fit_constants, (0,) * 26)
    broken = list(training.SEQUENCES[0])
    broken[2] ^= 1
    expect_failure(training.check_sequences, [broken])


@check("symbol rotation arithmetic")
def test_rotation():
    assert rotate45(100, 0) == (71, 71)
    assert multiply(10, 3, 2) == (-3, 10)
    assert multiply(10, 3, 4) == (-10, -3)
    assert multiply(100, 0, 3) == (-71, 71)
    assert DEROTATION_COS[:4] == (128, 49, -91, -118)
    assert DEROTATION_SIN[:4] == (0, -118, -91, 49)


@check("output packing")
def test_packing():
    llrs = [0] * 348
    llrs[0] = -1
    llrs[6] = 5
    llrs[347] = -31
    words = pack_llrs(llrs)
    assert len(words) == OUTPUT_WORDS
    assert words[0] == 0x3F
    assert words[1] == 5 << 6
    assert words[69] == 0x21 << 12
    assert all(word >> 30 == 0 for word in words)


@check("noiseless bursts decode, and fail without de-rotation")
def test_noiseless():
    rng = np.random.default_rng(seed_of("test/noiseless"))
    for profile in ("onepath", "earlypeak", "latepeak", "equal"):
        generated = make_burst(rng, profile, 5, 60.0)
        result = equalize(generated.lanes, 5, 3, 4)
        decided = np.array([0 if llr > 0 else 1 for llr in result.llrs])
        assert np.array_equal(decided, generated.bits), profile

        # Confirm the check itself catches a broken engine
        broken = equalize(generated.lanes, 5, 3, 4, derotation=False)
        decided = np.array([0 if llr > 0 else 1 for llr in broken.llrs])
        assert not np.array_equal(decided, generated.bits), profile


def simulate(module, ports, stimulus_width, outputs):
    # Sweep every address of a ROM with Icarus Verilog and read back the values
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        raise AssertionError("iverilog and vvp are needed for the ROM check")
    with tempfile.TemporaryDirectory() as directory:
        bench = os.path.join(directory, "bench.sv")
        with open(bench, "w") as handle:
            handle.write("module bench;\n")
            handle.write("    logic [%d:0] address;\n" % (stimulus_width - 1))
            for name, width in outputs:
                handle.write("    logic [%d:0] %s;\n" % (width - 1, name))
            handle.write("    %s dut (%s);\n" % (module, ports))
            handle.write("    initial begin\n")
            handle.write("        for (int i = 0; i < %d; i++) begin\n" % (1 << stimulus_width))
            handle.write("            address = i;\n")
            handle.write("            #1;\n")
            handle.write("            $display(\"%%0d %s\", i, %s);\n"
                         % (" ".join("%0d" for _ in outputs), ", ".join("$signed(%s)" % name for name, _ in outputs)))
            handle.write("        end\n")
            handle.write("    end\n")
            handle.write("endmodule\n")
        binary = os.path.join(directory, "bench.vvp")
        subprocess.run([iverilog, "-g2012", "-o", binary, bench, os.path.join(RTL, module + ".sv")], check=True)
        lines = subprocess.run([vvp, "-n", binary], check=True, capture_output=True, text=True).stdout.split("\n")
    values = {}
    for line in lines:
        fields = line.split()
        if len(fields) == len(outputs) + 1 and fields[0].isdigit():
            values[int(fields[0])] = [int(field) for field in fields[1:]]
    return values


def compare_fit_rom(values, table):
    for tsc in range(8):
        for tap in range(6):
            for index in range(32):
                expected = int(table[tsc][tap][index]) if index < 21 else 0
                address = (tsc << 8) | (tap << 5) | index
                if values[address][0] != expected:
                    raise AssertionError("fit_rom %d %d %d gives %d" % (tsc, tap, index, values[address][0]))


@check("generated ROMs match the model")
def test_roms():
    with tempfile.TemporaryDirectory() as directory:
        with open(os.path.join(directory, "fit_rom.sv"), "w") as handle:
            handle.write(gen_rom.fit_rom())
        with open(os.path.join(directory, "derotation_rom.sv"), "w") as handle:
            handle.write(gen_rom.derotation_rom())
        for name in ("fit_rom.sv", "derotation_rom.sv"):
            if not filecmp.cmp(os.path.join(directory, name), os.path.join(RTL, name), shallow=False):
                raise AssertionError("rtl/engine/%s is stale, run model/gen_rom.py" % name)

    values = simulate("fit_rom", ".tsc(address[10:8]), .tap(address[7:5]), .index(address[4:0]), .coefficient(coefficient)",
                      11, [("coefficient", 10)])
    compare_fit_rom(values, training.FIT)
    corrupted = training.FIT.copy()
    corrupted[3][2][7] += 1
    expect_failure(compare_fit_rom, values, corrupted)

    values = simulate("derotation_rom", ".phase(address), .cos_value(cos_value), .sin_value(sin_value)",
                      4, [("cos_value", 9), ("sin_value", 9)])
    for phase in range(16):
        assert values[phase] == [DEROTATION_COS[phase], DEROTATION_SIN[phase]], phase


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split()
    for line in lines:
        if len(line) != 16:
            raise ValueError("%s has a line of %d digits" % (path, len(line)))
    return [int(line, 16) for line in lines]


def input_beats(words):
    return [Beat(tdata=word & 0xFFFFFFFF, tuser=(word >> 32) & 0x1FF, tlast=(word >> 41) & 1, idle=word >> 48)
            for word in words]


def compare_case(name, output_name, settings):
    beats = input_beats(read_hex(os.path.join(CASES, name + ".in.hex")))
    expected = read_hex(os.path.join(CASES, output_name + ".out.hex"))
    output = [int(gen_cases.output_line(beat), 16) for beat in run_block(beats, gen_cases.TSC_TABLE, settings)]
    if output != expected:
        raise AssertionError("%s differs from the model" % output_name)

    # Check the framing of the expected output
    assert len(expected) % OUTPUT_WORDS == 0
    for index, word in enumerate(expected):
        assert (word >> 41) & 1 == int(index % OUTPUT_WORDS == OUTPUT_WORDS - 1)
        assert word >> 42 == 0 and (word >> 30) & 3 == 0
    return beats, expected


@check("cases match the model")
def test_cases():
    table = [int(line, 16) for line in open(os.path.join(CASES, "tsc_table.hex")).read().split()]
    assert table == gen_cases.TSC_TABLE

    settings_a = gen_cases.fixed(gen_cases.SETTINGS_A)
    counts = {}
    for name in ("static", "rail", "profiles", "malformed", "workload", "latency"):
        beats, expected = compare_case(name, name, settings_a)
        counts[name] = len(expected) // OUTPUT_WORDS
        print("     %-10s %5d beats in, %2d bursts out" % (name, len(beats), counts[name]))
    assert counts == {"static": 8, "rail": 8, "profiles": 8, "malformed": 7, "workload": 24, "latency": 1}

    compare_case("cfgchange", "cfgchange_a", settings_a)
    mixed = lambda number: gen_cases.SETTINGS_A if number < 2 else gen_cases.SETTINGS_B
    compare_case("cfgchange", "cfgchange", mixed)

    # Confirm a wrong setting is caught
    expect_failure(compare_case, "cfgchange", "cfgchange", settings_a)

    # Check the workload pacing
    beats = input_beats(read_hex(os.path.join(CASES, "workload.in.hex")))
    starts = []
    cycle = 0
    for index, beat in enumerate(beats):
        cycle += beat.idle
        if index % BURST_BEATS == 0:
            starts.append(cycle)
        cycle += 1
    spacing = (starts[-1] - starts[0]) / (len(starts) - 1)
    assert abs(spacing - 1687.5) < 0.1, spacing


@check("a corrupted case is caught")
def test_corrupted_case():
    words = read_hex(os.path.join(CASES, "latency.in.hex"))
    words[80] ^= 1 << 7
    beats = input_beats(words)
    expected = read_hex(os.path.join(CASES, "latency.out.hex"))
    output = [int(gen_cases.output_line(beat), 16) for beat in run_block(beats, gen_cases.TSC_TABLE, gen_cases.fixed(gen_cases.SETTINGS_A))]
    assert output != expected


@check("case generation is deterministic and committed files are current")
def test_regeneration():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--output", directory],
                       check=True, capture_output=True)
        names = sorted(name for name in os.listdir(directory))
        committed = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
        assert names == committed, (names, committed)
        for name in names:
            if not filecmp.cmp(os.path.join(directory, name), os.path.join(CASES, name), shallow=False):
                raise AssertionError("tests/cases/%s is stale, run model/gen_cases.py" % name)


def main():
    tests = [test_training, test_rotation, test_packing, test_noiseless, test_roms, test_cases,
             test_corrupted_case, test_regeneration]
    for test in tests:
        test()
    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
