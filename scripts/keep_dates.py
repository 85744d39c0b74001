#!/usr/bin/env python3
"""Give committed files whose content is unchanged the dates of the last build."""

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def main():
    record = Path(sys.argv[1])
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"keep_dates: no git listing ({error}), every stage follows file dates", file=sys.stderr)
        return 0
    known = json.loads(record.read_text()) if record.exists() else {}
    restored = 0
    for name in listing.stdout.decode().split("\0"):
        path = Path(name)
        if not name or not path.is_file() or path.is_symlink():
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        entry = known.get(name)
        if entry and entry[0] == digest:
            if os.stat(path).st_mtime != entry[1]:
                os.utime(path, (entry[1], entry[1]))
                restored += 1
        else:
            known[name] = [digest, os.stat(path).st_mtime]
    record.parent.mkdir(parents=True, exist_ok=True)
    # Written aside and moved into place, so that a make started beside this one
    # never reads half a record
    partial = record.with_name(f"{record.name}.{os.getpid()}")
    partial.write_text(json.dumps(known, indent=0, sort_keys=True))
    os.replace(partial, record)
    print(f"keep_dates: {restored} unchanged files dated back to their last build", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
