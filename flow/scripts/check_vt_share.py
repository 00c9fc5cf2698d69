#!/usr/bin/env python3
# ===========================================================================
# check_vt_share.py  SLVT share of a netlist's standard cells
# ===========================================================================

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?[\w\[\]\.\\/$]+\s*\(")


def count_flavours(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    with open(path) as netlist:
        for line in netlist:
            found = CELL.match(line)
            if found:
                counts[FLAVOURS[found.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold a netlist's SLVT share to a limit.")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    try:
        counts = count_flavours(args.netlist)
    except OSError as error:
        print(f"check_vt_share: cannot check: {error}", file=sys.stderr)
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: cannot check: no kit cells in {args.netlist}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / total
    listing = ", ".join(f"{name} {value}" for name, value in counts.items())
    verdict = "ok" if share <= args.max_percent else "MISS"
    print(f"{verdict} slvt_share: {share:.1f}% of {total} cells against {args.max_percent:.0f}% ({listing})")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
