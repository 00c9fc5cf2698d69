#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Floorplan and scan checks on a placed DEF
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

SOUTH_GROUPS = [
    ["core_req_", "core_wdata"],
    ["core_rsp_"],
    ["mesh_req_"],
    ["mesh_rsp_"],
    ["mesh_dout_"],
    ["mesh_din_"],
    ["act_"],
]
WEST_PORTS = ["reg_", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_"]

TARGETS = {
    "calvert_l2c": {
        "max_layer":        "M7",
        "chains":           {32 + k: "clk" for k in range(12)} | {44: "reg_clk"},
        "bank_master":      "l2c_bank",
        "banks":            4,
        "aspect":           (3.6, 4.6),
        "die_width":        (874.0, 966.0),
        "die_height":       (211.0, 233.0),
        "channel_max":      12.0,
        "strip_height":     (45.0, 51.0),
        "stretch_max":      315.0,
        "pair_masters":     ["fakeregfile_64x64", "fakeregfile_32x46"],
        "pin_channel":      (6.0, 10.0),
    },
    "l2c_bank": {
        "max_layer":        "M6",
        "chains":           {k: "clk" for k in range(8)},
        "utilization":      53.0,
        "utilization_tol":  2.0,
        "utilization_grow": 10.0,
        "clock_port":       "clk",
        "clock_middle":     0.05,
        "pair_masters":     ["fakeram_256x128", "fakeram7_256x32"],
        "pin_channel":      (6.0, 10.0),
    },
}

CHAIN_MAX = 500
PIN_EDGE_TOLERANCE = 1.0

ORIENT_PINS_EAST = {"FN", "S"}
ORIENT_PINS_WEST = {"N", "FS"}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Config reader
# ---------------------------------------------------------------------------

ASSIGN = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
INCLUDE = re.compile(r"^(-?include)\s+(.+)$")


def expand(text, values):
    def lookup(match):
        name = match.group(1)
        return values.get(name, os.environ.get(name, ""))
    for _ in range(5):
        text = re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]", lookup, text)
    return text


def read_config(path, values=None):
    values = {} if values is None else values
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index]
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index]
        index += 1
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        assign = ASSIGN.match(stripped)
        include = INCLUDE.match(stripped)
        if assign:
            name, operator, value = assign.groups()
            value = expand(value.strip(), values)
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = (values[name] + " " + value).strip()
            values[name] = value
        elif include:
            target = Path(expand(include.group(2).strip(), values))
            if not target.is_absolute():
                target = Path.cwd() / target
            if target.is_file():
                read_config(target, values)
            elif include.group(1) == "include":
                raise Unreadable(f"{path}:{number}: included file {target} is missing")
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    return values


