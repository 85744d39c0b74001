#!/usr/bin/env python3
"""Next-state proofs of the RTL against a gate netlist for the points of scripts/rtl_cone_points.txt."""

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "clic"
TIED_LOW = ("scan_en", "test_mode")
EXTRACT_TIMEOUT = 1800
MAX_JOBS = 4

SEQUENTIAL = re.compile(r"^\$(_(DFF|SDFF|ALDFF|DLATCH|SR|FF)|(a|s|al)?dff|a?dlatch|sr$|ff$|mem)")
GATES = {
    "$_BUF_": lambda a: a["A"],
    "$_NOT_": lambda a: 1 - a["A"],
    "$_AND_": lambda a: a["A"] & a["B"],
    "$_NAND_": lambda a: 1 - (a["A"] & a["B"]),
    "$_OR_": lambda a: a["A"] | a["B"],
    "$_NOR_": lambda a: 1 - (a["A"] | a["B"]),
    "$_XOR_": lambda a: a["A"] ^ a["B"],
    "$_XNOR_": lambda a: 1 - (a["A"] ^ a["B"]),
    "$_ANDNOT_": lambda a: a["A"] & (1 - a["B"]),
    "$_ORNOT_": lambda a: a["A"] | (1 - a["B"]),
    "$_MUX_": lambda a: a["B"] if a["S"] else a["A"],
}


class CheckError(Exception):
    pass


# Flow settings and Liberty

def flow_settings(flow_home):
    names = ["DESIGN_NAME", "VERILOG_FILES", "VERILOG_DEFINES", "VERILOG_INCLUDE_DIRS",
             "SYNTH_SLANG_ARGS", "CLKGATE_MAP_FILE", "LIB_FILES", "ADDITIONAL_LIBS"]
    command = ["make", "--no-print-directory", "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"WORK_HOME={ROOT / 'build/flow'}",
               f"FLOW_HOME={flow_home}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    if result.returncode:
        raise CheckError(f"flow settings: make print failed\n{result.stderr[-2000:]}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).split()
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"flow settings: no value printed for {' '.join(missing)}")
    if settings["DESIGN_NAME"] != [TOP]:
        raise CheckError(f"flow settings: design {settings['DESIGN_NAME']} is not {TOP}")
    for name in ("VERILOG_FILES", "LIB_FILES"):
        if not settings[name]:
            raise CheckError(f"flow settings: {name} is empty")
        for path in settings[name]:
            if not Path(path).is_file():
                raise CheckError(f"flow settings: {name} names a missing file {path}")
    return settings


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|clocked_on|enable)\s*:\s*\"?([^\";]*)")


def liberty_cells(path):
    """Per cell: whether it holds state, its clock pins and its pin directions."""
    cells = {}
    depth = 0
    stack = []
    cell = None
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    for line in text.splitlines():
        opens = line.count("{")
        group = GROUP.match(line) if opens else None
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append((depth, kind, name))
            if kind == "cell" and cell is None:
                cell = name
                cells[cell] = {"sequential": False, "flop": False, "clocks": set(), "pins": {}}
            elif cell and kind in ("ff", "latch", "statetable"):
                cells[cell]["sequential"] = True
                cells[cell]["flop"] = cells[cell]["flop"] or kind == "ff"
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell and stack:
                kind, name = stack[-1][1], stack[-1][2]
                if attribute.group(1) == "direction" and kind in ("pin", "bus"):
                    cells[cell]["pins"][name] = attribute.group(2).strip()
                elif attribute.group(1) != "direction" and kind in ("ff", "latch"):
                    cells[cell]["clocks"].update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
        depth += opens - line.count("}")
        while stack and depth <= stack[-1][0]:
            if stack.pop()[1] == "cell":
                cell = None
    if depth != 0 or not cells:
        raise CheckError(f"liberty: cannot parse {path}")
    return cells


# Names

def register_name(instance):
    """Register bit named by a netlist flop instance: escapes and yosys's type suffix dropped."""
    name = instance[1:] if instance.startswith("\\") else instance
    name = re.sub(r"\\(.)", r"\1", name)
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


def pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def split_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_points(path):
    """Points as (kind, name, argument): constant NAME VALUE, next NAME, same NAME HOLDER
    (the holder as listed; orient_pairs() turns a pair to the flop that the netlist kept)."""
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "constant" and len(fields) == 3 and fields[2] in ("0", "1"):
            points.append(("constant", fields[1], int(fields[2])))
        elif fields[0] == "next" and len(fields) == 2:
            points.append(("next", fields[1], None))
        elif fields[0] == "same" and len(fields) == 3:
            points.append(("same", fields[1], fields[2]))
        else:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
    names = [name for _, name, _ in points]
    if not points or len(set(names)) != len(names):
        raise CheckError(f"{path}: no point, or a point named twice")
    return points


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)


def netlist_flops(text, cells):
    """Flops by register name, and every sequential cell type of the netlist."""
    flops = {}
    used = set()
    for match in INSTANCE.finditer(text):
        cell = cells.get(match.group(1))
        if cell and cell["sequential"]:
            used.add(match.group(1))
        if cell and cell["flop"]:
            name = register_name(match.group(2))
            if name in flops:
                raise CheckError(f"netlist: two flops named {name}")
            flops[name] = (match.group(2), match.group(1))
    if not flops:
        raise CheckError("netlist: no flop of the Liberty's sequential cells")
    return flops, used


# Bad input: one gate of one cone rewired

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def break_netlist(text, flop, cells):
    """Tie the second input of a gate in the cone of the flop's D pin to its first input."""
    statements = {}
    drivers = {}
    for match in STATEMENT.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind not in cells:
            continue
        pins = PIN.findall(match.group(3))
        statements[name] = (match, kind, pins)
        for pin, net in pins:
            if cells[kind]["pins"].get(pin) == "output":
                drivers[net] = name
    match, kind, pins = statements[flop]
    net = dict(pins)["D"]
    for _ in range(50):
        gate = drivers.get(net)
        if gate is None:
            raise CheckError(f"break: no driver of {net}")
        match, kind, pins = statements[gate]
        inputs = [(pin, net) for pin, net in pins if cells[kind]["pins"].get(pin) == "input"]
        if len(inputs) >= 2 and inputs[0][1] != inputs[1][1]:
            body = match.group(3)
            old = f".{inputs[1][0]}({inputs[1][1]})"
            new = f".{inputs[1][0]}({inputs[0][1]})"
            if body.count(old) != 1:
                raise CheckError(f"break: pin text of {gate} not found once")
            start = match.start(3)
            text = text[:start] + body.replace(old, new) + text[match.end(3):]
            return text, f"{kind} {gate}: {old} -> {new}"
        net = inputs[0][1]
    raise CheckError("break: no gate of two inputs within 50 stages")


# Cone extraction in yosys

def yosys(script, log, timeout):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def cone_selections(targets, prefix, start, expand, counts):
    """Select each target's next-state cone up to the registers, then delete the rest.

    A deep target also keeps the cones of the registers where its own cone ends.
    """
    lines = []
    for index, (selection, deep) in enumerate(targets):
        lines += [
            f"select -set p{index} {selection} {start}",
            f"select -set c{index} @p{index} {expand}",
            f"tee -q -o {counts}/{prefix}{index}.txt select -count @c{index} t:* %i",
            f"select -set b{index} @c{index} %ci1",
        ]
        if deep:
            lines.append(f"select -set b{index} @b{index} {expand} %ci1")
    keep = " ".join(f"@b{index}" + (" %u" if index else "") for index in range(len(targets)))
    lines += [f"select -set keep {keep}", f"delete {TOP}/* @keep %d"]
    return lines


def rtl_script(settings, targets, macros, out):
    slang = ["-D", "SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions", "--top", TOP]
    slang += [f"-I{path}" for path in settings["VERILOG_INCLUDE_DIRS"]] + settings["VERILOG_DEFINES"]
    slang += settings["VERILOG_FILES"] + settings["CLKGATE_MAP_FILE"]
    for macro in sorted(macros):
        slang += ["--blackboxed-module", macro]
    slang += settings["SYNTH_SLANG_ARGS"]
    selected = []
    for name, deep in targets:
        wire, bit = split_index(name)
        selection = f"w:{pattern(name)}" + (f" w:{pattern(wire)} %u" if bit is not None else "")
        selected.append((selection, deep))
    lines = [
        "read_liberty -lib " + " ".join(settings["LIB_FILES"]),
        "read_slang " + " ".join(slang),
        "setattr -unset init",
        f"hierarchy -check -top {TOP}",
        "proc",
        "memory_collect",
        "memory_map",
        "flatten",
        f"tee -q -o {out}/rtl_registers.txt select -list t:$*dff* t:$*dlatch* t:$*_DFF* t:$*_DLATCH* %u %u %u "
        "%co1:+[Q] w:* %i",
    ]
    lines += cone_selections(selected, "rtl", "%ci1:+[Q]", "%ci1:+[D] %cie*", out / "counts")
    lines += [f"select {TOP}", f"write_json -selected {out}/rtl_cones.json"]
    return lines


