#!/usr/bin/env python3
"""Flat timing of Marlstone-EQ with the engines' netlists inside."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
BREAKS = ["inflated-net", "dropped-net", "missing-spef", "unmatched-constraint", "engine-case", "stopped-clock",
          "broken-netlist", "scan-enable-untimed"]
UNSLASHED = re.compile(r"(?<!\\)/")
NO_PATHS = 1e29


def say(text):
    print(f"flat: {text}", flush=True)


def corner_paths(items, what):
    paths = {}
    for item in items or []:
        corner, sep, path = item.partition("=")
        if not sep or not corner or not path:
            raise SystemExit(f"flat: {what} must be CORNER=PATH, not {item}")
        paths[corner] = Path(path).resolve()
    return paths


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--engine-spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--development", action="store_true",
                        help="placed netlists without parasitics; never a pass")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], default="ideal",
                        help="clocks of a development run; a real run always propagates them")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    parser.add_argument("--tool", default="sta", help="OpenSTA executable")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="folder with marlstone_MODE.sdc and engine_MODE.sdc")
    parser.add_argument("--broken", choices=BREAKS,
                        help="break one input in the first mode and corner, and succeed only if the check fails "
                        "for that input's reason")
    return parser.parse_args()


# SPEF reading
class Spef:
    """Header units, name map and nets of a SPEF, read once."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.nets = []
        self.capacitance = None
        self.divider = None
        net = None
        section = None
        with open(path) as spef:
            for number, line in enumerate(spef):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*DIVIDER":
                    self.divider = words[1]
                elif key == "*C_UNIT":
                    self.capacitance = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    net = {"name": words[1], "line": number, "pins": []}
                    self.nets.append(net)
                    section = None
                elif key == "*CONN":
                    section = "conn"
                elif key == "*END":
                    net["end"] = number
                    net = None
                elif section == "map" and re.match(r"\*\d+$", key) and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "conn" and key == "*I":
                    cell = words[words.index("*D") + 1] if "*D" in words else ""
                    net["pins"].append((words[1], words[2], cell))
                elif key not in ("*I", "*P") and re.match(r"\*[A-Z_]+$", key):
                    section = None
        if self.divider not in ("/", "|") or self.capacitance is None:
            raise ValueError(f"{path}: expected *DIVIDER / or | and a *C_UNIT")

    def name(self, token):
        """A name as the netlist spells it, map entries and escapes resolved."""
        head, sep, tail = token.partition(":")
        head = self.names.get(head, head)
        return (head + sep + tail).replace("\\", "")

    def register_to_register(self):
        """A net from one flop's Q to another's D, whose path no mode leaves untimed."""
        for net in self.nets:
            drivers = [pin for pin, direction, cell in net["pins"]
                       if direction == "O" and pin.endswith(":Q") and cell.startswith("sg13g2_sdfrbp")]
            loads = [pin for pin, direction, cell in net["pins"]
                     if direction == "I" and pin.endswith(":D") and cell.startswith("sg13g2_sdfrbp")]
            if len(drivers) == 1 and loads:
                return net, self.name(drivers[0]).replace(":", "/")
        raise ValueError(f"{self.path}: no net runs from a flop's Q to another flop's D")


def check_header(path):
    """Return a SPEF's divider, and refuse one that is neither a slash nor a bar."""
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1:]
                if divider not in (["/"], ["|"]):
                    raise ValueError(f"{path}: divider {divider}, expected / or |")
                return divider[0]
            if line.startswith("*D_NET"):
                break
    raise ValueError(f"{path}: no *DIVIDER in the header")


def escape_slashes(source, target):
    """Copy a SPEF with every literal slash in a name escaped.

    The final netlists are flat, so their names hold slashes that are no hierarchy. OpenSTA
    keeps them escaped when it reads the Verilog, and reads an unescaped slash in a SPEF as a
    divider, so each name would be looked for in instances that don't exist.
    """
    divider = check_header(source)
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source) as spef, open(target, "w") as copy:
        for line in spef:
            if line.startswith("*DIVIDER"):
                copy.write("*DIVIDER /\n")
                continue
            line = UNSLASHED.sub(r"\\/", line)
            # A bar divider marks the hierarchy, which the copy writes with slashes
            if divider == "|":
                line = line.replace("|", "/")
            copy.write(line)


