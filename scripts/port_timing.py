#!/usr/bin/env python3
"""Timing models of clic against the block's own timing at a few ports."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import ViewError, liberty_library  # noqa: E402

PS = 1e12


def json_reports(path):
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    position = 0
    checks = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return checks
        report, position = decoder.raw_decode(text, position)
        checks.extend(report["checks"])


def model_pins(path):
    library = liberty_library(path)
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = {}
    for group in cell["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["arguments"][0]] = pin
    return pins


def constraint(pin, kind):
    values = []
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == kind:
            for table in timing["groups"]:
                if table["kind"] in ("rise_constraint", "fall_constraint"):
                    values.append(numbers(table, "values")[0])
    if not values:
        raise ViewError(f"{pin['arguments'][0]} has no {kind} arc")
    return max(values)


def numbers(table, name):
    if name not in table["attributes"]:
        raise ViewError(f"{table['kind']} has no {name}")
    return [float(value) for text in table["attributes"][name] for value in text.split(",")]


def clock_to_output(pin, load):
    """Worst clock-to-output delay at a load, and whether a table was extrapolated."""
    delays = []
    extrapolated = False
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "rising_edge":
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    delay, outside = interpolate(numbers(table, "index_1"), numbers(table, "values"), load)
                    delays.append(delay)
                    extrapolated = extrapolated or outside
    if not delays:
        raise ViewError(f"{pin['arguments'][0]} has no clock-to-output arc")
    return max(delays), extrapolated


def interpolate(points, delays, load):
    """Delay at a load along a one-row table, and whether the load lies outside it.

    Outside the table the delay follows the line through the two nearest points,
    as a timer extrapolates a Liberty table. write_timing_model takes the load
    index from the port's driver, so a port driven by a strong cell has a table
    that starts above a small load.
    """
    if len(points) < 2 or len(points) != len(delays):
        raise ViewError(f"a table of {len(points)} loads and {len(delays)} values")
    if any(high <= low for low, high in zip(points, points[1:])):
        raise ViewError("a table whose loads do not rise")
    low = 0
    while low < len(points) - 2 and load > points[low + 1]:
        low += 1
    share = (load - points[low]) / (points[low + 1] - points[low])
    return delays[low] + share * (delays[low + 1] - delays[low]), not points[0] <= load <= points[-1]


def block_figures(checks, port):
    found = {}
    for check in checks:
        if port not in (check["startpoint"], check["endpoint"]):
            continue
        side = check["path_type"]
        data = (check["source_path"][-1]["arrival"] - check["source_path"][0]["arrival"]) * PS
        clock = check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else 0.0
        margin = check.get("margin", 0.0) * PS
        crpr = check.get("crpr", 0.0) * PS
        found[side] = {
            "slack": check["slack"] * PS,
            "arrival": check["data_arrival_time"] * PS,
            "setup": data - clock + margin - crpr,
            "hold": clock - data + margin - crpr,
        }
    for side in ("max", "min"):
        if side not in found:
            raise ViewError(f"no {side} path through {port}")
    return found


def row_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("reports", nargs="+", help="CORNER=JSON from scripts/mode_sdc.tcl")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF, as in the SDC")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    inputs = [["port", "corner", "setup, model", "setup, block", "hold, model", "hold, block",
               "setup slack", "hold slack"]]
    outputs = [["port", "corner", "clock to output, model", "block, late", "block, early",
                "setup slack", "hold slack"]]
    extrapolated = []
    try:
        for report in args.reports:
            corner, path = report.split("=", 1)
            checks = json_reports(path)
            pins = model_pins(args.views / f"clic_{corner}.lib")
            for port in args.inputs:
                block = block_figures(checks, port)
                inputs.append([f"``{port}``", corner,
                               f"{constraint(pins[port], 'setup_rising'):.1f}", f"{block['max']['setup']:.1f}",
                               f"{constraint(pins[port], 'hold_rising'):.1f}", f"{block['min']['hold']:.1f}",
                               f"{block['max']['slack']:.1f}", f"{block['min']['slack']:.1f}"])
            for port in args.outputs:
                block = block_figures(checks, port)
                delay, outside = clock_to_output(pins[port], args.load)
                if outside:
                    extrapolated.append(f"``{port}`` at {corner}")
                outputs.append([f"``{port}``", corner, f"{delay:.1f}{' *' if outside else ''}",
                                f"{block['max']['arrival']:.1f}", f"{block['min']['arrival']:.1f}",
                                f"{block['max']['slack']:.1f}", f"{block['min']['slack']:.1f}"])
    except (ViewError, KeyError, OSError, ValueError) as error:
        print(f"port timing FAIL: {error}")
        return 1

    print(f"Run {args.run}, figures in ps, outputs at {args.load:g} fF.\n")
    print(row_table(inputs))
    print()
    print(row_table(outputs))
    if extrapolated:
        print(f"\n\\* The model's table for {', '.join(extrapolated)} starts above {args.load:g} fF, "
              "so the figure follows the line through its two lowest loads, as a timer extrapolates it.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