def netlist_script(settings, names, flops, sequential, cells, macros, netlist, out):
    standard = [lib for lib in settings["LIB_FILES"] if lib not in settings["ADDITIONAL_LIBS"]]
    used = sorted({kind for _, kind in flops.values()})
    clocks = sorted({pin for kind in used for pin in cells[kind]["clocks"]})
    stops = ",".join(sorted(sequential) + sorted(macros))
    selected = [(f"c:{pattern(flops[name][0].lstrip(chr(92)))}", False) for name in names]
    lines = [
        "read_liberty -ignore_miss_func " + " ".join(standard),
        # Clock gates have no function yosys can read, so they stay black boxes
        "read_liberty -lib -ignore_redef " + " ".join(standard),
        "read_liberty -lib " + " ".join(settings["ADDITIONAL_LIBS"]),
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
    ]
    lines += cone_selections(selected, "net", f"%ci1:-[{','.join(clocks)}]", f"%ci*:-{stops}", out / "counts")
    models = " ".join(f"{kind}" + (" %u" if index else "") for index, kind in enumerate(used))
    lines += [
        f"select {models}",
        f"write_json -selected {out}/net_models.json",
        "select -clear",
        "flatten",
        f"select {TOP}",
        f"write_json -selected {out}/net_cones.json",
    ]
    return lines


def read_count(path):
    match = re.search(r"(\d+) objects", Path(path).read_text()) if Path(path).exists() else None
    if not match:
        raise CheckError(f"no cone count in {path}")
    return int(match.group(1)) - 1


# Graphs of the extracted cones

