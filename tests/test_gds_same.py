# ===========================================================================
# test_gds_same.py  Tests of the time-stamp-blind GDS comparison
# ===========================================================================

import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "scripts" / "gds_same.py"


def record(kind, data=b"", data_type=0):
    return struct.pack(">HBB", len(data) + 4, kind, data_type) + data


def library(stamp, boundary=(0, 0, 100, 100), end=True):
    dates = struct.pack(">12h", *([stamp] * 12))
    points = struct.pack(">10i", boundary[0], boundary[1], boundary[2], boundary[1],
                         boundary[2], boundary[3], boundary[0], boundary[3], boundary[0], boundary[1])
    body = (record(0x00, struct.pack(">h", 600), 2) + record(0x01, dates, 2) + record(0x02, b"LIB\0", 6)
            + record(0x05, dates, 2) + record(0x06, b"TOP\0", 6) + record(0x08) + record(0x0D, b"\0\1", 2)
            + record(0x10, points, 3) + record(0x11) + record(0x07))
    return body + (record(0x04) if end else b"")


def run(tmp_path, first, second):
    (tmp_path / "a.gds").write_bytes(first)
    (tmp_path / "b.gds").write_bytes(second)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "a.gds"), str(tmp_path / "b.gds")],
                          capture_output=True, text=True)


def test_time_stamps_alone_differ(tmp_path):
    result = run(tmp_path, library(2025), library(2026))
    assert result.returncode == 0, result.stdout
    assert "SAME" in result.stdout


def test_shape_differs(tmp_path):
    result = run(tmp_path, library(2025), library(2025, boundary=(0, 0, 100, 120)))
    assert result.returncode == 1
    assert "DIFFERENT" in result.stdout


def test_truncated_file_fails(tmp_path):
    result = run(tmp_path, library(2025), library(2025, end=False))
    assert result.returncode == 2


def test_odd_arguments_fail():
    result = subprocess.run([sys.executable, str(SCRIPT), "only_one.gds"], capture_output=True, text=True)
    assert result.returncode == 2
