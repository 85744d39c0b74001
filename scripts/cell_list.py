#!/usr/bin/env python3
"""Approved ASAP7 cell list: derive it from the installed Liberty, or check a netlist against it."""

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ("fakeram7_2048x39", "fakeram_256x128", "fakeregfile_64x64")
FRACTIONAL = re.compile(r"x\d*p\d*")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+")
MAX_AND_OR_INPUTS = 4
MAX_SLVT_PCT = 25.0


class ParseError(Exception):
    pass


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("FLOW_HOME is not set")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise ParseError(f"no ASAP7 platform under {home}")
    return path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")


def liberty_cells(path):
    """Map each cell of a Liberty file to its kind and its number of data inputs."""
    cells = {}
    depth = 0
    stack = []
    cell = None
    for line in read_text(path).splitlines():
        if "/*" in line:
            line = re.sub(r"/\*.*?\*/", "", line)
        opens = line.count("{")
        closes = line.count("}")
        group = GROUP.match(line) if opens else None
        if group:
            stack.append((depth, group.group(1)))
            if group.group(1) == "cell" and cell is None:
                cell = group.group(2).strip()
                cells[cell] = ["logic", 0]
            elif cell and group.group(1) in ("ff", "latch", "statetable") and cells[cell][0] == "logic":
                cells[cell][0] = "latch" if group.group(1) != "ff" else "flop"
        elif cell and "clock_gating_integrated" in line:
            cells[cell][0] = "icg"
        if "direction" in line and cell and stack and stack[-1][1] == "pin":
            direction = DIRECTION.match(line)
            if direction and direction.group(1) == "input":
                cells[cell][1] += 1
        depth += opens - closes
        while stack and depth <= stack[-1][0]:
            if stack.pop()[1] == "cell":
                cell = None
    if depth != 0:
        raise ParseError(f"{path.name}: unbalanced braces")
    if not cells:
        raise ParseError(f"{path} holds no cell")
    return {name: tuple(value) for name, value in cells.items()}


def standard_libraries(flavours):
    lib_dir = platform_dir() / "lib" / "NLDM"
    files = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise ParseError(f"unknown flavour {flavour}")
        found = sorted(lib_dir.glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_SS_nldm_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if len(found) < 5:
            raise ParseError(f"expected five SS Liberty files for {flavour}, found {len(found)}")
        files += found
    return files


def physical_cells(flavours):
    lef_dir = platform_dir() / "lef"
    names = set()
    for flavour in flavours:
        lef = lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.exists():
            raise ParseError(f"missing {lef}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
            if re.search(r"CLASS\s+CORE\s+(WELLTAP|SPACER)", match.group(2)) or "DECAP" in match.group(1):
                names.add(match.group(1))
    if not names:
        raise ParseError("no physical-only cell found in the LEFs")
    return names


def verdict(name, kind, inputs):
    """Reason why a cell is off the list, or None when it is approved."""
    base = name.split("_ASAP7_")[0]
    if FRACTIONAL.search(base):
        return "fractional drive"
    if kind == "latch":
        return "latch"
    if kind == "flop" and not (base.startswith("DFFHQN") or base.startswith("SDFH")):
        return "flop without a scan twin or not rising-edge DFFHQN/SDFH"
    if AND_OR.match(base) and inputs > MAX_AND_OR_INPUTS:
        return f"AND-OR/OR-AND of {inputs} inputs"
    return None


def classify(flavours):
    approved, banned = {}, {}
    for path in standard_libraries(flavours):
        for name, (kind, inputs) in liberty_cells(path).items():
            reason = verdict(name, kind, inputs)
            if reason:
                banned[name] = reason
            else:
                approved[name] = kind
    return approved, banned


def write_lists(args):
    approved, banned = classify(args.vt)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # DFFHQx4 carries no scan twin; yosys would map every flop to it
    (out / "dont_use.txt").write_text(" ".join(sorted(banned)) + "\n")
    (out / "approved.txt").write_text("\n".join(sorted(approved)) + "\n")
    with open(out / "banned.txt", "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name}\t{banned[name]}\n")
    reasons = collections.Counter(banned.values())
    print(f"cell list: {len(approved)} approved, {len(banned)} banned ({args.vt and ' '.join(args.vt)})")
    for reason, count in sorted(reasons.items()):
        print(f"  {count:4d} {reason}")
    print(f"wrote {out}/dont_use.txt, approved.txt, banned.txt")
    return 0


KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_modules(path):
    """Map each module of a structural netlist to a counter of the cells it instantiates."""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        header, statements = statements[0], statements[1:]
        counts = collections.Counter()
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS or first.startswith("`"):
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                raise ParseError(f"{path}: unparsed statement in {name}: {statement[:80]!r}")
            counts[instance.group(1)] += 1
        modules[name] = counts
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def leaf_counts(modules):
    children = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {tops}")
    totals = collections.Counter()

    def walk(module, factor):
        for cell, count in modules[module].items():
            if cell in modules:
                walk(cell, factor * count)
            else:
                totals[cell] += factor * count

    walk(tops[0], 1)
    return tops[0], totals


def check_netlist(args):
    approved, banned = classify(args.vt)
    physical = physical_cells(args.vt)
    top, totals = leaf_counts(netlist_modules(args.netlist))
    outside = collections.Counter()
    logic = slvt = buffers = ties = macros = 0
    for cell, count in totals.items():
        if cell in MACROS:
            macros += count
        if cell in physical or cell in MACROS:
            continue
        logic += count
        if re.match(r"(BUF|HB)", cell):
            buffers += count
        elif cell.startswith("TIE"):
            ties += count
        if cell not in approved:
            outside[cell] = count
            continue
        if cell.endswith("_ASAP7_75t_SL"):
            slvt += count
    outside_total = sum(outside.values())
    share = 100.0 * slvt / logic if logic else 0.0
    print(f"netlist {args.netlist} (top {top})")
    print(f"  standard-cell instances  {logic}")
    print(f"  without buffers and ties {logic - buffers - ties} ({buffers} buffers, {ties} ties)")
    print(f"  macros                   {macros}")
    print(f"  instances off the list   {outside_total}")
    for cell, count in outside.most_common():
        reason = banned.get(cell, "not in the flow's Liberty")
        print(f"    {count:6d} {cell} ({reason})")
    print(f"  SLVT share               {share:.1f}% ({slvt} of {logic}, limit {args.max_slvt:.0f}%)")
    failed = outside_total > 0 or share > args.max_slvt or logic == 0
    print("CELL LIST FAIL" if failed else "CELL LIST PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"], help="flavours the flow uses")
    sub = parser.add_subparsers(dest="command", required=True)
    lists = sub.add_parser("lists", help="write dont_use.txt, approved.txt and banned.txt")
    lists.add_argument("--out", default="build/flow")
    check = sub.add_parser("check", help="check a netlist against the list")
    check.add_argument("netlist")
    check.add_argument("--max-slvt", type=float, default=MAX_SLVT_PCT)
    args = parser.parse_args()
    try:
        return write_lists(args) if args.command == "lists" else check_netlist(args)
    except (ParseError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        print("CELL LIST FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
