#!/usr/bin/env python3
# ===========================================================================
# stage.py  Run a flow stage when its inputs' content changes
# ===========================================================================
"""Run a stage's command unless its stamp matches the inputs' content.

    stage.py STAMP --inputs FILE.. [--values TEXT..] [--outputs FILE..] -- COMMAND..

The stamp holds the SHA-256 of every input file's content, of the values
(settings that are not files) and of the stamps named among the inputs, so a
stage also reruns when the stage before it was rebuilt. File dates are not
read. A missing input or output, or a command that fails, removes the stamp.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, values):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        raise SystemExit("stage: no command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])

    stamp = Path(args.stamp)
    wanted = digest(args.inputs, args.values)
    outputs_there = all(Path(name).is_file() for name in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"stage: {stamp.stem} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"stage: running {stamp.stem}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage: {stamp.stem} failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"stage: {stamp.stem} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