# Broken inputs for the failing tests
def break_spef(kind, source, target):
    """Write a copy of an engine SPEF with one net inflated or dropped; return what to look for."""
    spef = Spef(source)
    net, driver = spef.register_to_register()
    lines = Path(source).read_text().splitlines(keepends=True)
    if kind == "dropped-net":
        del lines[net["line"]:net["end"] + 1]
        say(f"dropped net {spef.name(net['name'])} (driver {driver}) from a copy of {source}")
    else:
        added = 50.0 / spef.capacitance
        head = lines[net["line"]].split()
        head[2] = f"{float(head[2]) + added:g}"
        lines[net["line"]] = " ".join(head) + "\n"
        caps = [number for number in range(net["line"], net["end"]) if lines[number].strip() == "*CAP"]
        words = lines[caps[0] + 1].split() if caps else []
        if len(words) != 3:
            raise ValueError(f"{source}: net {net['name']} has no grounded capacitance to inflate")
        words[2] = f"{float(words[2]) + added:g}"
        lines[caps[0] + 1] = " ".join(words) + "\n"
        say(f"added 50 pF to net {spef.name(net['name'])} (driver {driver}) in a copy of {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))
    return driver


def plain(names, count=5):
    """The first few names without their escapes."""
    text = " ".join(name.replace("\\", "") for name in names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def stop(pid):
    try:
        os.killpg(pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def break_constraints(kind, source, target, mode):
    """Copy the constraints with one fault; return the reason the check must give."""
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    if kind == "unmatched-constraint":
        with open(target / "marlstone.sdc", "a") as sdc:
            sdc.write("\nset_false_path -hold -to [get_pins u_engine0/u_no_such_block/D]\n")
        say("added a false path to a pin that doesn't exist to a copy of marlstone.sdc")
        return "u_engine0/u_no_such_block/D' not found"
    if kind == "scan-enable-untimed":
        with open(target / "marlstone.sdc", "a") as sdc:
            sdc.write("\nset_false_path -hold -from [get_ports scan_enable]\n")
        say("cut the hold check from scan_enable in a copy of marlstone.sdc")
        return "no hold paths from scan_enable"
    if kind == "stopped-clock":
        sdc = target / "marlstone.sdc"
        text, count = re.subn(r"^(create_clock -name tck -period \S+) \[get_ports tck\]", r"\1", sdc.read_text(),
                              count=1, flags=re.M)
        if not count:
            raise ValueError(f"{sdc} creates no tck on its port")
        sdc.write_text(text)
        say("made tck a virtual clock in a copy of marlstone.sdc, so that the TAP's registers have no clock")
        return "no clock: u_tap/"
    engine = target / f"engine_{mode}.sdc"
    text = engine.read_text()
    held = re.search(r"set_case_analysis ([01]) \[get_ports (\S+)\]", text)
    if held is None:
        raise ValueError(f"{engine} holds no input by case analysis")
    value, port = held.groups()
    engine.write_text(text[:held.start()] + f"set_case_analysis {1 - int(value)} [get_ports {port}]" + text[held.end():])
    say(f"held {port} at {1 - int(value)} instead of {value} in a copy of engine_{mode}.sdc")
    return f"/{port}={value}"


# Sessions
class Session:
    def __init__(self, mode, corner, out):
        self.mode = mode
        self.corner = corner
        self.out = out / mode / corner
        self.facts = {}
        self.reasons = []
        self.seconds = None
        self.memory = None
        self.returncode = None
        self.warnings = []

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def run(self, settings, tool, timeout):
        if self.out.exists():
            shutil.rmtree(self.out)
        self.out.mkdir(parents=True)
        environment = dict(os.environ, **settings, FLAT_MODE=self.mode, FLAT_CORNER=self.corner,
                           FLAT_OUT=str(self.out))
        start = time.monotonic()
        with open(self.out / "sta.log", "w") as log:
            process = subprocess.Popen([tool, "-no_init", "-no_splash", "-exit", str(SCRIPT)], stdout=log,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=environment,
                                       start_new_session=True)
            timer = threading.Timer(timeout, stop, [process.pid])
            timer.start()
            _, status, usage = os.wait4(process.pid, 0)
            timer.cancel()
            process.returncode = os.waitstatus_to_exitcode(status)
        self.returncode = process.returncode
        self.seconds = time.monotonic() - start
        self.memory = usage.ru_maxrss / 1024 / 1024
        if self.seconds >= timeout:
            self.reasons.append(f"timed out after {timeout} s")

    def read(self):
        summary = self.out / "summary.tsv"
        if summary.exists():
            for line in summary.read_text().splitlines():
                key, *values = line.split("\t")
                self.facts.setdefault(key, []).append(values)
        log = (self.out / "sta.log").read_text(errors="replace") if (self.out / "sta.log").exists() else ""
        self.warnings = [line for line in log.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]

    def one(self, key):
        rows = self.facts.get(key)
        if not rows:
            raise KeyError(key)
        return rows[0]

    def number(self, key):
        return float(self.one(key)[0])

    def judge(self, development):
        reasons = self.reasons
        if "error" in self.facts:
            reasons.append("session error: " + " ".join(self.one("error")))
        if self.returncode != 0:
            reasons.append(f"{SCRIPT.name} exited with {self.returncode}")
        if "done" not in self.facts:
            reasons.append("the session's summary is incomplete")
            return
        try:
            for side in ("setup", "hold"):
                worst = self.number(f"{side}_wns")
                if worst >= NO_PATHS:
                    reasons.append(f"no {side} paths found")
                elif worst < 0:
                    reasons.append(f"{side} slack {worst:.3f} ns at {int(self.number(side + '_violations'))} endpoints")
                for direction in ("inward", "outward"):
                    slack = self.one(f"edge_{side}_{direction}")[0]
                    if slack == "none":
                        reasons.append(f"no {side} paths {direction} across the engines' edges")
                    elif float(slack) < 0:
                        reasons.append(f"{side} slack {float(slack):.3f} ns {direction} across an engine's edge")
            if self.one("tdo_earliest")[0] == "none":
                reasons.append("no hold path to tdo")
            if self.mode == "shift":
                for side in ("setup", "hold"):
                    for key, where in ((f"scan_enable_{side}", "from scan_enable"),
                                       (f"scan_enable_engine_{side}", "from scan_enable into the engines")):
                        slack = self.one(key)[0]
                        if slack == "none":
                            reasons.append(f"no {side} paths {where}")
                        elif float(slack) < 0:
                            reasons.append(f"{side} slack {float(slack):.3f} ns {where}")
            if self.facts.get("reference_registers") != [["top"]]:
                reasons.append("the port budgets' reference was not limited to the top's registers")
            if self.one("constraint_warnings"):
                reasons.append("constraint warnings: " + "; ".join(self.one("constraint_warnings")))
            if self.one("case_missed"):
                reasons.append("engine inputs not held as in the engine's mode: " + " ".join(self.one("case_missed")))
            for check in ("no_clock", "multiple_clock", "loops", "generated_clocks"):
                count, *names = self.one(f"check_setup_{check}")
                if int(count):
                    reasons.append(f"check_setup reports {check.replace('_', ' ')}: {plain(names)}")
            if self.number("pulse_width_violations"):
                reasons.append(f"{int(self.number('pulse_width_violations'))} pulse width violations")
            if not development:
                if self.facts.get("parasitics") != [["read"]]:
                    reasons.append("parasitics not read")
                if self.one("unannotated"):
                    reasons.append("unannotated drivers: " + plain(self.one("unannotated")))
                if self.one("partially_annotated"):
                    reasons.append("partially annotated drivers: " + plain(self.one("partially_annotated")))
        except (KeyError, ValueError, IndexError) as error:
            reasons.append(f"summary item missing or unreadable: {error}")
        if self.warnings:
            reasons.append(f"{len(self.warnings)} warnings in the log, first: {self.warnings[0].strip()}")

    def row(self):
        def value(key, digits=3):
            try:
                number = self.number(key)
            except (KeyError, ValueError, IndexError):
                return "-"
            return "none" if number >= NO_PATHS else f"{number:.{digits}f}"

        def edge(key):
            try:
                slack = self.one(key)[0]
            except (KeyError, IndexError):
                return "-"
            return slack if slack == "none" else f"{float(slack):.3f}"

        return [self.mode, self.corner, value("setup_wns"), value("setup_tns", 2), value("setup_violations", 0),
                value("hold_wns"), value("hold_tns", 2), value("hold_violations", 0), edge("edge_hold_inward"),
                edge("edge_hold_outward"), f"{self.seconds / 60:.1f}" if self.seconds else "-",
                f"{self.memory:.1f}" if self.memory else "-", "FAIL" if self.reasons else "ok"]


HEADER = ["mode", "corner", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends",
          "edge hold in", "edge hold out", "minutes", "GB", "result"]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def run_sessions(sessions, tool, jobs, timeout):
    pending = list(sessions)
    lock = threading.Lock()

    def worker():
        while True:
            with lock:
                if not pending:
                    return
                session = pending.pop(0)
            say(f"{session.name}: started")
            session.run(session.settings, tool, timeout)
            say(f"{session.name}: finished in {session.seconds:.0f} s, exit {session.returncode}")

    threads = [threading.Thread(target=worker) for _ in range(max(1, jobs))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    top_spefs = corner_paths(args.top_spef, "--top-spef")
    engine_spefs = corner_paths(args.engine_spef, "--engine-spef")
    fatal = []
    problems = []

    for mode in modes:
        for name in (f"marlstone_{mode}.sdc", f"engine_{mode}.sdc"):
            if not (Path(args.constraints) / name).is_file():
                fatal.append(f"no {name} in {args.constraints}")
    for corner in corners:
        if corner not in CORNERS:
            fatal.append(f"unknown corner {corner}")
    for netlist in (args.top_netlist, args.engine_netlist):
        if not Path(netlist).is_file():
            fatal.append(f"missing netlist {netlist}")
    if shutil.which(args.tool) is None:
        fatal.append(f"no {args.tool} on PATH")
    if args.development and (top_spefs or engine_spefs):
        fatal.append("a development run reads no parasitics, so it takes no SPEF")
    if args.development and args.broken in ("inflated-net", "dropped-net", "missing-spef"):
        fatal.append("this failing test needs SPEFs, which a development run has not")

    # Break one input when asked, in the first mode and corner
    expected = None
    constraints = Path(args.constraints).resolve()
    engine_netlist = Path(args.engine_netlist).resolve()
    if args.broken and not fatal:
        modes, corners = modes[:1], corners[:1]
        corner = corners[0]
        source = engine_spefs.get(corner)
        broken = out / "broken"
        broken.mkdir(parents=True, exist_ok=True)
        try:
            if args.broken == "missing-spef":
                engine_spefs[corner] = broken / f"{corner}.spef"
                engine_spefs[corner].unlink(missing_ok=True)
                say(f"engine SPEF of {corner} replaced with a path that doesn't exist: {engine_spefs[corner]}")
                expected = f"missing engine SPEF for {corner}"
            elif args.broken in ("inflated-net", "dropped-net"):
                if source is None or not source.is_file():
                    raise ValueError(f"the test needs an engine SPEF of {corner} to break")
                engine_spefs[corner] = broken / f"{corner}.spef"
                expected = break_spef(args.broken, source, engine_spefs[corner])
            elif args.broken == "broken-netlist":
                text, count = re.subn(r"^module engine\b", "module engine_renamed", engine_netlist.read_text(),
                                      count=1, flags=re.M)
                if not count:
                    raise ValueError(f"{engine_netlist} defines no module engine")
                engine_netlist = broken / "engine.v"
                engine_netlist.write_text(text)
                say(f"renamed module engine in a copy of {args.engine_netlist}")
                expected = "did not link"
            else:
                expected = break_constraints(args.broken, constraints, broken / "constraints", modes[0])
                constraints = broken / "constraints"
        except (ValueError, OSError) as error:
            fatal.append(f"could not break the input: {error}")

    # Prepare each corner's SPEFs
    ready = {}
    if not args.development:
        for corner in corners:
            prepared = {}
            for level, spefs in (("top", top_spefs), ("engine", engine_spefs)):
                source = spefs.get(corner)
                if source is None or not source.is_file():
                    problems.append(f"missing {level} SPEF for {corner}" + (f": {source}" if source else ""))
                    continue
                if fatal:
                    continue
                try:
                    check_header(source)
                except (ValueError, OSError) as error:
                    problems.append(f"{level} SPEF for {corner} not understood: {error}")
                    continue
                target = out / "spef" / corner / f"{level}.spef"
                say(f"escaping slashes in {source}")
                escape_slashes(source, target)
                prepared[level] = target
            if len(prepared) == 2:
                ready[corner] = prepared

    sessions = [Session(mode, corner, out) for mode in modes for corner in corners]
    problems = fatal + problems
    for problem in problems:
        say(f"problem: {problem}")
    runnable = [] if fatal else [session for session in sessions if args.development or session.corner in ready]
    settings = {"FLAT_ROOT": str(ROOT), "FLAT_CONSTRAINTS": str(constraints), "FLAT_THREADS": str(args.threads),
                "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()), "FLAT_ENGINE_NETLIST": str(engine_netlist),
                "FLAT_CLOCKS": args.clocks}
    if args.development:
        settings["FLAT_DEVELOPMENT"] = "1"
    for session in runnable:
        session.settings = dict(settings)
        if not args.development:
            session.settings["FLAT_TOP_SPEF"] = str(ready[session.corner]["top"])
            session.settings["FLAT_ENGINE_SPEF"] = str(ready[session.corner]["engine"])
    say(f"{len(runnable)} of {len(sessions)} sessions to run, {args.jobs} at a time, {args.threads} threads each")
    run_sessions(runnable, args.tool, args.jobs, args.timeout)

    # Judge and summarize
    for session in sessions:
        if session in runnable:
            session.read()
            session.judge(args.development)
        else:
            session.reasons.append("not run")
    failures = list(problems) + [f"{session.name}: {reason}" for session in sessions for reason in session.reasons]
    title = ("Development run on placed netlists without parasitics, clocks " + args.clocks
             if args.development else "Flat timing with extracted parasitics, clocks propagated")
    text = [title, "", table(HEADER, [session.row() for session in sessions]), ""]
    text += [f"- {failure}" for failure in failures]
    (out / "summary.txt").write_text("\n".join(text + [""] + details(sessions)) + "\n")
    (out / "summary.json").write_text(json.dumps({
        "development": args.development, "clocks": "propagated" if not args.development else args.clocks,
        "problems": problems,
        "sessions": [{"mode": s.mode, "corner": s.corner, "seconds": s.seconds, "memory_gb": s.memory,
                      "facts": s.facts, "reasons": s.reasons, "warnings": s.warnings[:50]} for s in sessions]},
        indent=1) + "\n")
    print("\n".join(text), flush=True)

    # A failing test passes only on its own reason
    if args.broken:
        if args.broken == "dropped-net":
            unannotated = [name.replace("\\", "") for session in sessions
                           for name in (session.facts.get("unannotated") or [[]])[0]]
            found = [f"{name} unannotated" for name in unannotated if name.endswith("/" + expected)]
        elif args.broken == "inflated-net":
            on_path = any(expected in line for session in sessions for line in paths_text(session))
            found = [failure for failure in failures if "setup slack" in failure] if on_path else []
        else:
            found = [failure for failure in failures if expected and expected in failure]
        if found:
            print(f"PASS: the check failed on the {args.broken} input as it must ({found[0]})")
            return 0
        print(f"FAIL: the check did not fail on the {args.broken} input for the expected reason ({expected})")
        return 1

    if args.development:
        print(f"FAIL: development run ({len(runnable)} sessions, no parasitics), which is never a pass")
        return 1
    if failures:
        print(f"FAIL: {len(failures)} problems in {len(sessions)} sessions, see {out / 'summary.txt'}")
        return 1
    print(f"PASS: {len(sessions)} sessions, every slack met, parasitics annotated")
    return 0


def details(sessions):
    """Reference pins, unconstrained endpoints and clock latencies of each session."""
    lines = ["Port budgets, unconstrained endpoints (listed in check_setup.rpt, not judged)", ""]
    for session in sessions:
        references = ", ".join(f"{clock} from {pin}" for clock, pin in session.facts.get("reference", []))
        unconstrained = session.facts.get("check_setup_unconstrained_endpoints", [["-"]])[0][0]
        lines.append(f"- {session.name}: {references or 'clock edges'}, {unconstrained} unconstrained endpoints")
    lines += ["", "Earliest tdo after the tck pin's rising edge, 20 fF load (ns)", ""]
    for session in sessions:
        lines.append(f"- {session.name}: {session.facts.get('tdo_earliest', [['-']])[0][0]}")
    rows = [[session.mode, session.corner, *row] for session in sessions for row in session.facts.get("latency", [])]
    if rows:
        lines += ["", "Clock latency at the registers (ns)", "",
                  table(["mode", "corner", "clock", "registers", "count", "min", "mean", "max"], rows)]
    return lines


def paths_text(session):
    """Lines of the session's worst setup paths, for the inflated-net test."""
    report = session.out / "setup_paths.rpt"
    return report.read_text().splitlines() if report.exists() else []


if __name__ == "__main__":
    sys.exit(main())
