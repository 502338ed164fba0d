#!/usr/bin/env python3
"""Gate-level scan, reset and BIST simulations."""

import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
ENGINES = [f"u_engine{index}" for index in range(4)]

CELL_MODELS = "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1"}
LATCHES = {"sg13g2_dllrq_1": "GATE_N", "sg13g2_dllr_1": "GATE_N", "sg13g2_dlhq_1": "GATE",
           "sg13g2_dlhr_1": "GATE", "sg13g2_dlhrq_1": "GATE"}
BUFFER_RE = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_RE = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_RE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX_RE = re.compile(r"sg13g2_mux2_\d+$")
PHYSICAL_RE = re.compile(r"sg13g2_(fill|decap|antenna|tap|filler)\w*$")
PLAIN_FLOP_RE = re.compile(r"sg13g2_dfrbpq?_\d+$")
SPARE_RE = re.compile(r"\\?spare_")

# Sequential outputs get this delay, so that a flop behind a deeper zero-delay
# clock tree still samples its neighbour's old value.
Q_DELAY_NS = 0.05

# Every sample of the reset check, in the order of the testbench's lines
TOP_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
               "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "axil_clk_out", "tdo",
               "s_axil_bresp", "s_axil_rresp", "m_axis_tdata", "m_axis_tuser", "s_axil_rdata", "scan_out"]
ENGINE_OUTPUTS = ["sample_credit", "llr_valid", "mbist_done", "llr_last", "mbist_fail", "llr_tag",
                  "llr_data", "scan_out"]

# How each output is judged after reset: always known, known while its qualifier is 1, or listed only
TOP_RULES = {
    "s_axis_tready": "always", "m_axis_tvalid": "always", "m_axis_tlast": "always",
    "s_axil_awready": "always", "s_axil_wready": "always", "s_axil_bvalid": "always",
    "s_axil_arready": "always", "s_axil_rvalid": "always", "axil_clk_out": "always", "tdo": "always",
    "s_axil_bresp": "s_axil_bvalid", "s_axil_rresp": "s_axil_rvalid", "m_axis_tdata": "m_axis_tvalid",
    "m_axis_tuser": "m_axis_tvalid", "s_axil_rdata": "s_axil_rvalid", "scan_out": "listed",
}
ENGINE_RULES = {
    "sample_credit": "always", "llr_valid": "always", "mbist_done": "always", "llr_last": "llr_valid",
    "mbist_fail": "mbist_done", "llr_tag": "llr_valid", "llr_data": "llr_valid", "scan_out": "listed",
}

# March C- on a 512-word macro, ten operations of two cycles per address
MARCH_CYCLES = 5120

# BIST_RESULT bits
MEMORIES = ["staging buffer", "reorder buffer"] + [
    f"{engine} {memory}" for engine in ENGINES for memory in ("sample buffer", "LLR buffer")]
MEMORY_MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"] + [
    "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"] * 4


class Failure(Exception):
    pass


def say(text):
    print(f"gatesim: {text}", flush=True)


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"${name} is not set")
    return Path(value)


# Verilog netlists

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                      re.S)


class Instance:
    __slots__ = ("cell", "name", "pins", "start")

    def __init__(self, cell, name, pins, start):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = set()
        self.instances = []


def read_netlist(path):
    try:
        return parse_netlist(path, Path(path).read_text())
    except IndexError:
        raise Failure(f"{path} ends in the middle of a statement")


