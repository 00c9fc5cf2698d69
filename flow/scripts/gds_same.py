#!/usr/bin/env python3
# ===========================================================================
# gds_same.py  GDS files equal but for their time stamps
# ===========================================================================
"""Compare GDSII files record by record, leaving out the time stamps.

    gds_same.py A.gds B.gds [A2.gds B2.gds ...]

The stream writer stamps the library and every structure with the time of
writing (BGNLIB and BGNSTR), so two writes of one layout differ in those
bytes alone. Every other record must be equal byte for byte. Exit 0 when
every pair is equal, 1 when one differs, 2 when a file can't be read.
"""

import sys
from pathlib import Path

STAMPED = {0x01, 0x05}


def records(path):
    data = Path(path).read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        kind = data[position + 2]
        yield position, kind, data[position + 2:position + length]
        position += length
        if kind == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def same(first, second):
    left = records(first)
    right = records(second)
    count = 0
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None or b is None:
            if a is not b:
                return f"{first} and {second} end after different numbers of records ({count})"
            return None
        count += 1
        if a[1] != b[1] or (a[1] not in STAMPED and a[2] != b[2]) or len(a[2]) != len(b[2]):
            return f"{first} and {second} differ at record {count} (bytes {a[0]} and {b[0]})"


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        print("usage: gds_same.py A.gds B.gds [A2.gds B2.gds ...]", file=sys.stderr)
        return 2
    status = 0
    for first, second in zip(paths[::2], paths[1::2]):
        try:
            difference = same(first, second)
        except (OSError, ValueError) as error:
            print(f"gds_same: {error}")
            return 2
        if difference:
            print(f"gds_same: DIFFERENT {difference}")
            status = 1
        else:
            print(f"gds_same: SAME {first} {second}")
    return status


if __name__ == "__main__":
    sys.exit(main())