# ---------------------------------------------------------------------------
# LEF reader
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    macro = pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if (words[0] == "MACRO" or (words[0] == "SITE" and macro is None)) and len(words) > 1:
            macro = {"class": "", "size": None, "pins": {}, "site": words[0] == "SITE"}
            masters[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE" and len(words) >= 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            pin = {"direction": "INPUT", "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] in masters and masters[words[1]] is macro:
                macro = None


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE",
                     "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES", "STYLES"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def tokens_of(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for token in re.findall(r'"[^"]*"|\S+', line):
            yield token, number


class Def:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Unreadable(f"{path}: no such file")
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.layers_used = set()
        self.seen = set()
        self.parse()

    def fail(self, line, text):
        raise Unreadable(f"{self.path}:{line}: {text}")

    def parse(self):
        stream = list(tokens_of(self.path))
        position = 0

        def statement(start):
            end = start
            while end < len(stream) and stream[end][0] != ";":
                end += 1
            if end == len(stream):
                self.fail(stream[start][1], "statement without ';'")
            return [t for t, _ in stream[start:end]], end + 1

        while position < len(stream):
            token, line = stream[position]
            if token == "END" and position + 1 < len(stream) and stream[position + 1][0] == "DESIGN":
                self.seen.add("END DESIGN")
                break
            if token in HEADER_STATEMENTS:
                words, position = statement(position)
                self.header(words, line)
            elif token == "PROPERTYDEFINITIONS":
                position += 1
                while position < len(stream) and stream[position][0] != "END":
                    _, position = statement(position)
                position += 2
            elif token in SECTIONS:
                words, position = statement(position)
                self.seen.add(token)
                while True:
                    if position >= len(stream):
                        self.fail(line, f"section {token} has no END")
                    item, item_line = stream[position]
                    if item == "END":
                        if position + 1 >= len(stream) or stream[position + 1][0] != token:
                            self.fail(item_line, f"END of {token} expected")
                        position += 2
                        break
                    if item != "-":
                        self.fail(item_line, f"unparsed line in {token}: {item}")
                    words, position = statement(position)
                    self.element(token, words[1:], item_line)
            else:
                self.fail(line, f"unparsed line: {token}")
        if "END DESIGN" not in self.seen:
            raise Unreadable(f"{self.path}: no END DESIGN")
        for needed in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS"):
            if needed not in self.seen:
                raise Unreadable(f"{self.path}: no {needed} section")

    def um(self, value, line):
        try:
            return float(value) / self.units
        except (TypeError, ValueError):
            self.fail(line, f"bad number {value}")

    def points(self, words, line):
        values = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values.append([self.um(v, line) if v != "*" else None for v in words[index + 1:close]])
                index = close + 1
            else:
                break
        return values, index

    def header(self, words, line):
        keyword = words[0]
        self.seen.add(keyword)
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            self.units = float(words[3])
        elif keyword == "DIEAREA":
            corners, _ = self.points(words[1:], line)
            if len(corners) != 2:
                self.fail(line, "DIEAREA must be a rectangle")
            (x0, y0), (x1, y1) = corners
            self.die = (x0, y0, x1, y1)
        elif keyword == "ROW":
            site_width = self.um(words[-2], line) if "STEP" in words else 0
            count = int(words[words.index("DO") + 1]) if "DO" in words else 1
            x, y = self.um(words[3], line), self.um(words[4], line)
            self.rows.append((x, y, x + count * site_width, words[2]))

    def element(self, section, words, line):
        if section == "COMPONENTS":
            self.component(words, line)
        elif section == "PINS":
            self.pin(words, line)
        elif section == "BLOCKAGES":
            self.blockage(words, line)
        elif section == "NETS":
            self.net(words, line)
        elif section == "SPECIALNETS":
            self.special(words, line)

    def component(self, words, line):
        name, master = words[0], words[1]
        item = {"master": master, "place": None, "orient": None, "halo": None, "status": "UNPLACED"}
        index = 2
        while index < len(words):
            if words[index] != "+":
                self.fail(line, f"unparsed component field {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                corners, used = self.points(words[index:], line)
                item["place"] = tuple(corners[0])
                item["orient"] = words[index + used]
                item["status"] = key
                index += used + 1
            elif key == "UNPLACED":
                pass
            elif key == "HALO":
                if words[index] == "SOFT":
                    index += 1
                item["halo"] = tuple(self.um(v, line) for v in words[index:index + 4])
                index += 4
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 1
            elif key == "ROUTEHALO":
                index += 3
            elif key == "PROPERTY":
                index += 2
            else:
                self.fail(line, f"unparsed component field + {key}")
        self.components[name] = item

    def pin(self, words, line):
        name = words[0]
        item = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None,
                "place": None, "orient": "N"}
        index = 1
        while index < len(words):
            if words[index] != "+":
                self.fail(line, f"unparsed pin field {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "NET":
                item["net"] = words[index]
                index += 1
            elif key == "DIRECTION":
                item["direction"] = words[index]
                index += 1
            elif key == "USE":
                item["use"] = words[index]
                index += 1
            elif key == "LAYER":
                item["layer"] = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners, used = self.points(words[index:], line)
                item["rect"] = corners
                index += used
            elif key in ("PLACED", "FIXED", "COVER"):
                corners, used = self.points(words[index:], line)
                item["place"] = tuple(corners[0])
                item["orient"] = words[index + used]
                index += used + 1
            elif key in ("PORT", "SPECIAL"):
                pass
            else:
                self.fail(line, f"unparsed pin field + {key}")
        if item["layer"] is not None:
            self.layers_used.add(item["layer"])
        self.pins[name] = item

    def blockage(self, words, line):
        kind = words[0]
        index = 1
        hard = True
        while index < len(words) and words[index] == "+":
            key = words[index + 1]
            if key in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "FILLS"):
                hard = hard and key != "SOFT"
                index += 2
            elif key in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                hard = hard and key != "PARTIAL"
                index += 3
            else:
                self.fail(line, f"unparsed blockage field + {key}")
        if kind == "LAYER":
            index = 2
            while index < len(words) and words[index] != "RECT" and words[index] != "POLYGON":
                index += 1
        while index < len(words):
            if words[index] != "RECT":
                self.fail(line, f"unparsed blockage field {words[index]}")
            corners, used = self.points(words[index + 1:], line)
            if kind == "PLACEMENT" and hard:
                (x0, y0), (x1, y1) = corners
                self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += used + 1

    def net(self, words, line):
        name = words[0]
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        self.route_layers(words[index:])
        self.nets[name] = connections

    def special(self, words, line):
        index = 1
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        self.route_layers(words[index:])
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON") and position + 1 < len(words):
                self.layers_used.add(words[position + 1])

    def route_layers(self, words):
        for position, word in enumerate(words[:-1]):
            if word in ROUTE_KEYS and words[position + 1] != "(":
                self.layers_used.add(words[position + 1])


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_of(item, masters):
    x, y = item["place"]
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(interval, pieces):
    start, end = interval
    for low, high in sorted(pieces):
        if low > start + 1e-6:
            return False
        start = max(start, high)
        if start >= end - 1e-6:
            return True
    return start >= end - 1e-6


def pin_point(pin):
    x, y = pin["place"]
    if pin["rect"]:
        (ax, ay), (bx, by) = pin["rect"]
        cx, cy = (ax + bx) / 2, (ay + by) / 2
        turn = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}
        dx, dy = turn[pin["orient"]]
        return x + dx, y + dy
    return x, y


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self, design, layout, masters, config, targets, stage, chain_max):
        self.design = design
        self.layout = layout
        self.masters = masters
        self.config = config
        self.targets = targets
        self.stage = stage
        self.chain_max = chain_max
        self.misses = []
        self.passes = []
        self.skips = []
        for name, item in layout.components.items():
            if item["master"] not in masters or masters[item["master"]]["size"] is None:
                raise Unreadable(f"no LEF size for master {item['master']} of {name}")
        self.macros = {n: c for n, c in layout.components.items()
                       if masters[c["master"]]["class"].startswith("BLOCK")}
        self.unplaced = [n for n, c in layout.components.items() if c["place"] is None]
        self.cells = {n: c for n, c in layout.components.items()
                      if n not in self.macros and c["place"] is not None}
        self.core = self.core_area()

    def miss(self, check, text):
        self.misses.append((check, f"MISS {check}: {text}"))

    def ok(self, check, text):
        self.passes.append(f"ok   {check}: {text}")

    def setting(self, name):
        if name not in self.config:
            raise Unreadable(f"config has no {name}")
        return self.config[name]

    def core_area(self):
        if not self.layout.rows:
            raise Unreadable("DEF has no rows")
        height = self.row_height()
        return (min(r[0] for r in self.layout.rows), min(r[1] for r in self.layout.rows),
                max(r[2] for r in self.layout.rows), max(r[1] for r in self.layout.rows) + height)

    def row_height(self):
        sites = {r[3] for r in self.layout.rows}
        heights = set()
        for site in sites:
            if site not in self.masters or self.masters[site]["size"] is None:
                raise Unreadable(f"no LEF size for site {site}")
            heights.add(self.masters[site]["size"][1])
        if len(heights) != 1:
            raise Unreadable(f"rows of several heights: {sorted(heights)}")
        return heights.pop()

    # -- utilization --------------------------------------------------------
    def check_utilization(self):
        target = self.targets["utilization"]
        tolerance = self.targets["utilization_tol"]
        used = sum(self.masters[c["master"]]["size"][0] * self.masters[c["master"]]["size"][1]
                   for c in self.layout.components.values())
        x0, y0, x1, y1 = self.core
        value = 100.0 * used / ((x1 - x0) * (y1 - y0))
        high = target + tolerance + (self.targets["utilization_grow"] if self.stage == "place" else 0)
        if target - tolerance <= value <= high:
            self.ok("utilization", f"{value:.1f}% in {target - tolerance:.0f} to {high:.0f}%")
        else:
            self.miss("utilization", f"{value:.1f}% outside {target - tolerance:.0f} to {high:.0f}%")

    # -- halos --------------------------------------------------------------
    def check_halos(self):
        halo_x = float(self.setting("MACRO_ROWS_HALO_X"))
        halo_y = float(self.setting("MACRO_ROWS_HALO_Y"))
        site_height = self.row_height()
        bad = []
        for name, macro in self.macros.items():
            x0, y0, x1, y1 = box_of(macro, self.masters)
            ring = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y0), (x0 - halo_x, y1, x1 + halo_x, y1 + halo_y),
                    (x0 - halo_x, y0, x0, y1), (x1, y0, x1 + halo_x, y1)]
            keepouts = list(self.layout.blockages)
            if macro["halo"]:
                left, bottom, right, top = macro["halo"]
                keepouts.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
            for cell_name, cell in self.cells.items():
                if any(overlaps(box_of(cell, self.masters), piece) for piece in ring):
                    bad.append(f"{cell_name} inside the halo of {name}")
                    break
            for rx0, ry, rx1, _ in self.layout.rows:
                row = (rx0, ry, rx1, ry + site_height)
                for piece in ring:
                    if not overlaps(row, piece):
                        continue
                    span = (max(rx0, piece[0]), min(rx1, piece[2]))
                    low, high = max(ry, piece[1]), min(ry + site_height, piece[3])
                    pieces = [(b[0], b[2]) for b in keepouts if b[1] <= low + 1e-6 and b[3] >= high - 1e-6]
                    if not covered(span, pieces):
                        bad.append(f"row at y {ry:.3f} enters the halo of {name} with no keep-out")
                        break
                else:
                    continue
                break
        if bad:
            self.miss("halos", "; ".join(bad[:5]) + (f" (and {len(bad) - 5} more)" if len(bad) > 5 else ""))
        else:
            self.ok("halos", f"{len(self.macros)} macros keep {halo_x} x {halo_y} um clear")

    # -- pins ---------------------------------------------------------------
    def side_of(self, pin):
        x, y = pin_point(pin)
        x0, y0, x1, y1 = self.layout.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        return side if distances[side] <= PIN_EDGE_TOLERANCE else "inside"

    def signal_pins(self):
        pins = {n: p for n, p in self.layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
        unplaced = [n for n, p in pins.items() if p["place"] is None]
        if unplaced:
            raise Unreadable(f"pins not placed: {unplaced[:5]}")
        return pins

    def check_top_pins(self):
        pins = self.signal_pins()
        south, wrong = [], []
        for name, pin in pins.items():
            base = name.split("[")[0]
            group = next((g for g, prefixes in enumerate(SOUTH_GROUPS)
                          if any(base.startswith(p) if p.endswith("_") else base == p for p in prefixes)), None)
            is_west = any(base.startswith(p) if p.endswith("_") else base == p for p in WEST_PORTS)
            side = self.side_of(pin)
            if group is not None:
                if side != "south":
                    wrong.append(f"{name} on {side}, wanted south")
                south.append((pin_point(pin)[0], group, name))
            elif is_west:
                if side != "west":
                    wrong.append(f"{name} on {side}, wanted west")
            else:
                wrong.append(f"{name} belongs to no interface")
        if wrong:
            self.miss("pin sides", "; ".join(wrong[:5]) + (f" (and {len(wrong) - 5} more)" if len(wrong) > 5 else ""))
        else:
            self.ok("pin sides", f"{len(south)} south, {len(pins) - len(south)} west")
        south.sort()
        disorder = [f"{south[i + 1][2]} west of {south[i][2]}"
                    for i in range(len(south) - 1) if south[i + 1][1] < south[i][1]]
        if not south:
            self.miss("pin order", "no south pins")
        elif disorder:
            self.miss("pin order", "; ".join(disorder[:3]))
        else:
            self.ok("pin order", "south groups run west to east in interface order")
        if south:
            low, high = south[0][0], south[-1][0]
            banks = sorted(box_of(c, self.masters) for c in self.macros.values()
                           if c["master"] == self.targets["bank_master"])
            problems = []
            if high - low > self.targets["stretch_max"]:
                problems.append(f"stretch {high - low:.1f} um over {self.targets['stretch_max']} um")
            if len(banks) == 4 and (low < banks[1][0] or high > banks[2][2]):
                problems.append(f"stretch {low:.1f} to {high:.1f} leaves banks 1 and 2")
            if problems:
                self.miss("pin stretch", "; ".join(problems))
            else:
                self.ok("pin stretch", f"{high - low:.1f} um from {low:.1f} to {high:.1f}")

    def check_bank_pins(self):
        pins = self.signal_pins()
        wrong = [f"{n} on {self.side_of(p)}" for n, p in pins.items() if self.side_of(p) != "south"]
        if wrong:
            self.miss("pin sides", "; ".join(wrong[:5]))
        else:
            self.ok("pin sides", f"{len(pins)} pins on the south edge")
        clock = self.targets["clock_port"]
        if clock not in pins:
            raise Unreadable(f"no pin {clock}")
        x0, _, x1, _ = self.layout.die
        offset = pin_point(pins[clock])[0] - (x0 + x1) / 2
        if abs(offset) <= self.targets["clock_middle"] * (x1 - x0):
            self.ok("clock pin", f"{offset:+.1f} um from the middle")
        else:
            self.miss("clock pin", f"{offset:+.1f} um from the middle of the south edge")

    # -- orientation --------------------------------------------------------
    def check_pairs(self):
        low, high = self.targets["pin_channel"]
        macros = sorted((box_of(c, self.masters), c["orient"], n) for n, c in self.macros.items()
                        if c["master"] in self.targets["pair_masters"])
        rows = {}
        for box, orient, name in macros:
            rows.setdefault(round(box[3], 1), []).append((box, orient, name))
        problems = []
        for members in rows.values():
            members.sort()
            if len(members) % 2:
                problems.append(f"odd count in the row of {members[0][2]}")
                continue
            for index in range(0, len(members), 2):
                (west_box, west_orient, west), (east_box, east_orient, east) = members[index:index + 2]
                gap = east_box[0] - west_box[2]
                if west_orient not in ORIENT_PINS_EAST or east_orient not in ORIENT_PINS_WEST:
                    problems.append(f"{west} ({west_orient}) and {east} ({east_orient}) do not face")
                elif not low <= gap <= high:
                    problems.append(f"{west} and {east} face across {gap:.2f} um")
        if not macros:
            self.miss("macro pairs", "no macros of " + ", ".join(self.targets["pair_masters"]))
        elif problems:
            self.miss("macro pairs", "; ".join(problems[:4]))
        else:
            self.ok("macro pairs", f"{len(macros) // 2} facing pairs")

    # -- top outline, channels and strip ------------------------------------
    def check_outline(self):
        x0, y0, x1, y1 = self.layout.die
        width, height = x1 - x0, y1 - y0
        aspect = width / height
        problems = []
        for label, value, (low, high) in (("aspect", aspect, self.targets["aspect"]),
                                          ("width", width, self.targets["die_width"]),
                                          ("height", height, self.targets["die_height"])):
            if not low <= value <= high:
                problems.append(f"{label} {value:.2f} outside {low} to {high}")
        if problems:
            self.miss("outline", "; ".join(problems))
        else:
            self.ok("outline", f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1")

        banks = sorted((box_of(c, self.masters), c["orient"], n) for n, c in self.macros.items()
                       if c["master"] == self.targets["bank_master"])
        problems = []
        if len(banks) != self.targets["banks"]:
            problems.append(f"{len(banks)} banks")
        for box, orient, name in banks:
            if orient != "N":
                problems.append(f"{name} is {orient}")
        for (a, _, west), (b, _, east) in zip(banks, banks[1:]):
            gap = b[0] - a[2]
            if gap <= 0 or gap > self.targets["channel_max"] or abs(a[1] - b[1]) > 1e-3:
                problems.append(f"{west} to {east}: channel {gap:.2f} um, rows {a[1]:.2f}/{b[1]:.2f}")
        if problems:
            self.miss("banks", "; ".join(problems))
        elif banks:
            self.ok("banks", "in a row, channels up to "
                    f"{max(b[0][0] - a[0][2] for a, b in zip(banks, banks[1:])):.2f} um")

        if banks:
            halo_y = float(self.setting("MACRO_ROWS_HALO_Y"))
            strip_top = min(b[0][1] for b in banks) - halo_y
            strip = strip_top - self.core[1]
            low, high = self.targets["strip_height"]
            stray = [n for n, c in self.cells.items()
                     if not self.masters[c["master"]]["class"].startswith(("CORE WELLTAP", "ENDCAP"))
                     and box_of(c, self.masters)[3] > strip_top + 1e-6]
            stray += [n for n, c in self.macros.items()
                      if c["master"] != self.targets["bank_master"] and box_of(c, self.masters)[3] > strip_top]
            if not low <= strip <= high:
                self.miss("strip", f"{strip:.2f} um high, outside {low} to {high}")
            elif stray:
                self.miss("strip", f"{len(stray)} cells above the strip, such as {stray[0]}")
            else:
                self.ok("strip", f"{strip:.2f} um high, every cell and SRAM inside")

    # -- layers -------------------------------------------------------------
    def check_layers(self):
        wanted = self.targets["max_layer"]
        configured = self.setting("MAX_ROUTING_LAYER")
        above = sorted(layer for layer in self.layout.layers_used
                       if (layer_number(layer) or 0) > layer_number(wanted))
        if configured != wanted:
            self.miss("layers", f"MAX_ROUTING_LAYER is {configured}, wanted {wanted}")
        elif above:
            self.miss("layers", f"shapes on {', '.join(above)} above {wanted}")
        else:
            self.ok("layers", f"routing and pins up to {wanted}")

    # -- scan chains --------------------------------------------------------
    def pin_direction(self, component, pin):
        master = self.masters[self.layout.components[component]["master"]]
        if pin not in master["pins"]:
            raise Unreadable(f"{component} ({master}) has no pin {pin}")
        return master["pins"][pin]["direction"]

    def signal_pins_of(self, component):
        master = self.masters[self.layout.components[component]["master"]]
        return {n: p for n, p in master["pins"].items() if p["use"] not in ("POWER", "GROUND")}

    def kind_of(self, component):
        pins = self.signal_pins_of(component)
        inputs = [n for n, p in pins.items() if p["direction"] == "INPUT"]
        outputs = [n for n, p in pins.items() if p["direction"] == "OUTPUT"]
        if component in self.macros:
            return "macro", inputs, outputs
        if "CLK" in pins and ("Q" in pins or "QN" in pins):
            return ("scan flop" if "SI" in pins else "flop"), inputs, outputs
        if "CLK" in pins and len(outputs) == 1:
            return "clock gate", inputs, outputs
        if len(inputs) == 1 and len(outputs) == 1:
            return "buffer", inputs, outputs
        return "logic", inputs, outputs

    def build_nets(self):
        self.net_of = {}
        self.driver = {}
        for net, connections in self.layout.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.net_of[("PIN", pin)] = net
                    port = self.layout.pins.get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if component not in self.layout.components:
                    raise Unreadable(f"net {net} names unknown component {component}")
                self.net_of[(component, pin)] = net
                if self.pin_direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def clock_root(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            kind, inputs, _ = self.kind_of(source)
            if kind == "buffer":
                net = self.net_of.get((source, inputs[0]))
            elif kind == "clock gate":
                net = self.net_of.get((source, "CLK"))
            else:
                return source
        return None

    def data_source(self, component):
        net = self.net_of.get((component, "D"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return None
            kind, inputs, _ = self.kind_of(source)
            if kind == "buffer":
                net = self.net_of.get((source, inputs[0]))
            elif kind in ("flop", "scan flop"):
                return source
            else:
                return None
        return None

    def chain_ends(self, net, end):
        ends, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.nets[current]:
                if self.driver.get(current) == (component, pin):
                    continue
                if component == "PIN":
                    if pin == end:
                        ends.append(("end", None, None))
                    continue
                kind, inputs, outputs = self.kind_of(component)
                if kind == "scan flop" and pin == "SI":
                    ends.append(("flop", component, "QN" if "QN" in outputs else "Q"))
                elif kind == "buffer":
                    onward = self.net_of.get((component, outputs[0]))
                    if onward is not None:
                        queue.append(onward)
                elif kind == "macro" and pin.startswith("scan_in"):
                    ends.append(("macro", component, pin))
                elif kind == "logic" and len(inputs) == 2 and len(outputs) == 1:
                    # Scan gate: the chain passes when the other input is scan_en
                    other = inputs[1] if inputs[0] == pin else inputs[0]
                    onward = self.net_of.get((component, outputs[0]))
                    if self.net_of.get((component, other)) in self.enable_nets and onward is not None:
                        queue.append(onward)
        return ends

    def scan_enable_nets(self):
        start = self.net_of.get(("PIN", "scan_en"))
        nets, queue = set(), [start] if start is not None else []
        while queue:
            current = queue.pop()
            if current in nets:
                continue
            nets.add(current)
            for component, _ in self.layout.nets[current]:
                if component == "PIN":
                    continue
                kind, _, outputs = self.kind_of(component)
                if kind == "buffer":
                    onward = self.net_of.get((component, outputs[0]))
                    if onward is not None:
                        queue.append(onward)
        return nets

    def trace_chain(self, index):
        start = ("PIN", f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start not in self.net_of:
            return None, f"scan_in[{index}] is not connected"
        net = self.net_of[start]
        flops = []
        for _ in range(100000):
            ends = self.chain_ends(net, end)
            if len(ends) != 1:
                return flops, f"{len(ends)} ways on from net {net}"
            kind, component, pin = ends[0]
            if kind == "end":
                return flops, None
            if kind == "macro":
                return flops, f"enters {component}/{pin}"
            if component in flops:
                return flops, f"loops at {component}"
            flops.append(component)
            net = self.net_of.get((component, pin))
            if net is None:
                return flops, f"{component}/{pin} drives nothing"
        return flops, "chain does not end"

    def check_chains(self, sync_glob):
        self.build_nets()
        self.enable_nets = self.scan_enable_nets()
        chains = self.targets["chains"]
        problems, lengths = [], []
        present = sorted(int(m.group(1)) for name in self.layout.pins
                         for m in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if m)
        for index in chains:
            if index not in present:
                problems.append(f"no scan_in[{index}]")
                continue
            flops, error = self.trace_chain(index)
            if error:
                problems.append(f"chain {index}: {error}")
                continue
            if not flops:
                problems.append(f"chain {index} is empty")
                continue
            lengths.append(len(flops))
            if len(flops) > self.chain_max:
                problems.append(f"chain {index} holds {len(flops)} flops, over {self.chain_max}")
            roots = {self.clock_root(f) for f in flops}
            if roots != {chains[index]}:
                problems.append(f"chain {index} is clocked by {sorted(str(r) for r in roots)}, wanted {chains[index]}")
            last = flops[-1]
            source = self.data_source(last)
            if source is not None and self.clock_root(source) != self.clock_root(last):
                problems.append(f"chain {index} ends on {last}, the first stage of a synchronizer")
            elif sync_glob and fnmatch.fnmatch(last, sync_glob):
                problems.append(f"chain {index} ends on {last}, named as a synchronizer's first stage")
        if problems:
            self.miss("scan chains", "; ".join(problems[:5]))
        else:
            self.ok("scan chains", f"{len(lengths)} chains, longest {max(lengths)} of {self.chain_max}")

    # -- all ----------------------------------------------------------------
    def run(self, sync_glob):
        if self.layout.design != self.design:
            raise Unreadable(f"DEF is of {self.layout.design}, not {self.design}")
        if self.setting("DESIGN_NAME") != self.design:
            raise Unreadable(f"config is of {self.setting('DESIGN_NAME')}, not {self.design}")
        unplaced_macros = [n for n in self.unplaced if n in self.macros]
        if unplaced_macros or (self.stage == "place" and self.unplaced):
            self.miss("placement", f"{len(self.unplaced)} components unplaced, such as {self.unplaced[0]}")
            return
        self.check_layers()
        self.check_halos()
        self.check_pairs()
        if self.design == "calvert_l2c":
            self.check_outline()
            self.check_top_pins()
        else:
            self.check_utilization()
            self.check_bank_pins()
        if self.stage == "place":
            self.check_chains(sync_glob)
        else:
            self.skips.append("skip scan chains: not stitched before placement")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the design's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology, cells and macros")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--sync-first-stage", default="", help="glob of synchronizer first stages")
    parser.add_argument("--chain-max", type=int, default=CHAIN_MAX)
    parser.add_argument("--pending", help="pending list whose floorplan_DESIGN_CHECK rows excuse a miss")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    try:
        masters = {}
        for lef in args.lef:
            read_lef(lef, masters)
        config = read_config(args.config)
        layout = Def(args.def_file)
        checker = Checker(args.design, layout, masters, config, TARGETS[args.design], args.stage, args.chain_max)
        checker.run(args.sync_first_stage)
    except (Unreadable, OSError, KeyError, IndexError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2

    # Listed misses
    # A miss may stand only under its own row of the pending list, and a row
    # under which nothing misses any more is itself an error.
    listed = {}
    if args.pending:
        try:
            listed = read_pending(args.pending, f"floorplan_{args.design}_")
        except OSError as error:
            print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
            return 2
    missed = {check for check, _ in checker.misses}
    stale = sorted(key for key in listed if key not in missed)
    unlisted = [line for check, line in checker.misses if check not in listed]

    for line in (checker.passes if args.verbose else []) + checker.skips:
        print(line)
    for check, line in checker.misses:
        print(line + (f" (pending: floorplan_{args.design}_{check})" if check in listed else ""))
    for key in stale:
        print(f"STALE pending row floorplan_{args.design}_{key}: nothing misses under it")
    print(f"check_floorplan: {args.design}: {len(checker.misses)} misses, {len(unlisted)} not pending, "
          f"{len(checker.passes)} passed")
    return 1 if unlisted or stale else 0


def read_pending(path, prefix):
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                rows[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return rows


if __name__ == "__main__":
    sys.exit(main())