def parse_netlist(path, text):
    tokens = [(m.group(0), m.start()) for m in TOKEN_RE.finditer(text) if not m.group(0).startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][0] != value:
            raise Failure(f"{path}: expected '{value}' at offset {tokens[position][1]}, found '{tokens[position][0]}'")
        position += 1

    def expression():
        """Bits of a connection, most significant first."""
        nonlocal position
        token = tokens[position][0]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                token = tokens[position][0]
                position += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise Failure(f"{path}: unexpected '{token}' in a concatenation at offset {tokens[position - 1][1]}")
        position += 1
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            base = token.split("'")[1][0].lower()
            if base == "b":
                bits = digits.rjust(width, "0")
            else:
                value = int(digits, 16 if base == "h" else 10)
                bits = format(value, f"0{width}b")
            return [f"1'b{bit}" for bit in bits[-width:]]
        if tokens[position][0] == "[":
            index = tokens[position + 1][0]
            if tokens[position + 2][0] == ":":
                raise Failure(f"{path}: part select of {token} is not supported at offset {tokens[position][1]}")
            position += 3
            return [f"{token}[{index}]"]
        return [token]

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position][0])
        position += 1
        while tokens[position][0] != ";":
            position += 1
        position += 1
        while tokens[position][0] != "endmodule":
            keyword = tokens[position][0]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position][0] == "[":
                    high, low = int(tokens[position + 1][0]), int(tokens[position + 3][0])
                    width = (high, low)
                    position += 5
                while True:
                    name = tokens[position][0]
                    position += 1
                    if keyword == "wire":
                        module.wires.add(name)
                    else:
                        module.ports[name] = (keyword, width)
                    if tokens[position][0] == ";":
                        position += 1
                        break
                    expect(",")
            elif keyword == "assign":
                position += 1
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                if len(target) != len(source):
                    raise Failure(f"{path}: assign of {len(source)} bits to {len(target)}")
                for high, low in zip(target, source):
                    module.instances.append(Instance("=assign", f"assign {high}", {"A": low, "X": high}, None))
            else:
                cell = keyword
                name = tokens[position + 1][0]
                start = tokens[position + 1][1]
                position += 2
                if tokens[position][0] == "#":
                    raise Failure(f"{path}: parameters on {name} are not supported")
                expect("(")
                pins = {}
                while tokens[position][0] != ")":
                    expect(".")
                    pin = tokens[position][0]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position][0] == ")" else expression()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    if tokens[position][0] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, pins, start))
        position += 1
        modules[module.name] = module
    return modules, text


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_cell_ports(paths):
    """Port directions of every module in cell and macro models."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text,
                                 re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]+\])?\s*([^;]+);",
                                           match.group(3)):
                direction, width, names = declaration.groups()
                for pin in re.split(r"\s*,\s*", names.strip()):
                    if width:
                        high, low = (int(value) for value in width.strip("[]").split(":"))
                        for bit in port_bits(pin, (high, low)):
                            pins[bit] = direction
                    else:
                        pins[pin] = direction
            cells[match.group(1)] = pins
    return cells


class Design:
    """One netlist with the pin directions of everything it instantiates."""

    def __init__(self, path, top, cells, engine=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"no netlist {path}")
        say(f"reading {path}")
        modules, self.text = read_netlist(path)
        if top not in modules:
            raise Failure(f"{path} has no module {top}, only {', '.join(modules)}")
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules; a flat netlist of {top} is expected")
        self.module = modules[top]
        self.cells = dict(cells)
        if engine is not None:
            self.cells["engine"] = {bit: direction for name, (direction, width) in engine.module.ports.items()
                                    for bit in port_bits(name, width)}
        self.cells["=assign"] = {"A": "input", "X": "output"}
        self.drivers = {}
        self.loads = {}
        unknown = {}
        for name, (direction, width) in self.module.ports.items():
            for bit in port_bits(name, width):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.module.instances:
            pins = self.cells.get(instance.cell)
            if pins is None:
                unknown[instance.cell] = unknown.get(instance.cell, 0) + 1
                continue
            for pin, net in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise Failure(f"{instance.name} ({instance.cell}) has no pin {pin}")
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise Failure(f"net {net} has two drivers, {self.drivers[net]} and {instance.name}/{pin}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.unknown = unknown
        self.by_name = {instance.name: instance for instance in self.module.instances}
        counts = {}
        for instance in self.module.instances:
            counts[instance.cell] = counts.get(instance.cell, 0) + 1
        self.counts = counts
        say(f"{top}: {len(self.module.instances)} instances, "
            f"{sum(counts.get(cell, 0) for cell in SCAN_FLOPS)} scan flops")


# Clocks and chains

def clock_source(design, net):
    """Port that clocks a net in test mode, and the number of inversions on the way."""
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise Failure(f"clock net {net} is in a loop")
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            raise Failure(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return pin, inverted
        cell = instance.cell
        if BUFFER_RE.match(cell) or cell == "=assign":
            net = instance.pins["A"]
        elif INVERTER_RE.match(cell):
            net = instance.pins["A"]
            inverted += 1
        elif CLOCK_GATE_RE.match(cell):
            net = instance.pins["CLK"]
        elif MUX_RE.match(cell):
            select, select_inverted = clock_source(design, instance.pins["S"])
            if select != "test_mode":
                raise Failure(f"clock mux {instance.name} is selected by {select}, not test_mode")
            net = instance.pins["A0" if select_inverted % 2 else "A1"]
        else:
            raise Failure(f"clock net {net} comes from {instance.name}/{pin} ({cell})")


def chain_sinks(design, net, inverted=0, seen=None):
    """Chain inputs that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    found = []
    for instance, pin in design.loads.get(net, []):
        if instance == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
            continue
        cell = instance.cell
        if cell in SCAN_FLOPS and pin == "SCD":
            found.append((instance, pin, inverted))
        elif cell in LATCHES and pin == "D":
            found.append((instance, pin, inverted))
        elif cell == "engine" and pin.startswith("scan_in["):
            found.append((instance, pin, inverted))
        elif (BUFFER_RE.match(cell) or cell == "=assign") and pin == "A" and instance.name not in seen:
            seen.add(instance.name)
            found.extend(chain_sinks(design, instance.pins.get("X"), inverted, seen))
        elif INVERTER_RE.match(cell) and pin == "A" and instance.name not in seen:
            seen.add(instance.name)
            found.extend(chain_sinks(design, instance.pins.get("Y"), inverted + 1, seen))
    return found


class Element:
    """A flop or latch of a chain: the edge it takes data on, or the clock level it passes data in."""
    __slots__ = ("name", "kind", "phase", "inverted")

    def __init__(self, name, kind, phase, inverted):
        self.name = name
        self.kind = kind
        self.phase = phase
        self.inverted = inverted