class Design:
    def __init__(self, path, side):
        data = json.loads(Path(path).read_text())["modules"]
        if TOP not in data:
            raise CheckError(f"{path}: no module {TOP}")
        module = data[TOP]
        self.side = side
        self.cells = module.get("cells", {})
        self.netnames = module.get("netnames", {})
        self.inputs = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.state = {}
        for cell in self.cells.values():
            if SEQUENTIAL.match(cell["type"]) and "Q" in cell["connections"] and "D" in cell["connections"]:
                for bit, data in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                    self.state[bit] = data
        self.names = {}
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                    self.names.setdefault(bit, []).append(name if len(bits) == 1 else f"{name}[{index}]")
        bits = [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        bits += [bit for net in self.netnames.values() for bit in net["bits"]]
        self.top_bit = max([bit for bit in bits if isinstance(bit, int)] + [0])

    def bit_of(self, name):
        wire, index = split_index(name)
        for candidate, position in ((name, None), (wire, index)):
            net = self.netnames.get(candidate)
            if net is None or (position is None and len(net["bits"]) != 1):
                continue
            bits = net["bits"]
            offset = position - net.get("offset", 0) if position is not None else 0
            if net.get("upto"):
                offset = len(bits) - 1 - offset
            if 0 <= offset < len(bits):
                return bits[offset]
        return None

    def cone(self, start):
        """Combinational cells behind the start bits, and the bits where the cone ends."""
        cells, boundary, seen = set(), set(), set()
        stack = [bit for bit in start if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if bit in self.inputs or driver is None:
                boundary.add(bit)
                continue
            cell = self.cells[driver[0]]
            if not cell["type"].startswith("$") or SEQUENTIAL.match(cell["type"]):
                boundary.add(bit)
                continue
            if driver[0] in cells:
                continue
            cells.add(driver[0])
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    stack += [value for value in bits if isinstance(value, int)]
        return cells, boundary


def evaluate(design, bit, values, depth=0):
    if not isinstance(bit, int):
        if bit not in ("0", "1"):
            raise CheckError(f"flop model: undefined value {bit}")
        return int(bit)
    if bit in values:
        return values[bit]
    driver = design["driver"].get(bit)
    if driver is None or depth > 100:
        raise CheckError("flop model: an undriven or looped net")
    cell = design["cells"][driver]
    if cell["type"] not in GATES:
        raise CheckError(f"flop model: no evaluation of {cell['type']}")
    inputs = {port: evaluate(design, bits[0], values, depth + 1)
              for port, bits in cell["connections"].items() if cell["port_directions"][port] == "input"}
    return GATES[cell["type"]](inputs)


def flop_polarities(path):
    """Per flop cell and state element: 1 when the element holds the complement of D."""
    polarities = {}
    for kind, module in json.loads(Path(path).read_text())["modules"].items():
        ports = module["ports"]
        if "D" not in ports:
            raise CheckError(f"flop model {kind}: no D pin")
        driver = {}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    driver[bits[0]] = name
        design = {"cells": module["cells"], "driver": driver}
        # An ff group gives a state element for each of its two variables
        polarities[kind] = {}
        for name, state in module["cells"].items():
            if not SEQUENTIAL.match(state["type"]):
                continue
            if "D" not in state["connections"]:
                raise CheckError(f"flop model {kind}: state element {state['type']} has no D")
            captured = []
            for value in (0, 1):
                values = {port["bits"][0]: 0 for port in ports.values() if port["direction"] == "input"}
                values[ports["D"]["bits"][0]] = value
                captured.append(evaluate(design, state["connections"]["D"][0], values))
            if captured[0] == captured[1]:
                raise CheckError(f"flop model {kind}: D does not reach the state with the other pins at 0")
            polarities[kind][name] = captured[1] ^ 1
        if not polarities[kind]:
            raise CheckError(f"flop model {kind}: no state element")
    return polarities


def netlist_registers(design, polarities):
    """Flop state bits of the flattened netlist: bit -> (register, polarity, instance, next state)."""
    kinds = {name: cell["attributes"].get("module") for name, cell in design.cells.items()
             if cell["type"] == "$scopeinfo"}
    registers = {}
    for name, cell in design.cells.items():
        if not SEQUENTIAL.match(cell["type"]) or not name.startswith("$flatten\\"):
            continue
        instance, _, element = name[len("$flatten\\"):].rpartition(".$")
        polarity = polarities.get(kinds.get(instance), {}).get("$" + element)
        if polarity is None:
            raise CheckError(f"netlist: state element {name} of an unknown flop model {kinds.get(instance)}")
        for bit in cell["connections"]["Q"]:
            registers[bit] = (register_name(instance), polarity, instance, cell["connections"]["D"][0])
    return registers


# Proof modules

class ModuleBuilder:
    """A cone as a module of its own, with each boundary bit an input port or a constant."""

    def __init__(self, design):
        self.design = design
        self.next_bit = design.top_bit + 1
        self.cells = {}
        self.ports = {}
        self.constants = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def gate(self, driven, source, invert):
        self.cells[f"$boundary{len(self.cells)}"] = {
            "type": "$_NOT_" if invert else "$_BUF_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [source], "Y": [driven]}}

    def input(self, name, bit, invert=False):
        if name not in self.ports:
            self.ports[name] = {"direction": "input", "bits": [self.new_bit()]}
        self.gate(bit, self.ports[name]["bits"][0], invert)

    def finish(self, cone, output, invert, names):
        for name in cone:
            cell = self.design.cells[name]
            connections = {port: [self.constants.get(bit, bit) for bit in bits]
                           for port, bits in cell["connections"].items()}
            self.cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                                "attributes": {}, "port_directions": cell["port_directions"],
                                "connections": connections}
        output = self.constants.get(output, output)
        if invert:
            driven = self.new_bit()
            self.gate(driven, output, True)
            output = driven
        for name in names:
            if name not in self.ports:
                self.ports[name] = {"direction": "input", "bits": [self.new_bit()]}
        ports = {name: self.ports[name] for name in sorted(self.ports)}
        ports["next"] = {"direction": "output", "bits": [output]}
        return {"ports": ports, "cells": self.cells, "netnames": {}}


class Cone:
    def __init__(self, design, output, resolve, invert=False):
        self.builder = ModuleBuilder(design)
        self.output = output
        self.invert = invert
        self.cells, boundary = design.cone([output])
        self.names, self.unpaired, self.tied = set(), set(), set()
        for bit in sorted(boundary):
            if bit in design.inputs:
                port = design.inputs[bit]
                if split_index(port)[0] in TIED_LOW:
                    self.builder.constants[bit] = "0"
                    self.tied.add(port)
                    continue
                name, polarity, paired = port, False, True
            else:
                name, polarity, paired, constant = resolve(bit)
                if constant is not None:
                    self.builder.constants[bit] = str(constant)
                    continue
            if not paired:
                self.unpaired.add(name)
            self.builder.input(name, bit, polarity)
            self.names.add(name)

    def module(self, names=()):
        return self.builder.finish(self.cells, self.output, self.invert, set(names))


class Naming:
    """Names of boundary bits: a register by its RTL name, an input port by its own."""

    def __init__(self, rtl, net, registers, flops, rtl_registers):
        self.rtl_design = rtl
        self.net_design = net
        self.registers = registers
        self.flops = flops
        self.rtl_registers = rtl_registers

    def rtl(self, ties, renames):
        def resolve(bit):
            names = self.rtl_design.names.get(bit, [])
            if bit not in self.rtl_design.state or not names:
                return f"rtl-only:{names[0] if names else bit}", False, False, None
            for name in names:
                if name in ties:
                    return name, False, True, ties[name]
            for name in names:
                if name in renames:
                    return renames[name], False, True, None
            for name in names:
                if name in self.flops:
                    return name, False, True, None
            return f"rtl-only:{names[0]}", False, False, None
        return resolve

    def net(self, ties):
        def resolve(bit):
            if bit not in self.registers:
                names = self.net_design.names.get(bit, [str(bit)])
                return f"netlist-only:{names[0]}", False, False, None
            name, polarity, _, _ = self.registers[bit]
            if name in ties:
                return name, False, True, ties[name] ^ polarity
            known = name in self.rtl_registers or split_index(name)[0] in self.rtl_registers
            return (name if known else f"netlist-only:{name}"), polarity == 1, known, None
        return resolve


def rtl_next(rtl, name):
    bit = rtl.bit_of(name)
    if bit is None:
        raise CheckError(f"RTL: no wire bit {name}")
    if bit not in rtl.state:
        raise CheckError(f"RTL: {name} is not a register output")
    return rtl.state[bit]


# Proofs

def prove(expected, script, log, timeout):
    started = time.time()
    try:
        status, output = yosys(script, log, timeout + 60)
    except subprocess.TimeoutExpired:
        return "FAIL", f"time-out after {timeout + 60} s", time.time() - started
    text = Path(log).read_text() if Path(log).exists() else output
    seconds = time.time() - started
    if "TIMEOUT" in text or "Interrupted SAT solver" in text:
        return "FAIL", f"time-out at {timeout} s", seconds
    if status == 0 and text.count("SUCCESS!") == expected:
        return "PASS", "", seconds
    if "model found: FAIL!" in text:
        return "FAIL", f"counterexample in {log}", seconds
    return "FAIL", f"yosys stopped (status {status}), see {log}", seconds


def find_constants(rtl, naming, candidates, out, timeout, jobs):
    """Registers without a flop whose RTL next state is one value for every input and state."""
    free = naming.rtl({}, {})
    modules = []
    for name in sorted(candidates):
        try:
            output = rtl_next(rtl, name)
        except CheckError:
            continue
        modules.append((name, Cone(rtl, output, free).module()))
    folder = out / "constants"
    folder.mkdir(parents=True, exist_ok=True)
    batches = []
    for batch in range(min(jobs, len(modules))):
        chosen = modules[batch::jobs]
        design = folder / f"batch{batch}.json"
        design.write_text(json.dumps({"modules": {f"m{index}": module for index, (_, module) in enumerate(chosen)}}))
        lines = [f"read_json {design}"]
        for index in range(len(chosen)):
            for value in (0, 1):
                lines += [f"log @candidate {index} {value}", f"sat -prove next {value} -timeout {timeout} m{index}"]
        script = folder / f"batch{batch}.ys"
        script.write_text("\n".join(lines) + "\n")
        batches.append((chosen, script, folder / f"batch{batch}.log"))
    found = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(batches))) as pool:
        futures = {pool.submit(yosys, script, log, EXTRACT_TIMEOUT): (chosen, log) for chosen, script, log in batches}
        for future in concurrent.futures.as_completed(futures):
            chosen, log = futures[future]
            status, output = future.result()
            if status:
                raise CheckError(f"constant search stopped (status {status}), see {log}")
            current = None
            for line in Path(log).read_text().splitlines():
                marker = re.match(r"^@candidate (\d+) (\d)", line)
                if marker:
                    current = (int(marker.group(1)), int(marker.group(2)))
                elif "SUCCESS!" in line and current:
                    found[chosen[current[0]][0]] = current[1]
    return found


