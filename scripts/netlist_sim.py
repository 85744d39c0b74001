#!/usr/bin/env python3
"""Gate-level scan shift and four-state reset simulations of the clic netlist."""

import argparse
import bisect
import gzip
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MACRO_MODELS = {
    "fakeram7_2048x39": "kit",
    "fakeram_256x128": "kit",
    "fakeregfile_64x64": "sim/fakeregfile_64x64.v",
}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CHAINS = 8
RING_CHAIN = 7
SHIFT_BITS = 128
COMPILE_TIMEOUT = 900
SCAN_TIMEOUT = 900
XCHECK_TIMEOUT = 1200

# Zero-delay flops race the clock tree: a flop behind a clock gate or a clock
# buffer takes its edge a few delta cycles late and can capture its neighbour's
# new output. We give every flop model 10 ps from clock to output.
CLOCK_TO_OUTPUT = "#0.01"


class CheckError(Exception):
    pass


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    platform = Path(home) / "platforms" / "asap7"
    if not platform.is_dir():
        raise CheckError(f"no ASAP7 platform under {home}")
    return platform


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Structural netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.line_starts = [0] + [m.end() for m in re.finditer("\n", self.text)]
        self.parse()

    def line(self, offset):
        return bisect.bisect_right(self.line_starts, offset)

    def fail(self, token, message):
        raise CheckError(f"{self.path}:{self.line(token[2])}: {message} near {token[1]!r}")

    def tokens(self):
        result = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise CheckError(f"{self.path}:{self.line(match.start())}: unexpected character {match.group()!r}")
            result.append((kind, match.group(), match.start()))
        result.append(("end", "", len(self.text)))
        return result

    def parse(self):
        self.stream = self.tokens()
        self.position = 0
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                self.fail(token, "expected a module")
            if self.module is not None:
                self.fail(token, "more than one module; the netlist must be flat")
            self.module = self.identifier()
            self.expect("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            self.body()
        if self.module is None:
            raise CheckError(f"{self.path}: no module")

    def peek(self):
        return self.stream[self.position]

    def take(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            self.fail(token, f"expected {text!r}")
        return token

    def identifier(self):
        token = self.take()
        if token[0] == "name":
            return token[1]
        if token[0] == "escaped":
            body = token[1][1:]
            return body if SIMPLE_NAME.match(body) else "\\" + body
        self.fail(token, "expected a name")

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.fail(token, "expected a plain number")
        return int(token[1])

    def declared_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def body(self):
        while True:
            token = self.peek()
            if token[0] == "end":
                self.fail(token, "missing endmodule")
            word = token[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.declared_range()
                names = [self.identifier()]
                while self.peek()[1] == ",":
                    self.take()
                    names.append(self.identifier())
                self.expect(";")
                for name in names:
                    if bits:
                        self.vectors[name] = bits
                    if word != "wire":
                        self.ports[name] = word
            elif word == "assign":
                self.take()
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                if len(left) != len(right):
                    self.fail(token, "assign of unequal widths")
                self.assigns += list(zip(left, right))
            elif token[0] in ("name", "escaped"):
                self.instance()
            else:
                self.fail(token, "unparsed statement")

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def reference(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = self.reference()
            while self.peek()[1] == ",":
                self.take()
                bits += self.reference()
            self.expect("}")
            return bits
        if token[0] == "number":
            self.take()
            match = re.match(r"(\d+)'[bB]([01]+)$", token[1])
            if not match or int(match.group(1)) != len(match.group(2)):
                self.fail(token, "unsupported constant")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            index = self.number()
            if self.peek()[1] == ":":
                self.fail(self.peek(), "part selects are not supported")
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.bits_of(name)

    def instance(self):
        start = self.peek()
        cell = self.identifier()
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = self.reference() if self.peek()[1] != ")" else []
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        end = self.expect(";")
        if name in self.instances:
            self.fail(start, f"instance {name} declared twice")
        self.instances[name] = (cell, pins, start[2], end[2] + 1)


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name


# Liberty functions

class LibertyFunction:
    """A Liberty boolean expression: ! and ' invert, ^ xor, * & and juxtaposition and, + | or."""

    SYMBOL = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()])\s*")

    def __init__(self, text):
        self.text = text
        self.symbols = []
        position = 0
        while position < len(text):
            match = self.SYMBOL.match(text, position)
            if not match:
                raise CheckError(f"unparsed Liberty function {text!r}")
            self.symbols.append(match.group(1))
            position = match.end()

    def evaluate(self, values):
        self.values = values
        self.index = 0
        result = self.either()
        if self.index != len(self.symbols):
            raise CheckError(f"unparsed Liberty function {self.text!r}")
        return result

    def next(self):
        return self.symbols[self.index] if self.index < len(self.symbols) else None

    def either(self):
        result = self.both()
        while self.next() in ("+", "|"):
            self.index += 1
            result |= self.both()
        return result

    def both(self):
        result = self.xor()
        while self.next() not in (None, "+", "|", ")"):
            if self.next() in ("*", "&"):
                self.index += 1
            result &= self.xor()
        return result

    def xor(self):
        result = self.factor()
        while self.next() == "^":
            self.index += 1
            result ^= self.factor()
        return result

    def factor(self):
        symbol = self.next()
        if symbol is None:
            raise CheckError(f"unparsed Liberty function {self.text!r}")
        self.index += 1
        if symbol == "!":
            result = 1 - self.factor()
        elif symbol == "(":
            result = self.either()
            if self.next() != ")":
                raise CheckError(f"unbalanced Liberty function {self.text!r}")
            self.index += 1
        elif symbol in ("0", "1"):
            result = int(symbol)
        elif symbol in self.values:
            result = self.values[symbol]
        else:
            raise CheckError(f"Liberty function {self.text!r} names no pin {symbol}")
        while self.next() == "'":
            self.index += 1
            result = 1 - result
        return result


def liberty_cells(flavours):
    """Pins, directions and functions of the typical-corner Liberty cells."""
    lib_dir = flow_home() / "lib" / "NLDM"
    cells = {}
    for flavour in flavours:
        files = [p for p in sorted(lib_dir.glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_nldm_*.lib*")) if "FAKE" not in p.name]
        if len(files) < 5:
            raise CheckError(f"expected five TT Liberty files for {FLAVOURS[flavour]}, found {len(files)}")
        for path in files:
            cell = pin = None
            for line in read_text(path).splitlines():
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "kind": "logic"})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*(direction|function|next_state|state_function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match:
                    key, value = match.groups()
                    if key == "next_state":
                        cell["next_state"] = value
                    elif pin is not None:
                        pin[key] = value
                    continue
                match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\s*,", line)
                if match:
                    cell["kind"] = "flop"
                    cell["state"] = match.group(1)
                if "clock_gating_integrated_cell" in line:
                    cell["kind"] = "icg"
                    cell["gating"] = line.split(":")[1].strip(" ;\"")
    return cells


# Cell models

def kit_blocks(text, keyword):
    blocks = {}
    for match in re.finditer(rf"^\s*{keyword}\s+(\w+)\b.*?^\s*end{keyword}\b", text, re.M | re.S):
        blocks.setdefault(match.group(1), match.group(0))
    return blocks


def build_models(netlist, out):
    """Write the kit's models of every cell the netlist uses, renamed to its flavour."""
    platform = flow_home()
    stdcell = platform / "verilog" / "stdcell"
    modules, primitives = {}, {}
    for path in sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]:
        if not path.exists():
            raise CheckError(f"missing kit model {path}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, block in kit_blocks(text, "module").items():
            modules.setdefault(name, block)
        for name, block in kit_blocks(text, "primitive").items():
            primitives.setdefault(name, block)
    used = sorted({cell for cell, *_ in netlist.instances.values()})
    parts = ["`timescale 1ns/1ps\n"] + list(primitives.values())
    for cell in used:
        if cell in MACRO_MODELS:
            # Icarus rejects the edge-sensitive path in the kit SRAM models' specify
            # blocks, so we leave the blocks out. They hold only timing.
            path = macro_model(cell)
            block = kit_blocks(path.read_text(), "module").get(cell)
            if block is None:
                raise CheckError(f"{path} holds no module {cell}")
            parts.append(re.sub(r"\bspecify\b.*?\bendspecify\b", "", block, flags=re.S))
            continue
        match = CELL_NAME.match(cell)
        if not match:
            raise CheckError(f"no model for cell {cell}")
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in modules:
            raise CheckError(f"the kit has no model {base} for {cell}")
        block = re.sub(rf"\b{base}\b", cell, modules[base])
        if match.group(1).startswith(("SDF", "DFF")):
            block, count = re.subn(r"\bbuf\s*\(\s*QN\s*,", f"buf {CLOCK_TO_OUTPUT} (QN,", block)
            if count != 1:
                raise CheckError(f"the model of {base} has no single QN buffer to delay")
        parts.append(block)
    path = out / "cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    return path, used


def macro_model(cell):
    source = MACRO_MODELS[cell]
    path = flow_home() / "verilog" / f"{cell}.v" if source == "kit" else ROOT / source
    if not path.exists():
        raise CheckError(f"missing macro model {path}")
    return path


def model_ports(models_path):
    ports = {}
    text = models_path.read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        outputs = set()
        for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(3)):
            outputs |= {name.strip() for name in declaration.group(1).split(",") if name.strip()}
        names = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        ports[match.group(1)] = (names, outputs)
    return ports


def check_models(used, models_path, out, timeout):
    """Simulate every standard cell of the netlist against its Liberty function."""
    flavours = sorted({CELL_NAME.match(cell).group(2) for cell in used if CELL_NAME.match(cell)})
    liberty = liberty_cells(flavours)
    ports = model_ports(models_path)
    lines = ["`timescale 1ns/1ps", "module cell_check;"]
    expected = []
    for number, cell in enumerate(c for c in used if CELL_NAME.match(c)):
        names, outputs = ports[cell]
        if not names:
            continue
        if cell not in liberty:
            raise CheckError(f"{cell} is not in the Liberty files")
        pins = liberty[cell]["pins"]
        inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
        driven = sorted(p for p, a in pins.items() if a.get("direction") == "output")
        if set(names) != set(inputs) | set(driven) or outputs != set(driven):
            raise CheckError(f"{cell}: model ports {names} differ from the Liberty pins")
        kind = liberty[cell]["kind"]
        prefix = f"c{number}"
        for pin in inputs:
            lines.append(f"  reg {prefix}_{pin} = 1'b0;")
        for pin in driven:
            lines.append(f"  wire {prefix}_{pin};")
        connections = ", ".join(f".{pin}({prefix}_{pin})" for pin in names)
        lines.append(f"  {cell} {prefix} ({connections});")
        expected.append((cell, kind, prefix, inputs, driven, liberty[cell]))
    lines.append("  integer errors = 0;")
    lines.append("  initial begin")
    for cell, kind, prefix, inputs, driven, data in expected:
        if kind == "logic":
            for value in range(1 << len(inputs)):
                values = {pin: (value >> i) & 1 for i, pin in enumerate(inputs)}
                for pin in inputs:
                    lines.append(f"    {prefix}_{pin} = 1'b{values[pin]};")
                lines.append("    #1;")
                for pin in driven:
                    bit = LibertyFunction(data["pins"][pin]["function"]).evaluate(values)
                    lines.append(f"    if ({prefix}_{pin} !== 1'b{bit}) begin errors = errors + 1; "
                                 f"$display(\"model {cell} {pin}=%b, Liberty {bit} at {values}\", {prefix}_{pin}); end")
        elif kind == "flop":
            data_pins = [pin for pin in inputs if pin != "CLK"]
            for value in range(1 << len(data_pins)):
                values = {pin: (value >> i) & 1 for i, pin in enumerate(data_pins)}
                for pin in data_pins:
                    lines.append(f"    {prefix}_{pin} = 1'b{values[pin]};")
                lines.append(f"    #1 {prefix}_CLK = 1'b1; #1 {prefix}_CLK = 1'b0; #1;")
                state = LibertyFunction(data["next_state"]).evaluate(values)
                for pin in driven:
                    bit = LibertyFunction(data["pins"][pin]["function"]).evaluate({data["state"]: state})
                    lines.append(f"    if ({prefix}_{pin} !== 1'b{bit}) begin errors = errors + 1; "
                                 f"$display(\"model {cell} {pin}=%b after a clock, Liberty {bit} at {values}\", {prefix}_{pin}); end")
        elif kind == "icg" and data.get("gating") == "latch_posedge_precontrol":
            # Enables set while CLK is low pass one pulse; a change while CLK is high must not reach GCLK
            for enable in (0, 1):
                for test in (0, 1):
                    gated = enable | test
                    lines.append(f"    {prefix}_CLK = 1'b0; {prefix}_ENA = 1'b{enable}; {prefix}_SE = 1'b{test}; #1;")
                    lines.append(f"    {prefix}_CLK = 1'b1; #1;")
                    lines.append(f"    if ({prefix}_GCLK !== 1'b{gated}) begin errors = errors + 1; "
                                 f"$display(\"model {cell} GCLK=%b with CLK high, ENA {enable} SE {test}\", {prefix}_GCLK); end")
                    lines.append(f"    {prefix}_ENA = 1'b{1 - enable}; {prefix}_SE = 1'b{1 - test}; #1;")
                    lines.append(f"    if ({prefix}_GCLK !== 1'b{gated}) begin errors = errors + 1; "
                                 f"$display(\"model {cell} GCLK=%b after an enable change with CLK high\", {prefix}_GCLK); end")
                    lines.append(f"    {prefix}_CLK = 1'b0; #1;")
                    lines.append(f"    if ({prefix}_GCLK !== 1'b0) begin errors = errors + 1; "
                                 f"$display(\"model {cell} GCLK=%b with CLK low\", {prefix}_GCLK); end")
        else:
            raise CheckError(f"{cell}: no model check for a {kind} cell")
    lines.append(f"    $display(\"cell check: {len(expected)} cells, %0d errors\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = out / "cell_check.v"
    bench.write_text("\n".join(lines) + "\n")
    binary = out / "cell_check.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "cell_check", str(bench), str(models_path)],
        out / "cell_check_compile.log", timeout)
    output = run(["vvp", "-n", str(binary)], out / "cell_check.log", timeout)
    match = re.search(r"^cell check: (\d+) cells, (\d+) errors$", output, re.M)
    if not match:
        raise CheckError(f"the cell model check printed no result, see {out / 'cell_check.log'}")
    for line in output.splitlines():
        if line.startswith("model "):
            print(line)
    print(f"cell models: {match.group(1)} cells checked against the Liberty, {match.group(2)} errors")
    return int(match.group(2)) == 0


def run(command, log, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        Path(log).write_text(expired.stdout or "" if isinstance(expired.stdout, str) else "")
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    print(f"{command[0]}: {time.monotonic() - started:.0f} s")
    return result.stdout


def compile_bench(netlist, top, bench, out):
    models, used = build_models(netlist, out)
    binary = out / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, str(ROOT / bench), str(netlist.path), str(models)]
    run(command, out / "compile.log", COMPILE_TIMEOUT)
    return binary, models, used


# Scan chains

class Graph:
    def __init__(self, netlist, models_path):
        ports = model_ports(models_path)
        self.loads = {}
        self.driver = {}
        self.conflicts = []
        for name, (cell, pins, *_) in netlist.instances.items():
            if cell not in ports:
                raise CheckError(f"no port list for cell {cell}")
            names, outputs = ports[cell]
            for pin, nets in pins.items():
                if pin not in names:
                    raise CheckError(f"{name}: {cell} has no pin {pin}")
                for net in nets:
                    if pin in outputs:
                        self.drive(net, (name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for port, direction in netlist.ports.items():
            for net in netlist.bits_of(port):
                if direction == "input":
                    self.drive(net, ("port", net))
        self.instances = netlist.instances
        self.scan_outputs = set(netlist.bits_of("scan_out")) if netlist.ports.get("scan_out") == "output" else set()

    def drive(self, net, driver):
        if net in self.driver:
            self.conflicts.append((net, self.driver[net], driver))
        else:
            self.driver[net] = driver

    def cell(self, name):
        return CELL_NAME.match(self.instances[name][0]).group(1) if CELL_NAME.match(self.instances[name][0]) else ""

    def scan_successors(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                base = self.cell(name)
                pins = self.instances[name][1]
                if base.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFERS.match(base) and pin == "A":
                    pending.append((pins["Y"][0], inversions))
                elif INVERTERS.match(base) and pin == "A":
                    pending.append((pins["Y"][0], inversions + 1))
        return found

    def clock_source(self, net):
        """The port behind a clock pin, through buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(256):
            kind, where = self.driver.get(net, (None, None))
            if kind == "port":
                return where, inversions
            if kind == "assign":
                net = where
                continue
            if kind is None:
                return None, inversions
            base = self.cell(kind)
            pins = self.instances[kind][1]
            if base.startswith("ICG"):
                net = pins["CLK"][0]
            elif BUFFERS.match(base):
                net = pins["A"][0]
            elif INVERTERS.match(base):
                net = pins["A"][0]
                inversions += 1
            else:
                return None, inversions
        return None, inversions


def trace_chains(netlist, models_path):
    """Follow each chain from scan_in[k] through every flop's SI and QN to scan_out[k]."""
    graph = Graph(netlist, models_path)
    chains = []
    on_chain = set()
    problems = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        if graph.driver.get(net) != ("port", net):
            raise CheckError(f"the netlist has no input port {net}")
        flops, inversions, domains = [], 0, set()
        while True:
            found = graph.scan_successors(net)
            if len(found) != 1:
                where = flops[-1] if flops else net
                ends = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                problems.append(f"chain {index} breaks after {len(flops)} flops at {where}: it reaches {ends}")
                break
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                problems.append(f"chain {index} reaches {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            source, clock_inversions = graph.clock_source(graph.instances[name][1]["CLK"][0])
            domains.add((source, clock_inversions % 2))
            pins = graph.instances[name][1]
            if "QN" in pins and pins["QN"]:
                net = pins["QN"][0]
                inversions += 1
            else:
                problems.append(f"chain {index} stops at {name}, whose QN is unconnected")
                break
        expected = ("ring_clk" if index == RING_CHAIN else "clk", 0)
        if domains and domains != {expected}:
            shown = ", ".join(f"{s}{' inverted' if i else ''}" for s, i in sorted(domains, key=str))
            problems.append(f"chain {index} is clocked from {shown}, not {expected[0]}")
        chains.append({"index": index, "length": len(flops), "invert": inversions % 2,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
    scan_flops = {name for name, (cell, *_) in netlist.instances.items() if cell.startswith("SDF")}
    off = sorted(scan_flops - on_chain)
    conflicts = [f"net {net} is driven by {describe(first)} and by {describe(second)}"
                 for net, first, second in graph.conflicts]
    return chains, off, problems, conflicts


def describe(driver):
    kind, where = driver
    return f"assign from {where}" if kind == "assign" else f"port {where}" if kind == "port" else f"{kind}.{where}"


# Corrupted copies

def corrupt_pin(netlist, instance, pin, net, out):
    cell, pins, start, end = netlist.instances[instance]
    statement = netlist.text[start:end]
    connection = f".{pin}({verilog_name(net)})"
    edited, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: connection, statement)
    if count != 1:
        raise CheckError(f"cannot move pin {pin} of {instance}")
    out.mkdir(parents=True, exist_ok=True)
    path = out / "netlist.v"
    path.write_text(netlist.text[:start] + edited + netlist.text[end:])
    print(f"corrupted copy {path}: {instance}.{pin} moved from {pins[pin][0]} to {net}")
    return path


# Scan shift simulation

def scan_shift(netlist_path, out, bits, seed, timeout, label="scan"):
    """Trace and shift every chain; return (passed, chains, per-chain results, problems)."""
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    print(f"{label}: {netlist_path}, {len(netlist.instances)} instances")
    models, used = build_models(netlist, out)
    chains, off, broken, problems = trace_chains(netlist, models)
    for chain in chains:
        polarity = "inverted" if chain["invert"] else "direct"
        print(f"trace: chain {chain['index']} {chain['length']} flops, {polarity}, last {chain['last']}")
    print(f"trace: {sum(c['length'] for c in chains)} flops on chains, {len(off)} scan flops off the chains")
    for name in off[:10]:
        print(f"trace: off the chains {name}")
    for problem in broken + problems:
        print(f"trace: {problem}")
    if broken:
        return False, chains, {}, broken + problems
    binary, *_ = compile_bench(netlist, "scan_shift_tb", "tb/scan_shift_tb.sv", out)
    plusargs = [f"+bits={bits}", f"+seed={seed}"]
    for chain in chains:
        plusargs += [f"+length{chain['index']}={chain['length']}", f"+invert{chain['index']}={chain['invert']}"]
    output = run(["vvp", "-n", str(binary)] + plusargs, out / "simulation.log", timeout)
    results, failures = {}, []
    for line in output.splitlines():
        match = SCAN_LINE.match(line)
        if match:
            results[int(match.group(1))] = {"length": int(match.group(2)), "polarity": match.group(3),
                                            "bits": int(match.group(4)), "mismatches": int(match.group(5)),
                                            "unknown": int(match.group(6)), "signature": match.group(7)}
        elif line.startswith("scan: mismatch"):
            print(line)
        elif line.startswith("scan: done") or FINISH_LINE.match(line) or MEMORY_WARNING.match(line) or not line.strip():
            continue
        else:
            failures.append(f"unparsed simulation line: {line}")
    if "scan: done" not in output:
        failures.append("the simulation did not finish")
    print(f"{'chain':>5} {'length':>7} {'polarity':>9} {'bits':>6} {'mismatches':>11} {'unknown':>8}")
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            failures.append(f"chain {chain['index']} has no simulation result")
            continue
        print(f"{chain['index']:>5} {result['length']:>7} {result['polarity']:>9} {result['bits']:>6} "
              f"{result['mismatches']:>11} {result['unknown']:>8}")
        if result["length"] != chain["length"] or result["bits"] != bits or result["mismatches"]:
            failures.append(f"chain {chain['index']}: {result['bits']} of {bits} bits checked, "
                            f"{result['mismatches']} mismatches, {result['unknown']} of them unknown")
    for failure in failures:
        print(f"scan: {failure}")
    return not problems and not failures, chains, results, problems + failures


def scan_command(args):
    passed, *_ = scan_shift(Path(args.netlist), Path(args.out), args.bits, args.seed, args.timeout)
    return passed


def scan_bad_command(args):
    """Bad inputs that must fail: a moved SI pin, a moved SE pin and an unparsed line."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    models, _ = build_models(netlist, out)
    graph = Graph(netlist, models)
    rng = random.Random(args.seed)
    caught = []

    # Moved SI: a flop in the middle of chain 3 takes its own D net as scan input
    members = chain_members(graph, 3)
    victim = members[len(members) // 2]
    moved_si = corrupt_pin(netlist, victim, "SI", netlist.instances[victim][1]["D"][0], out / "moved_si")
    passed, _, _, problems = scan_shift(moved_si, out / "moved_si", args.bits, args.seed, args.timeout, "scan-bad")
    caught.append(not passed and any(p.startswith("chain 3 breaks") for p in problems))
    print(f"scan-sim-bad: moved SI pin {'failed as it should' if caught[-1] else 'was not caught'}")

    # Moved SE: a flop of chain 5 sees xch_tvalid, which the bench holds low, as its scan enable.
    # The source netlist runs too, so that only chain 5 may differ from it.
    _, _, source, _ = scan_shift(Path(args.netlist), out / "source", args.bits, args.seed, args.timeout, "scan-bad")
    members = chain_members(graph, 5)
    victim = members[rng.randrange(len(members) // 4, len(members) // 2)]
    moved_se = corrupt_pin(netlist, victim, "SE", "xch_tvalid", out / "moved_se")
    passed, _, results, _ = scan_shift(moved_se, out / "moved_se", args.bits, args.seed, args.timeout, "scan-bad")
    complete = len(source) == CHAINS and len(results) == CHAINS
    changed = [k for k in range(CHAINS) if complete and results[k]["signature"] != source[k]["signature"]]
    caught.append(not passed and complete and changed == [5] and results[5]["mismatches"] > 0)
    print(f"scan-sim-bad: moved SE pin changed chains {changed or 'none'}, "
          f"{'failed in chain 5 alone as it should' if caught[-1] else 'was not caught in chain 5 alone'}")

    # Unparsed line
    try:
        Netlist(ROOT / "tests" / "cases" / "netlist" / "unparsed_line.v")
        caught.append(False)
    except CheckError as error:
        print(f"scan-bad: {error}")
        caught.append("unexpected character" in str(error))
    print(f"scan-sim-bad: unparsed netlist line {'failed as it should' if caught[-1] else 'was not caught'}")
    return all(caught)


def chain_members(graph, index):
    net, flops = f"scan_in[{index}]", []
    while True:
        found = graph.scan_successors(net)
        if len(found) != 1 or found[0][0] != "flop":
            return flops
        flops.append(found[0][1])
        net = graph.instances[found[0][1]][1]["QN"][0]


# Four-state reset simulation

SCAN_LINE = re.compile(r"^scan: chain (\d+) length (\d+) +(direct|inverted) bits (\d+) mismatches (\d+) "
                       r"unknown (\d+) signature ([0-9a-f]{8})$")
XCHECK_LINE = re.compile(r"^xcheck: (\S+) unknown at (\d+) ps \((clk|ring_clk) edge (\d+)\), (\d+) edges$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")
MEMORY_WARNING = re.compile(r"^warning: ce_in=1, we_in is \S+, addr_in = \S+ in (\w+)$")
TRAFFIC_BEATS = 8


def xcheck(netlist_path, out, cycles, core_reset, traffic, timeout, label="xcheck"):
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    print(f"{label}: {netlist_path}, {len(netlist.instances)} instances")
    binary, models, used = compile_bench(netlist, "xcheck_tb", "tb/xcheck_tb.sv", out)
    models_ok = check_models(used, models, out, COMPILE_TIMEOUT)
    plusargs = [f"+cycles={cycles}"]
    if not core_reset:
        plusargs.append("+no_core_reset")
    if traffic:
        plusargs.append("+traffic")
    started = time.monotonic()
    output = run(["vvp", "-n", str(binary)] + plusargs, out / "simulation.log", timeout)
    elapsed = time.monotonic() - started
    unknown, problems, memory_warnings = {}, [], {}
    checked = beats = None
    for line in output.splitlines():
        match = XCHECK_LINE.match(line)
        if match:
            unknown[match.group(1)] = line
            continue
        match = re.match(r"^xcheck: done, (\d+) clk edges checked, (\d+) ring_clk edges checked, (\d+) beats sent$", line)
        if match:
            checked = [int(g) for g in match.groups()]
            continue
        match = re.match(r"^xcheck: traffic (\d+) beats sent, (\d+) and (\d+) left on cx0 and cx1$", line)
        if match:
            beats = [int(g) for g in match.groups()]
            print(line)
            continue
        match = MEMORY_WARNING.match(line)
        if match:
            memory_warnings[match.group(1)] = memory_warnings.get(match.group(1), 0) + 1
            continue
        if line.startswith(("xcheck: reset ", "xcheck: note ")):
            print(line)
        elif not FINISH_LINE.match(line) and line.strip():
            problems.append(f"unparsed simulation line: {line}")
    if checked is None:
        problems.append("the simulation did not finish")
    else:
        print(f"xcheck: {checked[0]} clk edges and {checked[1]} ring_clk edges checked, "
              f"{checked[2]} beats sent, {elapsed:.0f} s of simulation")
    if traffic and beats != [TRAFFIC_BEATS] * 3:
        problems.append(f"the burst of {TRAFFIC_BEATS} beats did not pass on both lanes")
    for macro, count in sorted(memory_warnings.items()):
        print(f"xcheck: note {macro} accessed {count} times with an unknown address or write enable")
    for line in unknown.values():
        print(line)
    for problem in problems:
        print(f"xcheck: {problem}")
    if not models_ok:
        problems.append("cell models disagree with the Liberty")
    return not unknown and not problems, unknown, problems


def xcheck_command(args):
    passed, *_ = xcheck(Path(args.netlist), Path(args.out), args.cycles, True, args.traffic, args.timeout)
    return passed


def xcheck_bad_command(args):
    passed, unknown, problems = xcheck(Path(args.netlist), Path(args.out), args.cycles, False, False,
                                       args.timeout, "xcheck-bad")
    caught = not passed and not problems and any(name.startswith(("rx0_tready", "cx0_tvalid")) for name in unknown)
    print(f"xcheck-sim-bad: a run without core reset {'failed as it should' if caught else 'was not caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("scan", scan_command), ("scan-bad", scan_bad_command),
                           ("xcheck", xcheck_command), ("xcheck-bad", xcheck_bad_command)):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--out", required=True)
        command.set_defaults(function=function)
        if name.startswith("scan"):
            command.add_argument("--bits", type=int, default=SHIFT_BITS)
            command.add_argument("--seed", type=int, default=1)
            command.add_argument("--timeout", type=int, default=SCAN_TIMEOUT)
        else:
            command.add_argument("--cycles", type=int, default=400)
            command.add_argument("--timeout", type=int, default=XCHECK_TIMEOUT)
            if name == "xcheck":
                command.add_argument("--traffic", action="store_true")
    args = parser.parse_args()
    verdict = "SCAN SHIFT" if args.command.startswith("scan") else "XCHECK"
    try:
        passed = args.function(args)
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    if args.command.endswith("-bad"):
        print(f"{args.command}: {'PASS' if passed else 'FAIL'}")
    else:
        print(f"{verdict} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
