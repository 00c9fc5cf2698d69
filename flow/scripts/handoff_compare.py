#!/usr/bin/env python3
"""Hand-off reads against the flow's timing of the same layout.

  handoff_compare.py --read DIR --flow DIR --out FILE [--tolerance 1.0]

For every revision, mode, corner and tool that make handoff-timing read
(files REVISION_MODE_CORNER_TOOL.* in --read, from flow/scripts/handoff_read.tcl;
TOOL is flow, the flow's timing engine, or opensta), this checks that the
session ended, that reading the hand-off SDC printed no warning and no error
(an object that a constraint did not match is such a warning), and that the
tool lists no unconstrained end point. The flow's engine also lists an
input port that drives nothing (reg_wdata[31:16], which no register
reads): such a port is checked against the hand-off netlist, must have no
connection there, and is reported apart, since no path ends on it. For the
flow's engine it then checks that the worst setup and hold slack of the
read agree with the flow's timing of the same layout with the design SDC
(--flow/REVISION/MODE_CORNER.timing, from flow/scripts/handoff_resolve.tcl)
within the tolerance in ps. The worst paths from an input and to an output
are listed with their gaps and not judged: the hand-off SDC names one
reference pin for all corners, and the flow's engine credits the clock
path that a port path shares with that pin (reconvergence), so a pin other
than the corner's own choice, though as near the mean, changes that credit.
OpenSTA's slacks are listed and not judged: it counts a budget's reference
pin on the same side as the path (the late arrival for setup, the early for
hold) with no reconvergence credit, where the flow's engine takes the
opposite side with the credit, which no SDC can change. It writes a table
to --out and fails on any miss, or on a file that is missing or that it
can't parse.
"""

import argparse
import glob
import os
import re
import sys

KEYS = ("setup", "hold", "setup-from-inputs", "hold-from-inputs", "setup-to-outputs", "hold-to-outputs")
JUDGED = ("setup", "hold")
TOOLS = ("flow", "opensta")
# Notices of the flow's engine on the bank's timing model, which it prints
# at the first timing update, inside the SDC reading: they name no
# constraint object
NOTICES = ("STA-3792", "STA-3793")


