#!/usr/bin/env python3
# ===========================================================================
# check_spares.py  Spare cell groups of a routed layout
# ===========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# The same mix as eco/spares.tcl
MIX = {
    "inv":   "INVx2_ASAP7_75t_R",
    "buf":   "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "and2":  "AND2x2_ASAP7_75t_R",
    "or2":   "OR2x2_ASAP7_75t_R",
    "xor2":  "XOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "dff0":  "DFFHQNx1_ASAP7_75t_R",
    "dff1":  "DFFHQNx1_ASAP7_75t_R",
    "tie":   "TIELOx1_ASAP7_75t_R",
}
SPARE = re.compile(r"^(spare|used)_(\d+)_(\d+)_([a-z0-9]+)$")
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}

# DEF statements read or passed over; any other line is an error
SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS",
           "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO",
                     "REGION", "EEQMASTER", "GENERATE", "MASKSHIFT", "PROPERTY"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*?)?)\s*;$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET = re.compile(r"^-\s+(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: class, size and signal pins of each master
# ---------------------------------------------------------------------------
def read_lef(paths, masters):
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: no such file")
        macro = pin = name = None
        properties = False
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = {"class": None, "size": None, "inputs": set(), "outputs": set()}
                    masters[name] = macro
                elif macro is None:
                    continue
                elif words == ["END", name]:
                    macro = pin = name = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[:2] == ["END", pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        side = "inputs" if pin["direction"] == "INPUT" else "outputs"
                        macro[side].add(pin["name"])
                    pin = None
    for name, macro in masters.items():
        if macro["class"] is None or macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no CLASS or SIZE")


# ---------------------------------------------------------------------------
# DEF: units, components and net connections
# ---------------------------------------------------------------------------
def statements(lines):
    """Yield (line number, statement) for each ';'-ended statement of a section."""
    text, start = [], None
    for number, line in lines:
        if start is None:
            start = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield start, " ".join(text)
            text, start = [], None
    if text:
        raise Unreadable(f"line {start}: statement without an end")


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    layout = {"units": None, "rows": [], "components": {}, "nets": {}, "sections": set()}
    with open(path) as source:
        lines = enumerate(source, start=1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                layout["sections"].add("END DESIGN")
                break
            if keyword in SINGLE:
                statement = line.strip()
                while not statement.endswith(";"):
                    number, more = next(lines, (number, None))
                    if more is None:
                        raise Unreadable(f"line {number}: {keyword} statement without an end")
                    statement += " " + more.strip()
                if keyword == "UNITS":
                    found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", statement)
                    if not found:
                        raise Unreadable(f"line {number}: UNITS not understood")
                    layout["units"] = int(found.group(1))
                elif keyword == "ROW":
                    found = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", statement)
                    if not found:
                        raise Unreadable(f"line {number}: ROW not understood")
                    layout["rows"].append((int(found.group(1)), int(found.group(2))))
                continue
            if keyword in SKIPPED | {"COMPONENTS", "NETS"}:
                section = section_lines(lines, keyword, number)
                if keyword == "COMPONENTS":
                    read_components(section, declared(words, number), layout["components"])
                elif keyword == "NETS":
                    read_nets(section, declared(words, number), layout["nets"])
                else:
                    for _ in section:
                        pass
                layout["sections"].add(keyword)
                continue
            raise Unreadable(f"line {number}: not understood: {line.strip()[:80]}")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in layout["sections"]:
            raise Unreadable(f"{path}: no {needed}")
    if not layout["units"]:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout["rows"]:
        raise Unreadable(f"{path}: no ROW")
    return layout


def declared(words, number):
    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
        raise Unreadable(f"line {number}: section count not understood")
    return int(words[1])


def section_lines(lines, keyword, opened):
    for number, line in lines:
        if line.split()[:2] == ["END", keyword]:
            return
        if line.strip():
            yield number, line
    raise Unreadable(f"line {opened}: {keyword} without END {keyword}")


def read_components(section, count, components):
    for number, statement in statements(section):
        found = COMPONENT.match(statement)
        if not found:
            raise Unreadable(f"line {number}: component not understood: {statement[:80]}")
        name, master, options = found.groups()
        for option in re.findall(r"\+\s+(\S+)", options):
            if option not in COMPONENT_OPTIONS:
                raise Unreadable(f"line {number}: component option {option} not understood")
        place = PLACE.search(options)
        components[name] = {"master": master, "place": None}
        if place:
            components[name]["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if len(components) != count:
        raise Unreadable(f"{len(components)} components read, {count} declared")


def read_nets(section, count, nets):
    for number, statement in statements(section):
        found = NET.match(statement)
        if not found:
            raise Unreadable(f"line {number}: net not understood: {statement[:80]}")
        name, rest = found.groups()
        head = rest.split(" + ", 1)[0] if not rest.lstrip().startswith("+") else ""
        head = head.rstrip(" ;")
        pairs = CONNECTION.findall(head)
        if CONNECTION.sub("", head).strip():
            raise Unreadable(f"line {number}: connections of net {name} not understood")
        nets[name] = pairs
    if len(nets) != count:
        raise Unreadable(f"{len(nets)} nets read, {count} declared")


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Middle of a cell in database units, rounded down as the insertion script
# rounds it, so that both put a cell into the same grid square
def middle(component, master, dbu):
    x, y, orient = component["place"]
    width, height = (round(size * dbu) for size in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (2 * x + width) // 2, (2 * y + height) // 2


def centre(component, master, dbu):
    x, y = middle(component, master, dbu)
    return x / dbu, y / dbu


def check(layout, masters, pitch, max_distance):
    dbu = layout["units"]
    components, misses = layout["components"], []
    for name, component in components.items():
        if component["master"] not in masters:
            raise Unreadable(f"no LEF for master {component['master']} of {name}")

    # Groups by name. A cell that a fix has taken into use is renamed from
    # spare_ to used_ and keeps its group and kind.
    groups, used = {}, set()
    for name, component in components.items():
        if not name.startswith(("spare_", "used_")):
            continue
        found = SPARE.match(name)
        if not found:
            misses.append(f"MISS names: {name} does not follow spare_<row>_<column>_<kind>")
            continue
        row, column, kind = int(found.group(2)), int(found.group(3)), found.group(4)
        if kind in groups.get((row, column), {}):
            misses.append(f"MISS mix: {name} and {groups[(row, column)][kind]} are both {kind} of one group")
        groups.setdefault((row, column), {})[kind] = name
        if found.group(1) == "used":
            used.add(name)
            if kind == "tie":
                misses.append(f"MISS tied: {name}, the tie cell of its group, is taken into use")
        if kind not in MIX:
            misses.append(f"MISS mix: {name} is of no kind in the mix")
        elif component["master"] != MIX[kind]:
            misses.append(f"MISS mix: {name} is {component['master']}, not {MIX[kind]}")
        if component["place"] is None:
            misses.append(f"MISS placed: {name} is not placed")
    if not groups:
        misses.append("MISS groups: the layout has no spare cells")
    for (row, column), members in sorted(groups.items()):
        lacking = sorted(set(MIX) - set(members))
        if lacking:
            misses.append(f"MISS mix: group spare_{row}_{column} lacks {', '.join(lacking)}")

    # Pins of the spares on each net
    pin_net = {}
    for net, pairs in layout["nets"].items():
        for instance, pin in pairs:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net

    # Inputs tied to the group's own tie cell, outputs open
    def pins(instance, side):
        return masters[components[instance]["master"]][side] if instance in components else set()

    for (row, column), members in sorted(groups.items()):
        tie, own = members.get("tie"), set(members.values())
        for kind, name in sorted(members.items()):
            if kind == "tie" or name in used:
                continue
            for pin in sorted(pins(name, "inputs")):
                net = pin_net.get((name, pin))
                if net is None:
                    misses.append(f"MISS tied: {name}/{pin} is not connected")
                    continue
                others = [pair for pair in layout["nets"][net] if pair != (name, pin)]
                driven = any(i == tie and p in pins(i, "outputs") for i, p in others)
                strangers = [f"{i}/{p}" for i, p in others
                             if not (i == tie and p in pins(i, "outputs"))
                             and not (i in own and p in pins(i, "inputs"))]
                if not driven:
                    misses.append(f"MISS tied: {name}/{pin} is on {net}, which the group's tie cell does not drive")
                elif strangers:
                    misses.append(f"MISS tied: {name}/{pin} shares {net} with {', '.join(strangers[:3])}")
            for pin in sorted(pins(name, "outputs")):
                net = pin_net.get((name, pin))
                if net is not None and len(layout["nets"][net]) > 1:
                    misses.append(f"MISS open: {name}/{pin} drives {net}")
        if tie is not None and masters[components[tie]["master"]]["class"] not in TIE_CLASSES:
            misses.append(f"MISS tied: {tie} is no tie cell")

    # Every logic cell within the distance of a group's centre
    centres = {}
    for key, members in groups.items():
        points = [centre(components[name], masters[components[name]["master"]], dbu)
                  for name in members.values() if components[name]["place"]]
        if points:
            centres[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst, worst_cell, far, logic = 0.0, None, [], 0
    core_x = min(x for x, _ in layout["rows"])
    core_y = min(y for _, y in layout["rows"])
    step = round(pitch * dbu)
    squares = {}
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or name.startswith("spare_"):
            continue
        if component["place"] is None:
            raise Unreadable(f"logic cell {name} is not placed")
        logic += 1
        x, y = middle(component, master, dbu)
        key = ((y - core_y) // step, (x - core_x) // step)
        squares[key] = squares.get(key, 0) + 1
        x, y = x / dbu, y / dbu
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        if distance > worst:
            worst, worst_cell = distance, name
        if distance > max_distance:
            far.append((distance, name))
    if logic == 0:
        raise Unreadable("the layout has no logic cells")
    for (row, column), count in sorted(squares.items()):
        if (row, column) not in groups:
            misses.append(f"MISS grid: square {row}_{column} holds {count} logic cells and no group spare_{row}_{column}")
    if far:
        far.sort(reverse=True)
        misses.append(f"MISS distance: {len(far)} of {logic} logic cells lie over {max_distance:g} um from "
                      f"every group, the farthest {far[0][1]} at {far[0][0]:.1f} um")
    return {"groups": groups, "used": used, "centres": centres, "logic": logic, "squares": len(squares), "worst": worst,
            "worst_cell": worst_cell, "misses": misses}


# ---------------------------------------------------------------------------
# Report and table
# ---------------------------------------------------------------------------
def summary(result, layout, pitch, max_distance):
    components, groups = layout["components"], result["groups"]
    print(f"{len(groups)} groups, {sum(len(m) for m in groups.values())} spare cells, {len(result['used'])} in use")
    print(f"{'kind':<7} {'master':<22} {'cells':>5} {'in use':>6}")
    for kind, master in MIX.items():
        names = [members[kind] for members in groups.values()
                 if kind in members and components[members[kind]]["master"] == master]
        print(f"{kind:<7} {master:<22} {len(names):>5} {len(set(names) & result['used']):>6}")
    worst = "inf" if math.isinf(result["worst"]) else f"{result['worst']:.1f}"
    print(f"grid: {result['squares']} squares of {pitch:g} um hold logic cells")
    print(f"distance: {result['logic']} logic cells, the farthest {result['worst_cell']} at {worst} um "
          f"from a group's centre, against {max_distance:g} um")


def write_table(path, result, layout, source):
    components, dbu = layout["components"], layout["units"]
    lines = [f".. Generated by flow/scripts/check_spares.py from {Path(source).name}. Do not edit.", ""]
    rows = []
    for key, members in sorted(result["groups"].items()):
        cx, cy = result["centres"].get(key, (math.nan, math.nan))
        for kind in [kind for kind in MIX if kind in members] + sorted(set(members) - set(MIX)):
            name = members[kind]
            place = components[name]["place"]
            x, y = (place[0] / dbu, place[1] / dbu) if place else (math.nan, math.nan)
            rows.append((name, f"spare_{key[0]}_{key[1]}", f"{cx:.2f}, {cy:.2f}", components[name]["master"],
                         f"{x:.3f}", f"{y:.3f}"))
    heads = ("Cell", "Group", "Group centre (um)", "Master", "x (um)", "y (um)")
    widths = [max(len(text) for text in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a layout and hold them to their rule.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--pitch", type=float, required=True, help="um between grid lines of the groups")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="um from every logic cell to the nearest group centre")
    parser.add_argument("--table", help="reStructuredText table of the spares to write")
    args = parser.parse_args()

    try:
        masters = {}
        read_lef(args.lef, masters)
        layout = read_def(args.layout)
        if args.pitch <= 0:
            raise ValueError("the pitch must be positive")
        result = check(layout, masters, args.pitch, args.max_distance)
    except (Unreadable, OSError, ValueError) as error:
        print(f"check_spares: cannot check: {error}", file=sys.stderr)
        return 2

    summary(result, layout, args.pitch, args.max_distance)
    for miss in result["misses"]:
        print(miss)
    if args.table:
        write_table(args.table, result, layout, args.layout)
    print(f"check_spares: {len(result['misses'])} misses")
    return 1 if result["misses"] else 0


if __name__ == "__main__":
    sys.exit(main())
