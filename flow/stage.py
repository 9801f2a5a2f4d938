#!/usr/bin/env python3
# ==============================================================================
# stage.py: rerun a flow stage when its inputs' content changes
# ==============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    stamp = Path(args.stamps) / f"{args.name}.sha256"
    wanted = digest(args.inputs, args.settings)

    if stamp.is_file() and stamp.read_text().strip() == wanted and all(Path(o).is_file() for o in args.outputs):
        print(f"stage {args.name}: inputs unchanged")
        return

    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running", flush=True)
    result = subprocess.run(command, shell=len(command) == 1, executable="/bin/bash")
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed ({result.returncode})")
    missing = [o for o in args.outputs if not Path(o).is_file()]
    if missing:
        sys.exit(f"stage {args.name}: no {' '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
