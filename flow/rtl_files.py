#!/usr/bin/env python3
"""Print the RTL file list for the flow: design.json's, else rtl/*.sv with the package first."""

import json
import sys
from pathlib import Path

root = Path.cwd()
design = root / "design.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    files.sort(key=lambda name: not name.endswith("clic_pkg.sv"))
missing = [name for name in files if not (root / name).exists()]
if missing or not files:
    sys.exit(f"rtl_files: missing {missing or 'every file'}")
print(" ".join(str(root / name) for name in files))
