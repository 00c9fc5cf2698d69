#!/usr/bin/env python3
# ===========================================================================
# check_except.py  Frozen exceptions against the patch's removed cells
# ===========================================================================
"""Check that a configuration's [frozen] except list names exactly the
cells that a functional patch removed.

    check_except.py CONFIG.toml REPORT.txt

REPORT is the report of flow/scripts/eco_patch.py. Exit 0 when the two lists
are equal, 1 when they differ, 2 when a file can't be read.
"""

import re
import sys
import tomllib
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[3].strip(), file=sys.stderr)
        return 2
    try:
        excepted = tomllib.loads(Path(sys.argv[1]).read_text())["frozen"]["except"]
        report = Path(sys.argv[2]).read_text()
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_except: cannot read the inputs: {error}")
        return 2
    match = re.search(r"^cells removed (\d+)\n((?:  \S+ \S+\n)*)", report, re.M)
    if not match:
        print(f"check_except: no list of removed cells in {sys.argv[2]}")
        return 2
    removed = [line.split()[0] for line in match.group(2).splitlines()]
    if len(removed) != int(match.group(1)):
        print(f"check_except: {sys.argv[2]} counts {match.group(1)} removed cells and lists {len(removed)}")
        return 2
    missing = sorted(set(removed) - set(excepted))
    extra = sorted(set(excepted) - set(removed))
    for name in missing:
        print(f"check_except: MISS {name} removed by the patch, not excepted")
    for name in extra:
        print(f"check_except: MISS {name} excepted, not removed by the patch")
    if missing or extra:
        return 1
    print(f"check_except: PASS {len(removed)} removed cells, all excepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
