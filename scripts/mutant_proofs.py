#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants 96 and 109, and their bad inputs."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOF_TIMEOUT = 900

# Each mutant is the sign-off's change written back into a copy of its module.
# The copy is made in the build folder and never replaces the RTL.
INTERPOLATOR_STEP = """\
    if (step == STEP_DIFFERENCE) begin
      difference_i <= 19'(second_i) - 19'(first_i);
      difference_q <= 19'(second_q) - 19'(first_q);
    end
"""
DELAY_LINE_USED = """\
      if (next_valid) begin
        used_q <= next_use_slot;
        used_slot_q <= next_slot;
      end
"""

MUTANTS = {
    "109": ("rtl/clic_interpolator.sv", INTERPOLATOR_STEP, """\
    difference_i <= 19'(second_i) - 19'(first_i);
    if (step == STEP_DIFFERENCE) begin
      difference_q <= 19'(second_q) - 19'(first_q);
    end
"""),
    "109-stuck-0": ("rtl/clic_interpolator.sv", INTERPOLATOR_STEP, """\
    if (step == STEP_DIFFERENCE) begin
      difference_q <= 19'(second_q) - 19'(first_q);
    end
"""),
    "96": ("rtl/clic_delay_line.sv", DELAY_LINE_USED, """\
      if (next_valid) begin
        used_q <= next_use_slot;
      end
      used_slot_q <= next_slot;
"""),
    "96-used": ("rtl/clic_delay_line.sv", DELAY_LINE_USED, """\
      if (next_valid) begin
        used_slot_q <= next_slot;
      end
      used_q <= next_use_slot;
"""),
}

INTERPOLATOR = ("tb/mutants/interpolator_miter.sv", ["rtl/clic_interpolator.sv"])
RELEASE = ("tb/mutants/release_miter.sv", ["rtl/clic_sequencer.sv", "rtl/clic_delay_line.sv"])

# The survivors are proved by induction with the miters' helpers. Each bad
# input is a mutant that does change the block, and a bounded search with the
# output comparison alone must find the difference.
PROOFS = [
    ("109", INTERPOLATOR, "prove", 4, "PASS"),
    ("96", RELEASE, "prove", 4, "PASS"),
    ("109-stuck-0", INTERPOLATOR, "bmc", 20, "FAIL"),
    ("96-used", RELEASE, "bmc", 80, "FAIL"),
]


class ProofError(Exception):
    pass


def write_mutant(name, out):
    path, old, new = MUTANTS[name]
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise ProofError(f"mutant {name}: the text to change is not found exactly once in {path}")
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if module is None:
        raise ProofError(f"mutant {name}: no module in {path}")
    text = text.replace(old, new)
    text = re.sub(rf"^module\s+{module.group(1)}\b", f"module {module.group(1)}_mutant", text, count=1, flags=re.M)
    target = out / f"{Path(path).stem}_mutant.sv"
    target.write_text(f"// Mutant {name} of {path}, written by scripts/mutant_proofs.py\n" + text)
    return target


def write_job(name, miter, sources, mutant, mode, depth, out):
    top = re.search(r"^module\s+(\w+)", (ROOT / miter).read_text(), re.M).group(1)
    files = [ROOT / "rtl/clic_pkg.sv"] + [ROOT / source for source in sources] + [mutant, ROOT / miter]
    defines = "" if mode == "prove" else " -D OUTPUTS_ONLY"
    # The proof starts from all registers at zero, as the sign-off's own
    # proofs do. Identical logic of the two copies is merged before the
    # engine sees it, so only the cone of the mutant is left to prove.
    job = out / f"{name}.sby"
    job.write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"timeout {PROOF_TIMEOUT}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang{defines} " + " ".join(path.name for path in files),
        f"prep -flatten -top {top}",
        "memory_map",
        "setundef -zero -init",
        "opt -full",
        "",
        "[files]",
        *[str(path) for path in files],
        "",
    ]))
    return job


def run_proof(name, design, mode, depth, out):
    miter, sources = design
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    mutant = write_mutant(name, folder)
    job = write_job(name, miter, sources, mutant, mode, depth, folder)
    started = time.time()
    result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True,
                            timeout=PROOF_TIMEOUT + 120)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    done = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", result.stdout)
    status = done.group(1) if done else "ERROR"
    failed = re.search(r"failed assertion (\S+) at (\S+)", result.stdout)
    if failed:
        status += f" at {Path(failed.group(2)).name}"
    return status, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/mutants", help="work folder")
    parser.add_argument("names", nargs="*", help="proofs to run (default all)")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chosen = [proof for proof in PROOFS if not args.names or proof[0] in args.names]
    if args.names and len(chosen) != len(args.names):
        print(f"unknown proof among {args.names}", file=sys.stderr)
        return 1

    failures = 0
    for name, design, mode, depth, expected in chosen:
        try:
            status, seconds = run_proof(name, design, mode, depth, out)
        except (ProofError, OSError, subprocess.TimeoutExpired) as error:
            status, seconds = f"ERROR ({error})", 0.0
        met = status.split()[0] == expected
        failures += not met
        print(f"{'ok  ' if met else 'MISS'} mutant {name}: proof {status}, expected {expected}, {seconds:.0f} s")
    print(f"mutant proofs: {len(chosen) - failures} of {len(chosen)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
