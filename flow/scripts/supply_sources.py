#!/usr/bin/env python3
# ===========================================================================
# supply_sources.py  Supply feed points where chip M8 straps cross
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

# The chip's M8 straps are taken to run every 24 um for each rail, VSS half a
# pitch after VDD. Each crossing with one of the top's M7 straps of the same
# net is a source point for the sign-off's drop analysis.
M8_PITCH  = 24.0
M8_OFFSET = {"VDD": 12.0, "VSS": 24.0}
LAYER     = "M7"


def stripes(def_text, net):
    found = re.search(rf"^\s*-\s+{net}\b(.*?);\s*$", def_text.split("SPECIALNETS", 1)[1], re.S | re.M)
    if not found:
        raise SystemExit(f"supply_sources: no special net {net}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    segments = []
    pattern = rf"(?:ROUTED|NEW)\s+{LAYER}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
    for x0, y0, x1, y1 in re.findall(pattern, found.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1:
            low, high = sorted((int(y0), int(y1)))
            segments.append((int(x0) / units, low / units, high / units))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off's supply sources from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    if "SPECIALNETS" not in text:
        raise SystemExit("supply_sources: the DEF has no SPECIALNETS")
    lines = [f"# Written by flow/scripts/supply_sources.py from {Path(args.def_file).name}",
             f"# Crossings of the {LAYER} straps with chip M8 straps every {M8_PITCH:g} um a rail",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = set()
        for x, low, high in stripes(text, net):
            y = M8_OFFSET[net]
            while y <= high:
                if y >= low:
                    points.add((round(x, 3), round(y, 3)))
                y += M8_PITCH
        if not points:
            raise SystemExit(f"supply_sources: no vertical {LAYER} straps on {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sorted(points)]
        lines.append("]")
        print(f"supply_sources: {net} {len(points)} points")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