def orient_pairs(points, flops):
    """A merged pair holds whichever of its two registers synthesis kept as the flop. A pair
    whose listed holder has no flop while the other register has one is turned, and said so;
    any other pair stays as listed, and its proof fails if the netlist has no flop for it."""
    for point in points:
        if point.kind == "same" and point.argument not in flops and point.name in flops:
            point.name, point.argument = point.argument, point.name
            print(f"same pair turned: {point.argument} holds {point.name} in this netlist")


class Point:
    def __init__(self, kind, name, argument):
        self.kind = kind
        self.name = name
        self.argument = argument
        self.sizes = {}
        self.status = None
        self.note = ""
        self.seconds = 0.0
        self.job = None
        self.unpaired = set()
        self.holders = set()

    def describe(self):
        if self.kind == "constant":
            net = self.sizes.get("net")
            return (f"constant {self.argument}; cone RTL {self.sizes.get('rtl', '-')} cells, "
                    + (f"netlist {net} cells" if net is not None else "netlist has no flop"))
        if self.kind == "same":
            return (f"same next state as {self.argument}; cones RTL {self.sizes.get('rtl', '-')} "
                    f"and {self.sizes.get('holder', '-')} cells")
        free = f", {len(self.unpaired)} unpaired" if self.unpaired else ""
        return (f"next state; cone RTL {self.sizes.get('rtl', '-')} cells, "
                f"netlist {self.sizes.get('net', '-')} cells{free}")


