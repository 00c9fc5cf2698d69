#!/usr/bin/env python3
"""Hand-off SDC of one revision and mode, and the guard on hand-off SDCs.

  handoff_sdc.py write --sdc constraints/calvert_l2c_func.sdc --period 980 \
      --revision "base, 1.02 GHz" --resolved DIR/func_SS DIR/func_TT ... --out FILE
  handoff_sdc.py check FILE...

write: the design SDC reads its period from CLK_PERIOD_PS in the
environment, decides the case analysis on scan_en by SCAN_EN_FREE, and
sources the sign-off installation's helper for the port budgets' reference.
The hand-off copy states the period, holds scan_en at 0 in functional mode,
and names the reference pin of each clock outright. The pin is the register
clock pin whose arrival lies nearest the tree's mean at every corner at
once: each resolved corner (flow/scripts/handoff_resolve.tcl) gives every
register's arrival, and the pin with the least largest offset from the
corners' means is taken, ties by name. This is the helper's own rule with
several corners loaded. Every other line of the design SDC is kept.

check: fails where a hand-off SDC sources a file, reads the environment,
names an absolute path, or calls the helper, and where it does not state
its period or set propagated clocks.
"""

import argparse
import re
import statistics
import sys

CLOCKS = ("clk", "reg_clk")


def read_resolved(stems):
    """{clock: {corner: {pin: ps}}} and {clock: {corner: chosen pin}}."""
    arrivals, chosen = {}, {}
    for stem in stems:
        corner = stem.rsplit("_", 1)[-1]
        with open(stem + ".sinks") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"handoff_sdc: {stem}.sinks line {number} unparsed: {line!r}")
                clock, pin, time = words
                arrivals.setdefault(clock, {}).setdefault(corner, {})[pin] = float(time)
        with open(stem + ".ref") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2:
                    sys.exit(f"handoff_sdc: {stem}.ref line {number} unparsed: {line!r}")
                chosen.setdefault(words[0], {})[corner] = words[1]
    for clock in CLOCKS:
        if clock not in arrivals or clock not in chosen:
            sys.exit(f"handoff_sdc: no arrivals or reference for {clock}")
    return arrivals, chosen


def common_pin(corners):
    """The pin nearest the mean at every corner, with its largest offset."""
    means = {corner: statistics.fmean(pins.values()) for corner, pins in corners.items()}
    shared = set.intersection(*(set(pins) for pins in corners.values()))
    if not shared:
        sys.exit("handoff_sdc: no register is a sink at every corner")
    ranked = sorted((max(abs(corners[corner][pin] - means[corner]) for corner in corners), pin)
                    for pin in shared)
    return ranked[0][1], ranked[0][0], means


def tcl_pin(pin):
    if "{" in pin or "}" in pin or " " in pin:
        sys.exit(f"handoff_sdc: pin name {pin!r} can't be braced")
    return "[get_pins {" + pin + "}]"