def element_of(design, instance, inverted):
    if instance.cell in SCAN_FLOPS:
        root, clock = clock_source(design, instance.pins["CLK"])
        kind = "flop"
        phase = "rise" if clock % 2 == 0 else "fall"
    else:
        root, clock = clock_source(design, instance.pins[LATCHES[instance.cell]])
        kind = "latch"
        open_high = LATCHES[instance.cell] == "GATE"
        phase = "high" if open_high == (clock % 2 == 0) else "low"
    if root != "clk":
        raise Failure(f"{instance.name} is clocked from {root}, not from clk")
    return Element(instance.name, kind, phase, inverted)


def trace_design(design, start, end, engine_chains=None):
    """Elements from a start net to an end port, with the engines entered on the way."""
    elements = []
    engines = []
    net = start
    inverted = 0
    visited = set()
    while True:
        sinks = chain_sinks(design, net, inverted)
        if len(sinks) != 1:
            where = elements[-1].name if elements else start
            listed = ", ".join(f"{s[0] if s[0] == 'port' else s[0].name}/{s[1]}" for s in sinks[:4])
            if not sinks:
                raise Failure(f"chain stops after {where}: nothing takes its output")
            raise Failure(f"chain branches after {where} to {len(sinks)} scan inputs: {listed}")
        instance, pin, inverted = sinks[0]
        if instance == "port":
            if pin != end:
                raise Failure(f"chain from {start} ends at {pin}, not at {end}")
            return elements, engines, inverted
        if instance.name in visited:
            raise Failure(f"chain from {start} meets {instance.name} twice")
        visited.add(instance.name)
        if instance.cell == "engine":
            if engine_chains is None:
                raise Failure(f"engine {instance.name} met without an engine netlist")
            index = int(pin[len("scan_in["):-1])
            root, clock = clock_source(design, instance.pins["clk"])
            if root != "clk":
                raise Failure(f"{instance.name} is clocked from {root}, not from clk")
            inner, inner_inverted = engine_chains[index]
            for element in inner:
                phase = element.phase
                if clock % 2:
                    phase = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}[phase]
                elements.append(Element(f"{instance.name}/{element.name}", element.kind, phase,
                                        (element.inverted + (inverted if element is inner[0] else 0)) % 2))
            engines.append((instance.name, index))
            out_pin = f"scan_out[{index}]"
            net = instance.pins.get(out_pin)
            if net is None:
                raise Failure(f"{instance.name}/{out_pin} is not connected")
            inverted = inner_inverted
            continue
        elements.append(element_of(design, instance, inverted))
        inverted = 0
        if instance.cell in SCAN_FLOPS:
            outputs = [(instance.pins.get("Q"), 0), (instance.pins.get("Q_N"), 1)]
        else:
            outputs = [(instance.pins.get("Q"), 0)]
        reached = [(output, flip) for output, flip in outputs if output and chain_sinks(design, output)]
        if len(reached) != 1:
            raise Failure(f"chain after {instance.name} continues from {len(reached)} outputs")
        net, inverted = reached[0]


def latency(elements):
    """Rising clk edges from a bit driven after one edge to its appearance at the chain output."""
    launch = 0.0
    for element in elements:
        if element.phase == "rise":
            launch = math.floor(launch) + 1.0
        elif element.phase == "fall":
            launch = math.floor(launch - 0.5) + 1.5
        elif element.phase == "low":
            launch = launch if launch % 1 == 0.5 else launch + 0.5
        else:
            launch = launch if launch % 1 == 0 else launch + 0.5
    return int(launch)


def trace_chains(design, engine_chains=None):
    chains = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        try:
            elements, engines, inverted = trace_design(design, start, end, engine_chains=engine_chains)
        except Failure as error:
            raise Failure(f"chain {chain}: {error}")
        chains.append(chain_record(chain, elements, engines, inverted))
    return chains


def chain_record(chain, elements, engines, inverted):
    return {"chain": chain, "elements": elements, "engines": engines,
            "inverted": (sum(element.inverted for element in elements) + inverted) % 2,
            "flops": sum(element.kind == "flop" for element in elements),
            "latches": sum(element.kind == "latch" for element in elements),
            "latency": latency(elements)}


def check_coverage(design, chains):
    """Every scan flop and latch on a chain, spare cells aside."""
    on_chain = {element.name for chain in chains for element in chain["elements"]}
    sequential = [instance for instance in design.module.instances
                  if instance.cell in SCAN_FLOPS or instance.cell in LATCHES]
    spare = [instance.name for instance in sequential if SPARE_RE.match(instance.name)]
    missing = [instance.name for instance in sequential
               if instance.name not in on_chain and instance.name not in spare]
    plain = sum(count for cell, count in design.counts.items() if PLAIN_FLOP_RE.match(cell))
    say(f"{design.module.name}: {len(sequential) - len(spare) - len(missing)} scan flops and latches on the chains, "
        f"{len(spare)} spare, {plain} plain flops off the chains")
    if missing:
        raise Failure(f"{len(missing)} scan flops or latches of {design.module.name} are on no chain, "
                      f"such as {missing[0]}")


