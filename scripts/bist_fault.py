#!/usr/bin/env python3
"""Memory BIST with a stuck read bit, on the RTL."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Memories as numbered in BIST_RESULT
ENGINE_MEMORY = 7
TOP_MEMORY = 1

# (name, bench test, memory forced, memory expected, must pass)
CASES = [
    ("engine 2's LLR buffer", "bist_fault", ENGINE_MEMORY, ENGINE_MEMORY, True),
    ("the reorder buffer", "bist_fault", TOP_MEMORY, TOP_MEMORY, True),
    ("no stuck bit, engine 2's LLR buffer expected", "bist_fault", None, ENGINE_MEMORY, False),
    ("reorder buffer stuck, engine 2's LLR buffer expected", "bist_fault", TOP_MEMORY, ENGINE_MEMORY, False),
    ("TAP reads at the end of a march, engine 2's LLR buffer", "bist_tap_race", ENGINE_MEMORY, ENGINE_MEMORY, True),
]


def build(out, threads):
    design = json.loads((ROOT / "design.json").read_text())
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    sources = [pdk / SRAM_MODELS / name for name in SRAM_FILES]
    sources.append(ROOT / "tb/cell_models.sv")
    sources += [ROOT / name for name in design["files"]]
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources.append(ROOT / "tb/bist_fault_tb.sv")
    for source in sources:
        if not source.is_file():
            sys.exit(f"bist_fault: FAIL, {source} is missing")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "bist_fault_tb", "-o", "bench", "--Mdir", str(out / "obj"), "-j", str(threads),
               f"-I{ROOT / 'tb'}"] + [str(source) for source in sources]
    print(f"bist_fault: building the bench in {out / 'obj'}", flush=True)
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"bist_fault: FAIL, the build stopped, see {out / 'build.log'}")
    return out / "obj" / "bench"


# Run one case and return whether the bench passed
def run(binary, out, index, test, forced, expected, period):
    arguments = [str(binary), f"+test={test}", f"+fault_memory={expected}", f"+period_ns={period}"]
    if forced is not None:
        arguments.append(f"+force_memory={forced}")
    log_path = out / f"case{index}.log"
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            return None, log_path
    lines = [line.strip() for line in log_path.read_text().splitlines()]
    if "BENCH FAIL" in lines:
        return False, log_path
    if code == 0 and "BENCH PASS" in lines and not any(line.startswith("%Error") for line in lines):
        return True, log_path
    return None, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bist-fault")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", default="8.547")
    parser.add_argument("--no-build", action="store_true", help="run the bench built before")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "bench" if args.no_build else build(out, args.threads)

    status = 0
    for index, (name, test, forced, expected, must_pass) in enumerate(CASES):
        start = time.time()
        passed, log_path = run(binary, out, index, test, forced, expected, args.period)
        if passed is None:
            verdict = "FAIL"
            detail = "the run ended without BENCH PASS or BENCH FAIL"
        elif passed == must_pass:
            verdict = "PASS"
            detail = "bench passed" if passed else "bench failed, as it must"
        else:
            verdict = "FAIL"
            detail = "bench passed on a wrong expectation" if passed else "bench failed"
        if verdict == "FAIL":
            status = 1
        print(f"bist_fault: {verdict} {name}: {detail} ({time.time() - start:.1f} s, {log_path})", flush=True)
    print(f"bist_fault: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
