#!/usr/bin/env python3
# ===========================================================================
# patch_picture.py  Picture of a functional patch's cells in the strip
# ===========================================================================
"""Draw where a functional ECO's cells stand among the start's cells.

    patch_picture.py --start START.def --final FINAL.def --window X0 Y0 X1 Y1 --out PICTURE.png

Every cell of FINAL.def inside the window (um) is a dot: start cells grey,
the patch's cells (eco_fn_*) red, other new cells (repair buffers) orange,
spares blue, the MSHR age registers green and the sleep controller's
registers violet. Fill, decap and tap cells are left out.
"""

import argparse
import re
import struct
import zlib
from pathlib import Path

SCALE = 4
COLOURS = {
    "start": (200, 200, 200),
    "buffer": (245, 150, 30),
    "patch": (220, 20, 20),
    "spare": (30, 90, 230),
    "age": (20, 160, 60),
    "sleep": (150, 40, 190),
}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAP)")


def components(path):
    cells = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                           int(match.group(4)) / 1000)
    if not cells:
        raise SystemExit(f"patch_picture: no placed components in {path}")
    return cells


def kind(name, start):
    if name.startswith("eco_fn_"):
        return "patch"
    if name.startswith("spare_") or name.startswith("used_"):
        return "spare"
    if name.startswith("u_mshr.age"):
        return "age"
    if name.startswith("u_sleep_ctrl."):
        return "sleep"
    return "start" if name in start else "buffer"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    x0, y0, x1, y1 = args.window
    width, height = int((x1 - x0) * SCALE), int((y1 - y0) * SCALE)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    counts = dict.fromkeys(COLOURS, 0)

    # Start cells first, so that the cells of interest are drawn over them
    order = sorted(final.items(), key=lambda item: kind(item[0], start) != "start")
    for name, (master, x, y) in order:
        if SKIPPED.match(master) or not (x0 <= x < x1 and y0 <= y < y1):
            continue
        group = kind(name, start)
        counts[group] += 1
        column, row = int((x - x0) * SCALE), height - 1 - int((y - y0) * SCALE)
        size = 1 if group == "start" else 2
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = COLOURS[group]
    write_png(args.out, width, height, pixels)
    print("patch_picture: " + ", ".join(f"{group} {count}" for group, count in counts.items()))


if __name__ == "__main__":
    main()