def plan_proofs(points, rtl, net, naming, ties, renames, out, timeout):
    """Write each point's proof; returns the unpaired and tied-low names met on the way."""
    listed = {point.name: point.argument for point in points if point.kind == "constant"}
    unpaired, tied = set(), set()
    folder = out / "proofs"
    folder.mkdir(parents=True, exist_ok=True)
    flop_of = {name: bit for bit, (name, _, _, _) in naming.registers.items()}
    for index, point in enumerate(points):
        try:
            if point.kind == "constant":
                cones = {"rtl": Cone(rtl, rtl_next(rtl, point.name), naming.rtl({}, {}))}
                if point.name in naming.flops:
                    if point.name not in flop_of:
                        raise CheckError(f"netlist: flop {point.name} not in the extracted cones")
                    _, polarity, _, output = naming.registers[flop_of[point.name]]
                    cones["net"] = Cone(net, output, naming.net({}), polarity == 1)
                modules = {side: cone.module() for side, cone in cones.items()}
                lines = [f"sat -verify -prove next {point.argument} -timeout {timeout} -show-inputs {side}"
                         for side in modules]
            else:
                resolve = naming.rtl(ties, renames)
                if point.kind == "same":
                    cones = {"rtl": Cone(rtl, rtl_next(rtl, point.name), resolve),
                             "net": Cone(rtl, rtl_next(rtl, point.argument), resolve)}
                else:
                    if point.name not in naming.flops or point.name not in flop_of:
                        raise CheckError(f"netlist: no flop {point.name}")
                    _, polarity, _, output = naming.registers[flop_of[point.name]]
                    net_ties = {name: value for name, value in ties.items() if name in listed}
                    cones = {"rtl": Cone(rtl, rtl_next(rtl, point.name), resolve),
                             "net": Cone(net, output, naming.net(net_ties), polarity == 1)}
                names = cones["rtl"].names | cones["net"].names
                modules = {side: cone.module(names) for side, cone in cones.items()}
                lines = ["miter -equiv -flatten rtl net miter",
                         f"sat -verify -prove trigger 0 -timeout {timeout} -show-inputs miter"]
            point.sizes["rtl"] = len(cones["rtl"].cells)
            if "net" in cones:
                point.sizes["holder" if point.kind == "same" else "net"] = len(cones["net"].cells)
            for cone in cones.values():
                tied.update(cone.tied)
            if point.kind == "next":
                point.unpaired = cones["rtl"].unpaired | cones["net"].unpaired
                unpaired.update(point.unpaired)
            if point.kind != "constant":
                point.holders = (cones["rtl"].names | cones["net"].names) & set(renames.values())
        except CheckError as error:
            point.status, point.note = "FAIL", f"cannot be built: {error}"
            continue
        design = folder / f"point{index}.json"
        design.write_text(json.dumps({"creator": "scripts/rtl_cone_proofs.py", "modules": modules}))
        script = folder / f"point{index}.ys"
        script.write_text("\n".join([f"read_json {design}"] + lines) + "\n")
        expected = sum(line.startswith("sat") for line in lines)
        point.job = (expected, script, folder / f"point{index}.log")
    return unpaired, tied