def engine_chains(engine):
    """Each chain of the engine, from its own ports."""
    found = {}
    all_elements = []
    for chain in range(CHAINS):
        try:
            elements, _, inverted = trace_design(engine, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except Failure as error:
            raise Failure(f"engine chain {chain}: {error}")
        found[chain] = (elements, inverted)
        all_elements.append({"elements": elements})
    check_coverage(engine, all_elements)
    return found


# Models and netlists for the simulator

def prepare_cells(out):
    source = environment("FLOW_HOME") / CELL_MODELS
    if not source.is_file():
        raise Failure(f"no cell models at {source}")
    text = source.read_text()
    text, count = re.subn(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(int_fwire_IQ,", rf"\1\2 #{Q_DELAY_NS} (int_fwire_IQ,",
                          text, flags=re.M)
    if count < 10:
        raise Failure(f"only {count} sequential outputs found to delay in {source}")
    target = out / "cells.v"
    target.write_text(text)
    say(f"cell models with a {Q_DELAY_NS} ns delay on {count} sequential outputs: {target}")
    return target


def prepare_srams(out, macros, stuck=None):
    folder = environment("PDK_ROOT") / SRAM_MODELS
    files = []
    for core in SRAM_CORES:
        path = folder / core
        if not path.is_file():
            raise Failure(f"no SRAM model {path}")
        files.append(path)
    for macro in sorted(macros):
        path = folder / f"{macro}.v"
        if not path.is_file():
            raise Failure(f"no SRAM model {path}")
        if stuck and stuck[0] == macro:
            _, bit, value = stuck
            text = path.read_text()
            text, count = re.subn(r"\.([AB])_DOUT\(\1_DOUT\)", r".\1_DOUT(\1_DOUT_model)", text)
            if count == 0:
                raise Failure(f"no read port found to break in {path}")
            width = int(re.search(r"output\s*\[(\d+):0\]\s*A_DOUT", text).group(1)) + 1
            if not 0 <= bit < width:
                raise Failure(f"{macro} has no read bit {bit}")
            mask = f"{width}'h{1 << bit:x}"
            lines = []
            for port in sorted(set(re.findall(r"\.([AB])_DOUT\(", text))):
                lines.append(f"    wire [{width - 1}:0] {port}_DOUT_model;")
                operation = f"| {mask}" if value else f"& ~{mask}"
                lines.append(f"    assign {port}_DOUT = {port}_DOUT_model {operation};")
            text = re.sub(r"(\n\s*`ifdef FUNCTIONAL)", "\n" + "\n".join(lines) + r"\1", text, count=1)
            path = out / f"{macro}.v"
            path.write_text(text)
            say(f"{macro} model with read bit {bit} stuck at {value}: {path}")
        files.append(path)
    return files


def prepare_netlist(design, out, name):
    """The netlist as the simulator needs it, with instances renamed where a net has their name."""
    clashes = [instance for instance in design.module.instances
               if instance.start is not None and instance.name in design.module.wires]
    physical = {cell: count for cell, count in design.unknown.items() if PHYSICAL_RE.match(cell)}
    others = {cell: count for cell, count in design.unknown.items() if cell not in physical}
    if others:
        raise Failure(f"no model for {', '.join(f'{cell} ({count})' for cell, count in sorted(others.items()))}")
    if not clashes:
        return design.path, physical
    text = design.text
    pieces = []
    last = 0
    for instance in sorted(clashes, key=lambda item: item.start):
        pieces.append(text[last:instance.start])
        pieces.append(f"{instance.name}_cell")
        last = instance.start + len(instance.name)
    pieces.append(text[last:])
    target = out / f"{name}.v"
    target.write_text("".join(pieces))
    say(f"{name}: {len(clashes)} instances share a net's name and are renamed with _cell, "
        f"such as {clashes[0].name}")
    return target, physical


def stub_file(out, physical_cells, designs):
    """Empty modules for physical cells the models leave out."""
    lines = []
    for cell in sorted(physical_cells):
        pins = set()
        for design in designs:
            for instance in design.module.instances:
                if instance.cell == cell:
                    pins.update(instance.pins)
        ports = sorted(pins)
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines.extend(f"  input {pin};" for pin in ports)
        lines.append("endmodule")
    path = out / "physical_cells.v"
    path.write_text("\n".join(lines) + "\n")
    if physical_cells:
        say(f"empty models for {', '.join(sorted(physical_cells))}")
    return path


def load_designs(args, cells):
    engine = None
    top = None
    if args.level == "engine":
        engine = Design(args.netlist, "engine", cells)
    else:
        if not args.engine_netlist:
            raise Failure("the top needs --engine-netlist")
        engine = Design(args.engine_netlist, "engine", cells)
        top = Design(args.netlist, "marlstone", cells, engine=engine)
        found = [instance.name for instance in top.module.instances if instance.cell == "engine"]
        if sorted(found) != ENGINES:
            raise Failure(f"the top holds engines {', '.join(found) or 'none'}, not {', '.join(ENGINES)}")
    return engine, top


def macros_in(designs):
    return {cell for design in designs for cell in design.counts if cell.startswith("RM_IHPSG13_")}


def library_cells():
    cells = environment("FLOW_HOME") / CELL_MODELS
    if not cells.is_file():
        raise Failure(f"no cell models at {cells}")
    macros = sorted((environment("PDK_ROOT") / SRAM_MODELS).glob("RM_IHPSG13_[12]P_[0-9]*_bm_bist.v"))
    if not macros:
        raise Failure(f"no SRAM models in {environment('PDK_ROOT') / SRAM_MODELS}")
    return read_cell_ports([cells] + macros)


def simulate(args, out, testbench, top_module, designs, plusargs, stuck=None, timeout=1800):
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    cells = prepare_cells(out)
    srams = prepare_srams(out, macros_in(designs), stuck)
    netlists = []
    physical = {}
    for design in designs:
        path, found = prepare_netlist(design, out, design.module.name)
        netlists.append(path)
        physical.update(found)
    stubs = stub_file(out, physical, designs)
    program = out / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", top_module,
               str(ROOT / "tb" / "gates" / testbench), str(cells), *map(str, srams), str(stubs), *map(str, netlists)]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    say(f"compiling {testbench} with {len(netlists)} netlists")
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / "compile.log").write_text(log)
    # The cell models' timing paths are ignored, and Icarus says so once for each of them.
    serious = [line for line in log.splitlines() if line.strip() and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or not program.is_file():
        for line in serious[:10]:
            print(f"  {line}")
        raise Failure(f"iverilog failed, see {out / 'compile.log'}")
    for line in serious[:5]:
        print(f"  {line}")
    say(f"compiled in {time.monotonic() - started:.0f} s")

    command = ["vvp", "-n", str(program), *plusargs]
    (out / "run.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    lines = []

    # Echo the testbench's progress while the run goes on
    def follow(stream, log_file):
        for line in stream:
            log_file.write(line)
            lines.append(line.rstrip())
            if line.startswith("tb:"):
                print(f"  [{time.monotonic() - started:6.0f} s] {line.rstrip()}", flush=True)

    with open(out / "run.log", "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        reader = threading.Thread(target=follow, args=(process.stdout, log_file))
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise Failure(f"simulation ran over {timeout} s")
        finally:
            reader.join()
    seconds = time.monotonic() - started
    say(f"simulation took {seconds:.0f} s")
    if process.returncode != 0:
        raise Failure(f"vvp ended with status {process.returncode}, see {out / 'run.log'}")
    if not any(line.startswith("tb: finished") for line in lines):
        raise Failure(f"the testbench did not finish, see {out / 'run.log'}")
    return lines, seconds


# Scan shift

def run_scan(args):
    cells = library_cells()
    engine, top = load_designs(args, cells)
    say("tracing the engine's chains")
    inner = engine_chains(engine)
    if top is None:
        chains = [chain_record(chain, elements, [], inverted) for chain, (elements, inverted) in inner.items()]
        designs = [engine]
        testbench, module = "engine_scan_tb.sv", "engine_scan_tb"
    else:
        say("tracing the top's chains through the engines")
        chains = trace_chains(top, engine_chains=inner)
        for chain in chains:
            passed = [name for name, _ in chain["engines"]]
            indices = {index for _, index in chain["engines"]}
            if passed != ENGINES or indices != {chain["chain"]}:
                listed = " ".join(f"{name}[{index}]" for name, index in chain["engines"]) or "no engine"
                raise Failure(f"chain {chain['chain']} passes {listed}, not chain {chain['chain']} "
                              f"of {', '.join(ENGINES)} in order")
        inside = tuple(f"{name}/" for name in ENGINES)
        own = [{"elements": [element for element in chain["elements"] if not element.name.startswith(inside)]}
               for chain in chains]
        check_coverage(top, own)
        designs = [engine, top]
        testbench, module = "marlstone_scan_tb.sv", "marlstone_scan_tb"

    for chain in chains:
        kinds = {}
        for element in chain["elements"]:
            key = f"{element.kind} {element.phase}"
            kinds[key] = kinds.get(key, 0) + 1
        detail = ", ".join(f"{count} {key}" for key, count in sorted(kinds.items()))
        say(f"chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches ({detail}), "
            f"{'inverting, ' if chain['inverted'] else ''}expected at scan_out after {chain['latency']} shift cycles")

    # Shift a random pattern through every chain at once
    longest = max(chain["latency"] for chain in chains)
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "scan_in.txt", "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")
    lines, seconds = simulate(args, out, testbench, module, designs,
                              [f"+cycles={cycles}", "+pattern=scan_in.txt", "+samples=scan_out.txt"],
                              timeout=args.timeout)
    samples_path = out / "scan_out.txt"
    if not samples_path.is_file():
        raise Failure("the testbench wrote no samples")
    samples = [line.strip() for line in samples_path.read_text().splitlines() if line.strip()]
    if len(samples) != cycles or any(len(row) != CHAINS for row in samples):
        raise Failure(f"{len(samples)} sample lines of {cycles} expected")

    failed = []
    rows = []
    for chain in chains:
        index = chain["chain"]
        seen = [row[CHAINS - 1 - index].lower() for row in samples]
        expected = [str(row[index] ^ chain["inverted"]) for row in pattern]
        start = chain["latency"]
        compared = cycles - start
        wrong = [n for n in range(start, cycles) if seen[n] != expected[n - start]]
        unknown = [n for n in range(start, cycles) if seen[n] not in "01"]
        # Find where the pattern really arrives, for the report
        measured = None
        for offset in range(0, cycles - 32):
            if all(seen[n] == expected[n - offset] for n in range(offset, cycles)):
                measured = offset
                break
        ok = not wrong and compared >= args.extra
        if not ok:
            failed.append(str(index))
        rows.append((index, chain["flops"], chain["latches"], start, measured, compared, len(wrong), len(unknown), ok))
        if not ok:
            first = wrong[0] if wrong else None
            say(f"chain {index}: FAIL, {len(wrong)} of {compared} bits wrong, {len(unknown)} unknown, "
                f"first wrong at cycle {first} (saw {seen[first] if first is not None else '-'}, "
                f"expected {expected[first - start] if first is not None else '-'})")

    print("chain  flops  latches  expected  measured  bits  wrong  unknown  result")
    for index, flops, latches, expected_at, measured, compared, wrong, unknown, ok in rows:
        print(f"{index:5d}  {flops:5d}  {latches:7d}  {expected_at:8d}  {str(measured if measured is not None else '-'):>8}"
              f"  {compared:4d}  {wrong:5d}  {unknown:7d}  {'pass' if ok else 'FAIL'}")
    summary = (f"{CHAINS} chains, {min(r[1] for r in rows)} to {max(r[1] for r in rows)} flops, "
               f"{cycles} shift cycles in {seconds:.0f} s")
    if failed:
        raise Failure(f"{summary}, wrong chains: {' '.join(failed)}")
    return summary


# Reset

def run_xreset(args):
    cells = library_cells()
    engine, top = load_designs(args, cells)
    if top is None:
        designs, testbench, module = [engine], "engine_xreset_tb.sv", "engine_xreset_tb"
        names, rules, ports = ENGINE_OUTPUTS, ENGINE_RULES, engine.module.ports
    else:
        designs, testbench, module = [engine, top], "marlstone_xreset_tb.sv", "marlstone_xreset_tb"
        names, rules, ports = TOP_OUTPUTS, TOP_RULES, top.module.ports
    widths = {}
    for name in names:
        if name not in ports or ports[name][0] != "output":
            raise Failure(f"the netlist has no output {name}")
        width = ports[name][1]
        widths[name] = 1 if width is None else abs(width[0] - width[1]) + 1

    out = Path(args.out)
    lines, seconds = simulate(args, out, testbench, module, designs, [f"+cycles={args.cycles}", "+samples=outputs.txt"],
                              timeout=args.timeout)
    samples = []
    for line in (out / "outputs.txt").read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(names) + 2:
            raise Failure(f"sample line with {len(fields)} fields: {line[:80]}")
        values = dict(zip(names, fields[2:]))
        for name in names:
            if len(values[name]) != widths[name]:
                raise Failure(f"{name} sampled with {len(values[name])} bits, {widths[name]} expected")
        samples.append((fields[0], int(fields[1]), values))
    after = [sample for sample in samples if sample[0] == "after"]
    if len(after) < args.cycles:
        raise Failure(f"{len(after)} samples after the release, {args.cycles} expected")
    say(f"{len(after)} samples from the release of rst_n and trst_n, one before each rising edge of clk")

    failed = []
    print("output            rule                result")
    for name in names:
        rule = rules[name]
        unknown_at = [cycle for _, cycle, values in after if re.search(r"[xXzZ]", values[name])]
        if rule == "listed":
            verdict = f"listed only: unknown in {len(unknown_at)} of {len(after)} samples"
            ok = True
        elif rule == "always":
            ok = not unknown_at
            verdict = "known" if ok else f"unknown in {len(unknown_at)} samples from cycle {unknown_at[0]}"
        else:
            qualified = [cycle for _, cycle, values in after
                         if values[rule] == "1" and re.search(r"[xXzZ]", values[name])]
            ok = not qualified
            open_samples = sum(values[rule] == "1" for _, _, values in after)
            verdict = (f"known while {rule} is 1 ({open_samples} samples), unknown in {len(unknown_at)} others"
                       if ok else f"unknown in {len(qualified)} samples with {rule} at 1")
        if not ok:
            failed.append(name)
        label = rule if rule in ("always", "listed") else f"with {rule}"
        print(f"{name:17s} {label:19s} {'pass' if ok else 'FAIL'}  {verdict}")
    first_known = {}
    for stage, cycle, values in samples:
        for name in names:
            if name not in first_known and not re.search(r"[xXzZ]", values[name]):
                first_known[name] = (stage, cycle)
    in_reset = [name for name in names if rules[name] == "always" and first_known.get(name, ("after",))[0] == "reset"]
    say(f"{len(in_reset)} of {sum(rule == 'always' for rule in rules.values())} outputs that must be known "
        f"were known already during reset")
    summary = f"{len(after)} cycles after reset in {seconds:.0f} s"
    if failed:
        raise Failure(f"{summary}, unknown: {', '.join(failed)}")
    return summary


# Memory BIST

def run_bist(args):
    cells = library_cells()
    engine, top = load_designs(args, cells)
    stuck = None
    if args.stuck_bit:
        macro, bit, value = args.stuck_bit.split(":")
        stuck = (macro, int(bit), int(value))
    if top is None:
        designs, testbench, module = [engine], "engine_bist_tb.sv", "engine_bist_tb"
        memories = ["sample buffer", "LLR buffer"]
    else:
        designs, testbench, module = [engine, top], "marlstone_bist_tb.sv", "marlstone_bist_tb"
        memories = MEMORIES
    if stuck and stuck[0] not in macros_in(designs):
        raise Failure(f"no {stuck[0]} in the design to break")

    out = Path(args.out)
    lines, seconds = simulate(args, out, testbench, module, designs, [f"+limit={args.limit}"], stuck=stuck,
                              timeout=args.timeout)
    results = {}
    for line in lines:
        match = re.match(r"tb: result ([\w.]+)=(\S+)", line)
        if match:
            results[match.group(1)] = match.group(2)
    runs = ["register", "tap"] if top else ["march"]
    fields = ["cycles", "done", "fail", "bits", "seen_busy"]
    if top:
        fields += ["busy", "tap_bits", "tap_fail", "tap_done", "tap_busy"]
    needed = [f"{run}.{field}" for run in runs for field in fields]
    if top:
        needed += ["id", "ir_capture", "tap.acknowledged"]
    missing = [name for name in needed if name not in results]
    if missing:
        raise Failure(f"the testbench gave no {', '.join(missing)}")
    for name, value in results.items():
        if re.search(r"[xXzZ]", value):
            raise Failure(f"BIST {name} is unknown ({value})")

    print("bit  memory                      macro                            " + "  ".join(f"{run:8s}" for run in runs))
    for index, memory in enumerate(memories):
        macro = MEMORY_MACROS[index] if top else MEMORY_MACROS[2 + index]
        verdicts = ["FAIL" if int(results[f"{run}.bits"], 2) >> index & 1 else "pass" for run in runs]
        print(f"{index:3d}  {memory:26s}  {macro:31s}  " + "  ".join(f"{verdict:8s}" for verdict in verdicts))

    problems = []
    if top and results["id"].lower() != "4d455131":
        problems.append(f"ID reads {results['id']}, so the register file does not answer")
    if top and results["ir_capture"] != "0001":
        problems.append(f"the instruction register captures {results['ir_capture']}")
    if top and results["tap.acknowledged"] != "1":
        problems.append("the TAP request was not acknowledged")
    for run in runs:
        value = {field: results[f"{run}.{field}"] for field in fields}
        bits = int(value["bits"], 2)
        if value["done"] != "1":
            problems.append(f"{run} start: done is 0 after {value['cycles']} cycles")
        if value["fail"] != "0":
            problems.append(f"{run} start: fail is 1")
        if bits:
            problems.append(f"{run} start: failing memories "
                            + ", ".join(memory for index, memory in enumerate(memories) if bits >> index & 1))
        if int(value["cycles"]) < MARCH_CYCLES:
            problems.append(f"{run} start: done after {value['cycles']} cycles, sooner than a march of a 512-word "
                            f"macro can end ({MARCH_CYCLES})")
        if value["seen_busy"] != "1":
            problems.append(f"{run} start: " + ("STATUS never showed busy" if top else "mbist_done never fell"))
        if top:
            if value["busy"] != "0" or value["tap_busy"] != "0":
                problems.append(f"{run} start: still busy at the end")
            shown = (value["tap_done"], value["tap_fail"], value["tap_bits"])
            if shown != (value["done"], value["fail"], value["bits"]):
                problems.append(f"{run} start: the BIST register shows done {shown[0]}, fail {shown[1]}, "
                                f"bits {shown[2]}, unlike STATUS and BIST_RESULT")
    summary = (", ".join(f"{run} start done after {int(results[f'{run}.cycles'])} clk cycles" for run in runs)
               + f", simulated in {seconds:.0f} s")
    if problems:
        raise Failure(f"{summary}; {'; '.join(problems)}")
    return summary


# Broken copies for the failing tests

def break_netlist(args):
    cells = library_cells()
    engine, top = load_designs(args, cells)
    design = top or engine
    text = design.text
    edits = []

    def connection(instance, pin):
        """Text span of a pin's connection inside an instance."""
        end = text.index(";", instance.start)
        match = re.compile(rf"\.{re.escape(pin)}\(\s*([^()]*?)\s*\)").search(text, instance.start, end)
        if match is None:
            raise Failure(f"no connection of {instance.name}/{pin} in the text")
        return match.start(1), match.end(1)

    def spelled(net):
        return net + " " if net.startswith("\\") else net

    fault, _, detail = args.fault.partition(":")
    if fault in ("skip-flop", "sce-low"):
        chain = int(detail) if detail else 3
        inner = engine_chains(engine) if top else None
        elements, _, _ = trace_design(design, f"scan_in[{chain}]", f"scan_out[{chain}]", engine_chains=inner)
        own = [design.by_name[element.name] for element in elements
               if element.name in design.by_name and design.by_name[element.name].cell in SCAN_FLOPS]
        if len(own) < 3:
            raise Failure(f"chain {chain} has only {len(own)} flops of its own")
        victim = own[len(own) // 2]
        if fault == "skip-flop":
            following = own[len(own) // 2 + 1]
            edits.append((connection(following, "SCD"), spelled(victim.pins["SCD"])))
            say(f"chain {chain}: {following.name} takes its scan input from ahead of {victim.name}, skipping it")
        else:
            edits.append((connection(victim, "SCE"), "1'b0"))
            say(f"chain {chain}: SCE of {victim.name} tied to 0")
    elif fault == "engine-order":
        if top is None:
            raise Failure("engine-order needs the top")
        chain = int(detail) if detail else 5
        first, second = design.by_name["u_engine1"], design.by_name["u_engine2"]
        pin = f"scan_in[{chain}]"
        for instance, other in ((first, second), (second, first)):
            edits.append((concatenation_bit(text, instance, "scan_in", chain), spelled(other.pins[pin])))
        say(f"chain {chain}: scan inputs of u_engine1 and u_engine2 swapped")
    elif fault == "x-output":
        port = detail or ("s_axis_tready" if top else "llr_valid")
        if port not in design.module.ports or design.module.ports[port][1] is not None:
            raise Failure(f"{port} is not a one-bit port")
        driver = design.drivers.get(port)
        if driver is None or driver[0] == "port":
            raise Failure(f"{port} has no cell driving it")
        instance, pin = driver
        edits.append((connection(instance, pin), f"{port}_cut"))
        header = text.index(";", text.index("module")) + 1
        edits.append(((header, header), f"\n wire {port}_cut;"))
        marker = text.rindex("endmodule")
        edits.append(((marker, marker), f" assign {port} = 1'bx;\n\n"))
        say(f"{port} cut from {instance.name}/{pin} and driven with x")
    else:
        raise Failure(f"unknown fault {args.fault}")

    pieces = []
    last = 0
    for (begin, end), replacement in sorted(edits):
        pieces.append(text[last:begin])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(pieces))
    return f"wrote {args.out}"


def concatenation_bit(text, instance, pin, index):
    """Text span of one bit in a bus pin's concatenation."""
    end = text.index(";", instance.start)
    match = re.compile(rf"\.{re.escape(pin)}\(\{{(.*?)\}}\)", re.S).search(text, instance.start, end)
    if match is None:
        raise Failure(f"no concatenation on {instance.name}/{pin}")
    bits = list(re.finditer(r"\\\S+\s|[^\s,]+", match.group(1)))
    bit = bits[len(bits) - 1 - index]
    return match.start(1) + bit.start(), match.start(1) + bit.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--level", choices=["engine", "marlstone"], required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--engine-netlist")
        command.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
        return command

    scan = common(commands.add_parser("scan", help="shift a pattern through every chain"))
    scan.add_argument("--out", required=True)
    scan.add_argument("--extra", type=int, default=200, help="pattern bits beyond the longest chain")
    scan.add_argument("--seed", type=int, default=1)
    xreset = common(commands.add_parser("xreset", help="outputs known after reset from an unknown state"))
    xreset.add_argument("--out", required=True)
    xreset.add_argument("--cycles", type=int, default=64, help="clk cycles checked after the release")
    bist = common(commands.add_parser("bist", help="memory BIST from the register, read back"))
    bist.add_argument("--out", required=True)
    bist.add_argument("--limit", type=int, default=20000, help="clk cycles allowed for the march")
    bist.add_argument("--stuck-bit", help="MACRO:BIT:VALUE, a read bit of that SRAM model held at VALUE")
    broken = common(commands.add_parser("break", help="write a broken copy of a netlist for the failing tests"))
    broken.add_argument("--fault", required=True, help="skip-flop[:CHAIN], sce-low[:CHAIN], engine-order[:CHAIN], "
                                                       "x-output[:PORT]")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        summary = {"scan": run_scan, "xreset": run_xreset, "bist": run_bist, "break": break_netlist}[args.command](args)
    except Failure as error:
        print(f"FAIL {args.command} {args.level}: {error} ({time.monotonic() - started:.0f} s)")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {args.command} {args.level}: the script crashed: {type(error).__name__}: {error}")
        raise
    print(f"PASS {args.command} {args.level}: {summary} ({time.monotonic() - started:.0f} s in all)")


if __name__ == "__main__":
    main()