def write(args):
    arrivals, chosen = read_resolved(args.resolved)
    text = open(args.sdc).read()
    name = args.out.rsplit("/", 1)[-1]
    mode = "func" if "_func" in name else "shift"

    notes = []
    references = {}
    for clock in CLOCKS:
        pin, offset, means = common_pin(arrivals[clock])
        references[clock] = pin
        for corner in sorted(means, key=lambda name: ('SS', 'TT', 'FF').index(name) if name in ('SS', 'TT', 'FF') else 9):
            per_corner = chosen[clock][corner]
            gap = arrivals[clock][corner][pin] - arrivals[clock][corner][per_corner]
            notes.append(f"#   {clock:7s} {corner}: mean arrival {means[corner]:.1f} ps; this pin "
                         f"{arrivals[clock][corner][pin] - means[corner]:+.2f} ps from it, "
                         f"{gap:+.2f} ps from the corner's own choice {per_corner}")

    replacements = [
        # The period, stated outright
        (r"set (clk|core)_period 980\nif \{\[info exists ::env\(CLK_PERIOD_PS\)\]\} \{\n"
         r"    set (clk|core)_period \$::env\(CLK_PERIOD_PS\)\n\}\n",
         lambda m: f"set {m.group(1)}_period {args.period}\n"),
        # scan_en held at 0 in functional mode
        (r"# Scan shift is off in functional use\. The layout flow sets SCAN_EN_FREE so\n"
         r"# that shift paths are also timed there and get hold repair\.\n"
         r"if \{!\[info exists ::env\(SCAN_EN_FREE\)\]\} \{\n"
         r"    set_case_analysis 0 \[get_ports scan_en\]\n\}\n",
         lambda m: "# Scan shift is off in functional use\n"
                   "set_case_analysis 0 [get_ports scan_en]\n"),
        # The references, resolved on the routed layout
        (r"source /opt/signoff/sdc\.tcl\n"
         r"set core_side \[at_mean_arrival clk\]\n"
         r"set reg_side  \[at_mean_arrival reg_clk\]\n",
         lambda m: "# Each budget counts from the clock's arrival at the register clock pin\n"
                   "# nearest the routed tree's mean arrival at every corner (see the header)\n"
                   f"set core_side [list -clock clk     -reference_pin {tcl_pin(references['clk'])}]\n"
                   f"set reg_side  [list -clock reg_clk -reference_pin {tcl_pin(references['reg_clk'])}]\n"),
    ]
    for number, (pattern, replace) in enumerate(replacements):
        if number == 1 and mode != "func":
            continue
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            sys.exit(f"handoff_sdc: {args.sdc}: pattern {number} matched {count} times, not once")

    # Clocks are propagated on the routed layout
    text, count = re.subn(r"(create_clock -name reg_clk [^\n]*\n)",
                          r"\1\n# The layout is routed: clocks arrive through the built tree\n"
                          r"set_propagated_clock [all_clocks]\n", text)
    if count != 1:
        sys.exit(f"handoff_sdc: {args.sdc}: no create_clock of reg_clk")

    lines = text.split("\n")
    if not lines[1].startswith("# ") or not lines[0].startswith("# ===="):
        sys.exit(f"handoff_sdc: {args.sdc} has no banner")
    title = lines[1].replace(args.sdc.rsplit("/", 1)[-1], name, 1)
    header = [
        lines[0], title, lines[2],
        f"# Hand-off copy for the {args.revision} revision. Generated by",
        "# handoff_sdc.py of the Calvert-L2C repository (make handoff) from the",
        "# design SDC of this mode and the routed layout of the revision; do not",
        "# edit.",
        "#",
        "# It stands alone: it sources no file and reads no environment variable.",
        "# Port budgets count from these register clock pins:",
        *notes,
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines[3:]))
    check([args.out])


FORBIDDEN = [
    (re.compile(r"(^|[\s;\[{])source\b"), "sources a file"),
    (re.compile(r"::env|\benv\("), "reads the environment"),
    (re.compile(r"(^|[\s\"{\[])/[A-Za-z_.]"), "names an absolute path"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"(^|[\s;\[{])(exec|open|file|glob|cd|load|package)\s"), "reaches outside the file"),
]


def check(paths):
    if not paths:
        sys.exit("handoff_sdc check: no file given")
    faults = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
            for pattern, what in FORBIDDEN:
                if pattern.search(code):
                    print(f"{path}:{number}: {what}: {line.strip()}")
                    faults += 1
        if not re.search(r"^set (clk|core)_period \d+(\.\d+)?$", text, re.M):
            print(f"{path}: states no period")
            faults += 1
        if "set_propagated_clock [all_clocks]" not in text:
            print(f"{path}: sets no propagated clocks")
            faults += 1
        if "_func" in path.rsplit("/", 1)[-1] and not re.search(r"^set_case_analysis 0 \[get_ports scan_en\]$", text, re.M):
            print(f"{path}: does not hold scan_en at 0")
            faults += 1
    if faults:
        sys.exit(f"handoff_sdc check: {faults} faults in {len(paths)} files")
    print(f"handoff_sdc check: {len(paths)} files stand alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("--sdc", required=True)
    w.add_argument("--period", required=True)
    w.add_argument("--revision", required=True)
    w.add_argument("--resolved", nargs="+", required=True, help="stems of handoff_resolve.tcl outputs, ending _CORNER")
    w.add_argument("--out", required=True)
    c = sub.add_parser("check")
    c.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args.files)


if __name__ == "__main__":
    main()