def read_timing(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in KEYS:
                raise ValueError(f"{path} line {number} unparsed: {line!r}")
            slack = None if words[1] == "none" else float(words[1])
            found[words[0]] = (slack, words[2], words[3])
    missing = [key for key in KEYS if key not in found]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return found


def sdc_messages(log):
    with open(log) as handle:
        text = handle.read()
    if "handoff_read: done" not in text:
        raise ValueError(f"{log}: the session did not end")
    begin, end = "handoff_read: read_sdc begins", "handoff_read: read_sdc ends"
    if text.count(begin) != 1 or text.count(end) != 1:
        raise ValueError(f"{log}: no single read_sdc section")
    section = text[text.index(begin):text.index(end)]
    message = re.compile(r"\s*(\[(WARNING|ERROR)\b|Warning\b|Error\b)")
    messages = [line for line in section.splitlines()
                if message.match(line) and not any(notice in line for notice in NOTICES)]
    errors = [line for line in text.splitlines() if re.match(r"\s*(\[ERROR\b|Error\b)", line)]
    return messages, errors


def unconstrained(path):
    """End points that OpenSTA lists; its header line counts them."""
    with open(path) as handle:
        lines = [line.rstrip() for line in handle
                 if line.strip() and not any(notice in line for notice in NOTICES)]
    points = [line for line in lines if not re.match(r"\s*(Warning|Error)?:?\s*(There (is|are)|Unconstrained)", line)]
    headers = [line for line in lines if line not in points]
    return points, headers


NETLISTS = {}
ARGS = None


def netlist(revision):
    """The hand-off netlist's input declarations, and its text after them."""
    if revision not in NETLISTS:
        path = os.path.join(ARGS.handoff, revision, "calvert_l2c_final.v")
        with open(path) as handle:
            text = handle.read()
        inputs = dict((name, (int(high), int(low))) for high, low, name in
                      re.findall(r"^\s*input\s*\[(\d+):(\d+)\]\s*([A-Za-z_]\w*)\s*;", text, re.M))
        body = re.sub(r"^\s*(input|output|inout)\b[^;]*;", "", text.split(");", 1)[1], flags=re.M)
        NETLISTS[revision] = (inputs, body)
    return NETLISTS[revision]


def unloaded_input(revision, point):
    """An input port bit that the netlist connects nowhere."""
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", point)
    if not match:
        return False
    port, bit = match.group(1), int(match.group(2))
    inputs, body = netlist(revision)
    if port not in inputs or not min(inputs[port]) <= bit <= max(inputs[port]):
        return False
    whole = re.search(rf"[(,{{]\s*{port}\s*[),}}]", body)
    used = re.search(rf"\b{port}\[{bit}\]", body)
    return not whole and not used


def main():
    global ARGS
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--read", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--handoff", required=True, help="the hand-off folder of make handoff")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--revisions", nargs="+", default=["base_1p02ghz", "eco_1p06ghz"])
    args = parser.parse_args()
    ARGS = args

    stems = sorted(glob.glob(os.path.join(args.read, "*.timing")))
    expected = {f"{rev}_{mode}_{corner}_{tool}" for rev in args.revisions
                for mode in ("func", "shift") for corner in ("SS", "FF") for tool in TOOLS}
    names = {os.path.basename(stem)[:-len(".timing")] for stem in stems}
    misses = [f"no hand-off read of {name}" for name in sorted(expected - names)]
    misses += [f"{name}: not a read of make handoff-timing" for name in sorted(names - expected)]
    names &= expected
    rows, notes = [], []
    for name in sorted(names, key=lambda n: (n.split("_")[0], n.split("_")[-1] != "flow", n.split("_")[-3],
                                             n.split("_")[-2] != "SS")):
        stem = os.path.join(args.read, name)
        revision, mode, corner, tool = name.rsplit("_", 3)
        if tool not in TOOLS:
            misses.append(f"{name}: unknown tool {tool}")
            continue
        try:
            read = read_timing(stem + ".timing")
            flow = read_timing(os.path.join(args.flow, revision, f"{mode}_{corner}.timing"))
            messages, errors = sdc_messages(stem + ".log")
            points, headers = unconstrained(stem + ".unconstrained")
        except (OSError, ValueError) as fault:
            misses.append(str(fault))
            continue
        for line in messages:
            misses.append(f"{name}: reading the SDC printed: {line.strip()}")
        for line in errors:
            misses.append(f"{name}: {line.strip()}")
        unloaded = [point for point in points if tool == "flow" and unloaded_input(revision, point.strip())]
        points = [point for point in points if point not in unloaded]
        if unloaded:
            notes.append(f"{name}: {len(unloaded)} input ports that drive nothing, listed by the tool as "
                         f"unconstrained: {' '.join(point.strip() for point in unloaded)}")
        if points or (headers and not unloaded):
            misses.append(f"{name}: {len(points)} unconstrained end points ({'; '.join(headers + points[:5])})")
        for key in KEYS:
            (slack, end, start), (flow_slack, flow_end, _) = read[key], flow[key]
            if slack is None or flow_slack is None:
                gap = None
            else:
                gap = slack - flow_slack
            rows.append((revision, tool, mode, corner, key, slack, end, start, flow_slack, flow_end, gap))
            if tool == "flow" and key in JUDGED and (gap is None or abs(gap) > args.tolerance):
                misses.append(f"{name}: {key} {slack} ps against the flow's {flow_slack} ps")

    with open(args.out, "w") as handle:
        handle.write(f"# Hand-off reads (hand-off folder alone) against the flow's timing of the same layout\n"
                     f"# with the design SDC; the flow engine's reads must agree within {args.tolerance} ps,\n"
                     f"# OpenSTA's are listed (see flow/scripts/handoff_compare.py)\n")
        handle.write(f"{'revision':13s} {'tool':7s} {'mode':5s} {'corner':6s} {'check':18s} {'read ps':>9s} {'flow ps':>9s} "
                     f"{'gap':>7s}  end point (read) / start point\n")
        for revision, tool, mode, corner, key, slack, end, start, flow_slack, flow_end, gap in rows:
            text = lambda value: "none" if value is None else f"{value:.3f}"
            gap_text = "-" if gap is None else f"{gap:+.3f}"
            same = "" if end == flow_end else f"  (flow: {flow_end})"
            handle.write(f"{revision:13s} {tool:7s} {mode:5s} {corner:6s} {key:18s} {text(slack):>9s} {text(flow_slack):>9s} "
                         f"{gap_text:>7s}  {end} / {start}{same}\n")
        handle.write(f"unconstrained end points: {'none' if not any('unconstrained' in m for m in misses) else 'see misses'}\n")
        handle.write(f"unmatched objects and SDC messages: {'none' if not any('printed' in m for m in misses) else 'see misses'}\n")
        for note in notes:
            handle.write(f"NOTE {note}\n")
        for miss in misses:
            handle.write(f"MISS {miss}\n")
        handle.write("handoff_compare: " + ("PASS" if not misses else f"FAIL, {len(misses)} misses") + "\n")
    with open(args.out) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