def settling(points):
    """Clock edges after which every tie and merged pair holds, or None for a cycle of pairs.

    A constant register holds its value from the first edge on. A merged pair holds one
    edge after the pairs its next state reads.
    """
    pairs = {point.argument: point for point in points if point.kind == "same"}
    edges = {}

    def settle(point, path):
        if point.name in path:
            return None
        if point.name not in edges:
            depths = [settle(pairs[holder], path | {point.name}) for holder in point.holders]
            edges[point.name] = None if None in depths else 1 + max(depths, default=0)
        return edges[point.name]

    results = [settle(point, set()) for point in points if point.kind == "same"]
    results += [max([settle(pairs[holder], set()) for holder in point.holders], default=0)
                for point in points if point.kind == "next"]
    return None if None in results else max(results + [1])


def run(args):
    out = Path(args.out).resolve()
    for folder in ("counts", "proofs", "constants"):
        (out / folder).mkdir(parents=True, exist_ok=True)
        for stale in (out / folder).iterdir():
            stale.unlink()
    for stale in out.glob("*.json"):
        stale.unlink()
    flow_home = Path(args.flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    points = [Point(*point) for point in read_points(args.points)]
    settings = flow_settings(flow_home)
    started = time.time()

    cells, macros = {}, set()
    for lib in settings["LIB_FILES"]:
        found = liberty_cells(lib)
        cells.update(found)
        if lib in settings["ADDITIONAL_LIBS"]:
            macros.update(found)

    netlist = Path(args.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    text = netlist.read_text()
    flops, sequential = netlist_flops(text, {name: cell for name, cell in cells.items() if name not in macros})
    if args.break_point:
        if args.break_point not in flops:
            raise CheckError(f"break: no flop {args.break_point} in the netlist")
        text, change = break_netlist(text, flops[args.break_point][0], cells)
        netlist = out / "broken_netlist.v"
        netlist.write_text(text)
        print(f"broken netlist {netlist}: {change}")
    print(f"netlist {netlist}: {len(flops)} flops")
    orient_pairs(points, flops)

    # Cones of both sides, extracted in parallel
    rtl_targets = {}
    for point in points:
        rtl_targets.setdefault(point.name, point.kind != "constant")
        if point.kind == "same":
            rtl_targets.setdefault(point.argument, True)
    net_names = [point.name for point in points if point.kind != "same" and point.name in flops]
    if not net_names:
        raise CheckError("netlist: no point has a flop")
    scripts = {"rtl": rtl_script(settings, list(rtl_targets.items()), macros, out),
               "net": netlist_script(settings, net_names, flops, sequential, cells, macros, netlist, out)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {}
        for side, lines in scripts.items():
            path = out / f"{side}_cones.ys"
            path.write_text("\n".join(lines) + "\n")
            futures[side] = pool.submit(yosys, path, out / f"{side}_cones.log", EXTRACT_TIMEOUT)
        for side, future in futures.items():
            status, output = future.result()
            if status:
                raise CheckError(f"{side} cone extraction failed (status {status}), see {out}/{side}_cones.log\n"
                                 + output[-2000:])
    print(f"cones extracted in {time.time() - started:.0f} s")
    rtl_counts = {name: read_count(out / "counts" / f"rtl{index}.txt") for index, name in enumerate(rtl_targets)}
    net_counts = {name: read_count(out / "counts" / f"net{index}.txt") for index, name in enumerate(net_names)}

    rtl = Design(out / "rtl_cones.json", "RTL")
    net = Design(out / "net_cones.json", "netlist")
    registers = netlist_registers(net, flop_polarities(out / "net_models.json"))
    rtl_registers = {line.split("/", 1)[1].strip() for line in (out / "rtl_registers.txt").read_text().splitlines()
                     if "/" in line}
    if not rtl_registers:
        raise CheckError("RTL: no register listed")
    naming = Naming(rtl, net, registers, flops, rtl_registers)

    # Registers without a flop in the miters' RTL cones: those whose next state is a
    # constant hold it from the first clock edge on and are tied to it
    listed = {point.name: point.argument for point in points if point.kind == "constant"}
    renames = {point.name: point.argument for point in points if point.kind == "same"}
    candidates = set()
    for point in points:
        for name in [point.name] + ([point.argument] if point.kind == "same" else []):
            if point.kind == "constant":
                continue
            try:
                cone = Cone(rtl, rtl_next(rtl, name), naming.rtl(listed, renames))
            except CheckError:
                continue
            candidates.update(name.split(":", 1)[1] for name in cone.unpaired if name.startswith("rtl-only:"))
    found = find_constants(rtl, naming, candidates, out, args.timeout, min(args.jobs, MAX_JOBS))
    ties = {**found, **listed}

    unpaired, tied = plan_proofs(points, rtl, net, naming, ties, renames, out, args.timeout)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, MAX_JOBS)) as pool:
        futures = {pool.submit(prove, *point.job, args.timeout): point for point in points if point.job}
        for future in concurrent.futures.as_completed(futures):
            point = futures[future]
            point.status, point.note, point.seconds = future.result()

    failures = 0
    for point in points:
        point.sizes["rtl"] = rtl_counts.get(point.name, point.sizes.get("rtl"))
        if point.name in net_counts:
            point.sizes["net"] = net_counts[point.name]
        if point.kind == "same":
            point.sizes["holder"] = rtl_counts.get(point.argument)
        failures += point.status != "PASS"
        line = f"{point.status} {point.name}: {point.describe()}; {point.seconds:.1f} s"
        print(line + (f"; {point.note}" if point.note else ""))
    edges = settling(points)
    if edges is None:
        failures += 1
        print("FAIL merged pairs read each other in a cycle, so their equality needs a reset state")
    else:
        print(f"the ties and merged pairs hold once {edges} clock edges have passed")
    met = ", ".join(sorted(tied)) if tied else "none (" + ", ".join(TIED_LOW) + " not met)"
    print(f"tied low in the cones: {met}")
    counts = {value: sum(found_value == value for found_value in found.values()) for value in (0, 1)}
    print(f"registers without a flop whose RTL next state is constant, tied on the RTL side: "
          f"{counts[0]} at 0, {counts[1]} at 1")
    for name in sorted(found):
        print(f"  constant {found[name]} {name}")
    if unpaired:
        print(f"UNPAIRED registers in the miters, free inputs of one side only ({len(unpaired)}):")
        for name in sorted(unpaired):
            print(f"  {name}")
    else:
        print("unpaired registers: none")
    passed = sum(point.status == "PASS" for point in points)
    print(f"rtl cone proofs: {passed} of {len(points)} passed, {len(points) - passed} failed, "
          f"{time.time() - started:.0f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/results/asap7/clic/base/1_2_yosys.v"))
    parser.add_argument("--points", default=str(ROOT / "scripts/rtl_cone_points.txt"))
    parser.add_argument("--out", default=str(ROOT / "build/rtl_cone_proofs"))
    parser.add_argument("--flow-home", help="ORFS flow folder (default $FLOW_HOME, else /opt/orfs/flow)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per proof")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--break", dest="break_point", metavar="POINT",
                        help="rewire one gate in the cone of POINT in a copy of the netlist first")
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, OSError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"rtl_cone_proofs: {error}", file=sys.stderr)
        print("rtl cone proofs: FAIL, not run to the end")
        return 2


if __name__ == "__main__":
    sys.exit(main())
