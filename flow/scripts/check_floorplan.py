#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Floorplan, scan and frozen-layout checks
# ===========================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
SOUTH_GROUPS = [["core_req_", "core_wdata"], ["core_rsp_"], ["mesh_req_"], ["mesh_rsp_"],
                ["mesh_dout_"], ["mesh_din_"], ["act_"]]
WEST_PORTS = ["reg_", "clk", "reg_clk", "rst_n", "reg_rst_n", "scan_"]

TARGETS = {
    "calvert_l2c": {"chains": {32 + k: "clk" for k in range(12)} | {44: "reg_clk"},
                    "pair_masters": ["fakeregfile_64x64", "fakeregfile_32x46"],
                    "bank_master": "l2c_bank", "banks": 4, "aspect": (3.6, 4.6), "channel_max": 12.0},
    "l2c_bank":    {"chains": {k: "clk" for k in range(8)},
                    "pair_masters": ["fakeram_256x128", "fakeram7_256x32"],
                    "utilization": (51.0, 55.0), "utilization_grow": 10.0,
                    "pin_layer": "M5", "clock_port": "clk", "clock_middle": 0.05},
}
PIN_CHANNEL = (6.0, 10.0)
PIN_EDGE = 1.0
PINS_EAST = {"MY", "R180"}
PINS_WEST = {"R0", "MX"}
SETTINGS = ["DESIGN_NAME", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "FLOORPLAN_STRIP_ROWS"]


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Settings and limits
# ---------------------------------------------------------------------------
# Make reads the config itself, with a bare environment so that a calling
# make's exports do not leak into another level's settings.
def read_settings(config):
    if not Path(config).is_file():
        raise Unreadable(f"{config}: no such file")
    printer = "$(foreach name," + " ".join(SETTINGS) + ",$(info $(name)=$($(name))))\nsettings: ;@:\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "settings"],
                            input=printer, capture_output=True, text=True, env={"PATH": os.environ["PATH"]})
    if result.returncode:
        raise Unreadable(f"{config}: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def read_limits(design):
    with open(ROOT / "signoff" / f"{design}.limits.toml", "rb") as source:
        limits = tomllib.load(source)
    if "top_layer" not in limits.get("routing", {}):
        raise Unreadable(f"signoff/{design}.limits.toml holds no routing top_layer")
    return limits["routing"]["top_layer"]


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_layout(path, lefs):
    import odb
    for name in [path, *lefs]:
        if not Path(name).is_file():
            raise Unreadable(f"{name}: no such file")
    db = odb.dbDatabase.create()
    if str(path).endswith(".odb"):
        odb.read_db(db, str(path))
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise Unreadable(f"{path}: no design read")
    for label, items in (("rows", block.getRows()), ("pins", block.getBTerms()),
                         ("nets to cells", [net for net in block.getNets() if net.getITerms()])):
        if not list(items):
            raise Unreadable(f"{path}: the layout has no {label}")
    return block


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(start, end, pieces):
    for low, high in sorted(pieces):
        if low > start + 1e-6:
            break
        start = max(start, high)
    return start >= end - 1e-6


def frozen_facts(block):
    dbu = block.getDbUnitsPerMicron()

    def place(box):
        return "(" + " ".join(f"{v / dbu:.3f}" for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())) + ")"

    facts = {"outline": {"die": place(block.getDieArea()), "core": place(block.getCoreArea())},
             "macro": {}, "pin": {}}
    shapes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            master, orient = inst.getMaster().getName(), inst.getOrient()
            facts["macro"][inst.getName()] = f"{master} {place(inst.getBBox())} {orient}"
    for bterm in block.getBTerms():
        facts["pin"][bterm.getName()] = ", ".join(sorted(f"{box.getTechLayer().getName()} {place(box)}"
                                                         for pin in bterm.getBPins() for box in pin.getBoxes()))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
                    key = f"{net.getName()} {via.getName() if via else box.getTechLayer().getName()} {place(box)}"
                    shapes[key] = shapes.get(key, 0) + 1
    facts["supply shape"] = {key: f"{count} shape" + "s" * (count > 1) for key, count in shapes.items()}
    return facts


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Checker:
    def __init__(self, args, block, settings):
        self.design, self.block, self.stage, self.settings = args.design, block, args.stage, settings
        self.targets = TARGETS[args.design]
        self.dbu = block.getDbUnitsPerMicron()
        self.misses, self.passes, self.notes = [], [], []
        self.macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
        self.cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
        self.core, self.die = self.box(block.getCoreArea()), self.box(block.getDieArea())
        heights = {row.getSite().getHeight() / self.dbu for row in block.getRows()}
        if len(heights) != 1:
            raise Unreadable(f"rows of several heights: {sorted(heights)}")
        self.row_height = heights.pop()
        self.kinds = {}

    def box(self, item):
        return tuple(v / self.dbu for v in (item.xMin(), item.yMin(), item.xMax(), item.yMax()))

    def setting(self, name):
        if not self.settings.get(name):
            raise Unreadable(f"config has no {name}")
        return self.settings[name]

    def report(self, check, problems, passed, details=()):
        if problems:
            more = f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""
            self.misses.append((check, f"MISS {check}: " + "; ".join(problems[:5]) + more, list(details)))
        else:
            self.passes.append(f"ok   {check}: {passed}")

    # -- utilization and outline --------------------------------------------
    def check_utilization(self):
        low, high = self.targets["utilization"]
        high += self.targets["utilization_grow"] if self.stage == "place" else 0
        # Fill and decap cells (spacers) of a final DEF are left out
        used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in self.block.getInsts()
                   if i.getMaster().getType() != "CORE_SPACER")
        used /= self.dbu ** 2
        value = 100 * used / ((self.core[2] - self.core[0]) * (self.core[3] - self.core[1]))
        self.report("utilization", [f"{value:.1f}% outside {low:.0f} to {high:.0f}%"] if not low <= value <= high
                    else [], f"{value:.1f}% in {low:.0f} to {high:.0f}%")

    # The die area is the sign-off's own goal, so only the aspect is held here
    def check_outline(self):
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        low, high = self.targets["aspect"]
        problems = [f"aspect {width / height:.2f} outside {low} to {high}"] if not low <= width / height <= high else []
        self.report("outline", problems, f"{width:.2f} x {height:.2f} um, {width * height:,.0f} um2, "
                    f"{width / height:.2f}:1")

    def check_banks(self):
        banks = sorted((self.box(i.getBBox()), i.getOrient(), i.getName()) for i in self.macros
                       if i.getMaster().getName() == self.targets["bank_master"])
        problems = [f"{len(banks)} banks"] if len(banks) != self.targets["banks"] else []
        problems += [f"{name} is {orient}" for _, orient, name in banks if orient != "R0"]
        gaps = [b[0] - a[2] for (a, _, _), (b, _, _) in zip(banks, banks[1:])]
        for gap, (a, _, west), (b, _, east) in zip(gaps, banks, banks[1:]):
            if gap <= 0 or gap > self.targets["channel_max"] or abs(a[1] - b[1]) > 1e-3:
                problems.append(f"{west} to {east}: channel {gap:.2f} um, rows {a[1]:.2f}/{b[1]:.2f}")
        self.report("banks", problems, f"in a row, channels up to {max(gaps, default=0):.2f} um")
        return [box for box, _, _ in banks]

    def check_strip(self, banks):
        strip_top = min(b[1] for b in banks) - float(self.setting("MACRO_ROWS_HALO_Y"))
        strip = strip_top - self.core[1]
        rows = int(self.setting("FLOORPLAN_STRIP_ROWS"))
        wanted = rows * self.row_height
        problems = [f"{strip:.2f} um high, the config sets {rows} rows ({wanted:.2f} um)"] \
            if not wanted - 1e-3 <= strip < wanted + self.row_height - 1e-3 else []
        stray = [i.getName() for i in self.cells if self.box(i.getBBox())[3] > strip_top + 1e-6
                 and not i.getMaster().getType().startswith(("CORE_WELLTAP", "ENDCAP"))]
        stray += [i.getName() for i in self.macros if self.box(i.getBBox())[3] > strip_top + 1e-6
                  and i.getMaster().getName() != self.targets["bank_master"]]
        if stray:
            problems.append(f"{len(stray)} cells above the strip, such as {stray[0]}")
        self.report("strip", problems, f"{strip:.2f} um high ({rows} rows), every cell and SRAM inside")

    # -- keep-outs ----------------------------------------------------------
    def check_halos(self):
        halo_x, halo_y = float(self.setting("MACRO_ROWS_HALO_X")), float(self.setting("MACRO_ROWS_HALO_Y"))
        blockages = [self.box(b.getBBox()) for b in self.block.getBlockages()
                     if not b.isSoft() and b.getMaxDensity() in (0, 100)]
        rows = [self.box(row.getBBox()) for row in self.block.getRows()]
        cells = [(i.getName(), self.box(i.getBBox())) for i in self.cells]
        problems = []
        for macro in self.macros:
            x0, y0, x1, y1 = self.box(macro.getBBox())
            ring = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y0), (x0 - halo_x, y1, x1 + halo_x, y1 + halo_y),
                    (x0 - halo_x, y0, x0, y1), (x1, y0, x1 + halo_x, y1)]
            keepouts = list(blockages)
            if macro.getHalo():
                halo = macro.getHalo()
                keepouts.append((x0 - halo.xMin() / self.dbu, y0 - halo.yMin() / self.dbu,
                                 x1 + halo.xMax() / self.dbu, y1 + halo.yMax() / self.dbu))
            inside = next((name for name, box in cells if any(overlaps(box, piece) for piece in ring)), None)
            if inside:
                problems.append(f"{inside} inside the halo of {macro.getName()}")
            for row in rows:
                for piece in ring:
                    low, high = max(row[1], piece[1]), min(row[3], piece[3])
                    spans = [(b[0], b[2]) for b in keepouts if b[1] <= low + 1e-6 and b[3] >= high - 1e-6]
                    if overlaps(row, piece) and not covered(max(row[0], piece[0]), min(row[2], piece[2]), spans):
                        problems.append(f"row at y {row[1]:.3f} enters the halo of {macro.getName()} "
                                        "with no keep-out")
                        break
                else:
                    continue
                break
        self.report("halos", problems, f"{len(self.macros)} macros keep {halo_x} x {halo_y} um clear")

    # -- pins ---------------------------------------------------------------
    def pins(self):
        pins = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
            if not boxes:
                raise Unreadable(f"pin {bterm.getName()} is not placed")
            x0, y0, x1, y1 = self.box(boxes[0])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distances = {"west": x - self.die[0], "east": self.die[2] - x,
                         "south": y - self.die[1], "north": self.die[3] - y}
            side = min(distances, key=distances.get)
            side = side if distances[side] <= PIN_EDGE else "inside"
            pins[bterm.getName()] = (x, side, boxes[0].getTechLayer().getName())
        return pins

    def check_top_pins(self):
        def member(base, prefixes):
            return any(base.startswith(p) if p.endswith("_") else base == p for p in prefixes)
        pins, south, wrong = self.pins(), [], []
        for name, (x, side, _) in pins.items():
            base = name.split("[")[0]
            group = next((g for g, prefixes in enumerate(SOUTH_GROUPS) if member(base, prefixes)), None)
            wanted = "south" if group is not None else "west" if member(base, WEST_PORTS) else None
            if wanted is None:
                wrong.append(f"{name} belongs to no interface")
            elif side != wanted:
                wrong.append(f"{name} on {side}, wanted {wanted}")
            if group is not None:
                south.append((x, group, name))
        self.report("pin_sides", wrong, f"{len(south)} south, {len(pins) - len(south)} west")
        south.sort()
        disorder = [f"{b[2]} west of {a[2]}" for a, b in zip(south, south[1:]) if b[1] < a[1]]
        self.report("pin_order", disorder or ([] if south else ["no south pins"]),
                    "south groups run west to east in interface order")

    def check_bank_pins(self):
        pins, layer = self.pins(), self.targets["pin_layer"]
        self.report("pin_sides", [f"{name} on {side} {pin_layer}" for name, (_, side, pin_layer) in pins.items()
                                  if side != "south" or pin_layer != layer], f"{len(pins)} pins south on {layer}")
        clock = self.targets["clock_port"]
        if clock not in pins:
            raise Unreadable(f"no pin {clock}")
        offset = pins[clock][0] - (self.die[0] + self.die[2]) / 2
        self.report("clock_pin", [f"{offset:+.1f} um from the middle of the south edge"]
                    if abs(offset) > self.targets["clock_middle"] * (self.die[2] - self.die[0]) else [],
                    f"{offset:+.1f} um from the middle")

    # -- macro orientation --------------------------------------------------
    def check_pairs(self):
        rows = {}
        for inst in self.macros:
            if inst.getMaster().getName() in self.targets["pair_masters"]:
                box = self.box(inst.getBBox())
                rows.setdefault(round(box[3], 1), []).append((box, inst.getOrient(), inst.getName()))
        problems = [] if rows else ["no macros of " + ", ".join(self.targets["pair_masters"])]
        for members in rows.values():
            members.sort()
            if len(members) % 2:
                problems.append(f"odd count in the row of {members[0][2]}")
                continue
            for (west_box, west_orient, west), (east_box, east_orient, east) in zip(members[::2], members[1::2]):
                gap = east_box[0] - west_box[2]
                if west_orient not in PINS_EAST or east_orient not in PINS_WEST:
                    problems.append(f"{west} ({west_orient}) and {east} ({east_orient}) do not face")
                elif not PIN_CHANNEL[0] <= gap <= PIN_CHANNEL[1]:
                    problems.append(f"{west} and {east} face across {gap:.2f} um")
        self.report("macro_pairs", problems, f"{sum(len(m) for m in rows.values()) // 2} facing pairs")

    # -- routing layers -----------------------------------------------------
    def check_layers(self, wanted):
        import odb
        tech = self.block.getTech()
        if tech.findLayer(wanted) is None:
            raise Unreadable(f"no layer {wanted} in the technology")
        used = {box.getTechLayer() for bterm in self.block.getBTerms()
                for pin in bterm.getBPins() for box in pin.getBoxes()}
        for net in self.block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
                    used.add(via.getTopLayer() if via else box.getTechLayer())
            if net.getWire():
                decoder = odb.dbWireDecoder()
                decoder.begin(net.getWire())
                while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                    via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else \
                        decoder.getVia() if opcode == odb.dbWireDecoder.VIA else None
                    used.add(via.getTopLayer() if via else decoder.getLayer())
        limit = tech.findLayer(wanted).getRoutingLevel()
        above = sorted({layer.getName() for layer in used if layer and layer.getRoutingLevel() > limit})
        configured = self.setting("MAX_ROUTING_LAYER")
        problems = [f"MAX_ROUTING_LAYER is {configured}, wanted {wanted}"] if configured != wanted else []
        self.report("layers", problems + ([f"shapes on {', '.join(above)} above {wanted}"] if above else []),
                    f"routing and pins up to {wanted}")

    # -- scan chains --------------------------------------------------------
    def kind_of(self, inst):
        master = inst.getMaster()
        if master.getName() not in self.kinds:
            terms = {m.getName(): m.getIoType() for m in master.getMTerms()
                     if m.getSigType() not in ("POWER", "GROUND")}
            inputs = [n for n, io in terms.items() if io == "INPUT"]
            outputs = [n for n, io in terms.items() if io == "OUTPUT"]
            kind = ("macro" if master.isBlock() else
                    ("scan flop" if "SI" in terms else "flop") if "CLK" in terms and {"Q", "QN"} & set(terms) else
                    "clock gate" if "CLK" in terms and len(outputs) == 1 else
                    "buffer" if len(inputs) == 1 and len(outputs) == 1 else "logic")
            self.kinds[master.getName()] = (kind, inputs, outputs)
        return self.kinds[master.getName()]

    @staticmethod
    def net_of(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm else None

    def source_of(self, net, through_gates):
        for _ in range(64):
            port = next((b for b in net.getBTerms() if b.getIoType() == "INPUT"), None) if net else None
            if port:
                return "port", port.getName()
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None) if net else None
            if driver is None:
                return None, None
            kind, inputs, _ = self.kind_of(driver.getInst())
            if kind == "buffer" or kind == "clock gate" and through_gates:
                net = self.net_of(driver.getInst(), inputs[0] if kind == "buffer" else "CLK")
            else:
                return kind, driver.getInst()
        return None, None

    def clock_root(self, flop):
        kind, root = self.source_of(self.net_of(flop, "CLK"), True)
        return root if kind == "port" else root.getName() if root else None

    # Loads of a net through buffers and through scan gates, the two-input
    # cells whose other input is one of the scan-enable nets.
    def sinks(self, net, enables=frozenset()):
        seen, queue, found = set(), [net], []
        while queue:
            net = queue.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            found += [("port", None, b.getName()) for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            for iterm in filter(lambda iterm: iterm.isInputSignal(), net.getITerms()):
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                kind, inputs, outputs = self.kind_of(inst)
                others = [self.net_of(inst, name) for name in inputs if name != pin]
                if kind == "buffer" or (kind == "logic" and len(others) == 1 and len(outputs) == 1
                                        and others[0] and others[0].getName() in enables):
                    queue.append(self.net_of(inst, outputs[0]))
                else:
                    found.append((kind, inst, pin))
        return found, seen

    def trace_chain(self, index, enables):
        start, end, flops = self.block.findBTerm(f"scan_in[{index}]"), f"scan_out[{index}]", []
        net = start.getNet() if start else None
        while net:
            ends = [(kind, inst, pin) for kind, inst, pin in self.sinks(net, enables)[0]
                    if (kind, pin) in (("port", end), ("scan flop", "SI"))
                    or kind == "macro" and pin.startswith("scan_in")]
            if len(ends) != 1:
                return flops, f"{len(ends)} ways on from net {net.getName()}"
            kind, inst, pin = ends[0]
            if kind != "scan flop":
                return flops, None if kind == "port" else f"enters {inst.getName()}/{pin}"
            if inst in flops:
                return flops, f"loops at {inst.getName()}"
            flops.append(inst)
            net = self.net_of(inst, "QN" if "QN" in self.kind_of(inst)[2] else "Q")
        return flops, f"scan_in[{index}] is not connected" if not flops else f"{flops[-1].getName()} drives nothing"

    def check_chains(self, sync_glob, chain_max):
        port = self.block.findBTerm("scan_en")
        enables = self.sinks(port.getNet())[1] if port and port.getNet() else set()
        problems, lengths = [], []
        for index, clock in self.targets["chains"].items():
            flops, error = self.trace_chain(index, enables)
            if error or not flops:
                problems.append(f"chain {index}: {error or 'empty'}")
                continue
            lengths.append(len(flops))
            if len(flops) > chain_max:
                problems.append(f"chain {index} holds {len(flops)} flops, over {chain_max}")
            roots = {self.clock_root(flop) for flop in flops}
            if roots != {clock}:
                problems.append(f"chain {index} is clocked by {sorted(str(r) for r in roots)}, wanted {clock}")
            last = flops[-1]
            kind, source = self.source_of(self.net_of(last, "D"), False)
            if kind in ("flop", "scan flop") and self.clock_root(source) != self.clock_root(last):
                problems.append(f"chain {index} ends on {last.getName()}, the first stage of a synchronizer")
            elif sync_glob and fnmatch.fnmatch(last.getName(), sync_glob):
                problems.append(f"chain {index} ends on {last.getName()}, named as a synchronizer's first stage")
        self.report("scan_chains", problems,
                    f"{len(lengths)} chains, longest {max(lengths, default=0)} of {chain_max}")

    # -- frozen layout ------------------------------------------------------
    def check_frozen(self, base_path, base):
        if base.getName() != self.block.getName():
            raise Unreadable(f"{base_path} is of {base.getName()}, not {self.block.getName()}")
        old, new, lines = frozen_facts(base), frozen_facts(self.block), []
        for group in old:
            for key in sorted(set(old[group]) | set(new[group])):
                if key not in new[group]:
                    lines.append(f"{group} {key}: only in the base ({old[group][key]})")
                elif key not in old[group]:
                    lines.append(f"{group} {key}: not in the base ({new[group][key]})")
                elif old[group][key] != new[group][key]:
                    lines.append(f"{group} {key}: {old[group][key]} in the base, {new[group][key]} now")
        self.report("frozen", [f"{len(lines)} differences from {base_path}"] if lines else [],
                    f"macros, outline, pins and supply shapes equal those of {base_path}", lines)

    # -- all ----------------------------------------------------------------
    def run(self, args):
        top_layer = read_limits(self.design)
        if self.block.getName() != self.design or self.setting("DESIGN_NAME") != self.design:
            raise Unreadable(f"layout of {self.block.getName()}, config of {self.setting('DESIGN_NAME')}, "
                             f"not {self.design}")
        unplaced = [i.getName() for i in self.block.getInsts()
                    if not i.isPlaced() and (i.getMaster().isBlock() or self.stage == "place")]
        if unplaced:
            self.report("placement", [f"{len(unplaced)} components unplaced, such as {unplaced[0]}"], "")
            return
        self.check_layers(top_layer)
        self.check_halos()
        self.check_pairs()
        if self.design == "calvert_l2c":
            self.check_outline()
            banks = self.check_banks()
            if banks:
                self.check_strip(banks)
            self.check_top_pins()
        else:
            self.check_utilization()
            self.check_bank_pins()
        if self.stage == "place":
            self.check_chains(args.sync_first_stage, args.chain_max)
        else:
            self.notes.append("skip scan_chains: not stitched before placement")
        if args.frozen:
            self.check_frozen(args.frozen, read_layout(args.frozen, args.lef))


# ---------------------------------------------------------------------------
# Pending list and verdict
# ---------------------------------------------------------------------------
# A miss may stand only under its own row of the pending list, and a row
# under which nothing misses any more is itself an error.
def verdict(args, checker):
    prefix = f"floorplan_{args.design}_"
    listed = set()
    if args.pending:
        with open(args.pending) as pending:
            listed = {line.split()[0][len(prefix):] for line in pending if line.startswith(prefix)}
    missed = {check for check, _, _ in checker.misses}
    stale = sorted(listed - missed)
    unlisted = [check for check, _, _ in checker.misses if check not in listed]
    for line in (checker.passes if args.verbose else []) + checker.notes:
        print(line)
    for check, line, details in checker.misses:
        print(line + (f" (pending: {prefix}{check})" if check in listed else ""))
        for detail in details[:100]:
            print(f"    {detail}")
        if len(details) > 100:
            print(f"    and {len(details) - 100} more")
    for key in stale:
        print(f"STALE pending row {prefix}{key}: nothing misses under it")
    print(f"check_floorplan: {args.design}: {len(checker.misses)} misses, {len(unlisted)} not pending, "
          f"{len(checker.passes)} passed")
    return 1 if unlisted or stale else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF (or .odb)")
    parser.add_argument("--config", required=True, help="the design's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="technology, cells and macros")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--sync-first-stage", default="", help="glob of synchronizer first stages")
    parser.add_argument("--chain-max", type=int, default=500)
    parser.add_argument("--pending", help="pending list whose floorplan_DESIGN_CHECK rows excuse a miss")
    parser.add_argument("--frozen", help="base layout whose macros, outline, pins and supply shapes must stay")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        return outside()
    try:
        checker = Checker(args, read_layout(args.layout, args.lef), read_settings(args.config))
        checker.run(args)
        return verdict(args, checker)
    except (Unreadable, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2


# The checks run inside the layout tool's Python. Its readers only warn about
# much that they skip, and stop the process on a syntax error, so any warning,
# error or missing verdict from that run makes the layout unreadable.
def outside():
    command = ["openroad", "-python", "-no_splash", "-no_init", "-exit", __file__, *sys.argv[1:]]
    result = subprocess.run(command, capture_output=True, text=True)
    report = [line for line in result.stdout.splitlines() if not line.startswith("[INFO")]
    if any(re.match(r"\[(WARNING|ERROR|CRITICAL)", line) for line in report):
        print("check_floorplan: cannot check: the layout reader complained:", *report[:20], sep="\n", file=sys.stderr)
        return 2
    print("\n".join(report), end="\n" if report else "")
    if result.returncode in (0, 1) and report and report[-1].startswith("check_floorplan: "):
        return result.returncode
    errors = [line for line in result.stderr.splitlines() if line.strip()]
    if result.returncode == 2 and errors and errors[-1].startswith("check_floorplan: cannot check"):
        print(errors[-1], file=sys.stderr)
    else:
        print(f"check_floorplan: cannot check: the layout tool exited {result.returncode}\n"
              + "\n".join(errors[-10:]), file=sys.stderr)
    return 2


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
