#!/usr/bin/env python3
# ===========================================================================
# report_lines.py  Report lines of a make signoff log
# ===========================================================================

import argparse
import re
import sys

STEP = re.compile(r"^=== (\S+)( failed)?$")
SIGNOFF_LINE = re.compile(
    r"^(signoff \d\S*: |(PASS|FAIL|N/A|SKIP|ERROR)\s+\w+\s|\s*fail |figures: |SIGNOFF )")
OWN_LINE = re.compile(
    r"^(ok |FAIL |SCAN SHIFT |scan: |fourstate: |check_floorplan: |check_spares: |grid: |"
    r"distance: |check_except: |eco_patch: |handoff_compare: )")


def read_steps(path):
    prelude, steps, order = [], {}, []
    current = None
    finished = False
    with open(path, errors="replace") as log:
        for raw in log:
            line = raw.rstrip("\n")
            if line == "=== every sign-off step passed":
                finished = True
                continue
            match = STEP.match(line)
            if match:
                name = match.group(1)
                if match.group(2):
                    steps[name]["failed"] = True
                    continue
                current = {"name": name, "lines": [], "command": None, "failed": False}
                steps[name] = current
                order.append(name)
                continue
            if current is None:
                prelude.append(line)
                continue
            if line.startswith("signoff run ") and current["command"] is None:
                current["command"] = line.rstrip(" \\")
            current["lines"].append(line)
    return prelude, steps, order, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--header", action="append", default=[],
                        help="comment line at the top, repeatable")
    parser.add_argument("--name", action="append", default=[],
                        help="STEP=RUN for each sign-off step")
    parser.add_argument("--layout", action="append", default=[],
                        help="STEP=LAYOUT, given after the command")
    parser.add_argument("--root", help="clone folder, left out of the paths")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = dict(item.split("=", 1) for item in args.name)
    layouts = dict(item.split("=", 1) for item in args.layout)
    prelude, steps, order, finished = read_steps(args.log)
    faults = []
    out = ["# " + text for text in args.header]

    # Build part of the call
    built = [line for line in prelude if OWN_LINE.match(line)]
    if built:
        out += ["", "build:"] + ["  " + line for line in built]

    for name in order:
        step = steps[name]
        if name in names:
            command = step["command"]
            if command is None:
                faults.append(f"{name}: no signoff run line")
                command = "(no command line)"
            layout = f" ({layouts[name]})" if name in layouts else ""
            lines = [line.strip() for line in step["lines"] if SIGNOFF_LINE.match(line)]
            if not any(line.startswith("SIGNOFF ") for line in lines):
                faults.append(f"{name}: no verdict line")
            out += ["", f"{names[name]}: {command}{layout}"] + ["  " + line for line in lines]
            continue
        lines = [line for line in step["lines"] if OWN_LINE.match(line)]
        if name.endswith("equivalence"):
            lines.append("equivalence: " + ("step failed" if step["failed"]
                         else "every round proved, each call of the checker with exit code 0"))
        out += ["", f"{name}:" + (" failed" if step["failed"] else "")] + ["  " + line for line in lines]

    for name in names:
        if name not in steps:
            faults.append(f"{name}: step not in the log")
    out += ["", "=== every sign-off step passed" if finished else "=== the call did not end with every step passed"]

    if args.root:
        out = [line.replace(args.root.rstrip("/") + "/", "") for line in out]
    if faults:
        for fault in faults:
            print(f"report_lines: {fault}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"report_lines: {len(order)} steps, {len(names)} sign-off runs into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
