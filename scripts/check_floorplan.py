#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = "ihp-sg13g2"

# FLOORPLAN TARGETS
UTILISATION = 63.0          # percent, cells and macros over the core
UTILISATION_TOLERANCE = 2.0
PIN_KEEPOUT = 15.0          # um in front of an SRAM's pin edge
SIDE_KEEPOUT = 5.0          # um along the other free edges
TABLE_GAP = 5.0             # most space between two macros that stand side by side
GCELL = 7.2                 # the global router's gcells, 15 Metal2 tracks, from the die's origin
TOP_TABLE_GAP = (2.4, 9.6)  # the top's tables: wells 2.4 apart at least, pin edges on the router's 7.2 um gcells
MAX_CHANNEL = 40.0          # plain channel between north and south partitions
RING = 30.0                 # supply ring along the west and east die edges
SPINE_FLOOR = 544.8         # the spine is kept this wide even when its cells need less
DIE_GOAL = 9360000.0        # um2, the top's die area limit, which a spine wider than its floor fills
SITE_WIDTH = 0.48
TAP_TOLERANCE = 10.0
SCAN_END_DISTANCE = 100.0   # um, most from a chain's first or last flop to the pin it meets
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
GRID_LAYERS = {"part": {"Metal1", "Metal5", "TopMetal1"},
               "top": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}}
SUPPLY_PIN_LAYERS = {"part": {"TopMetal1"}, "top": {"TopMetal1", "TopMetal2"}}
HOOKS = ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "IO_CONSTRAINTS", "MACRO_PLACEMENT_TCL",
         "PDN_TCL", "POST_CTS_TCL"]
STITCH_HOOK = "POST_GLOBAL_PLACE_TCL"   # a level that sets it stitches its chains and has them checked

LEVELS = {"part": ("clu_part", "flow/part/config.mk"), "top": ("clu_top", "flow/top/config.mk")}

# Pin groups of the partition, north to south.
PART_GROUPS = [
    ("ingress", r"ing_"),
    ("configuration", r"cfg_"),
    ("sequence", r"seq_"),
    ("halo north", r"halo_(out|in)_data\[(\d+)\]", "north"),
    ("clock and reset", r"(clk_core|rst_n|halo_out_valid|halo_in_valid)$"),
    ("halo south", r"halo_(out|in)_data\[(\d+)\]", "south"),
    ("egress", r"egr_"),
    ("test and identity", r"(test_mode|scan_|bist_|part_id)"),
]
TOP_NORTH_PINS = r"(evt_|clk_core$)"
TOP_SOUTH_PINS = r"(clu_|spi_|test_mode|scan_|bist_|clk_reg|rst_core_n|rst_reg_n)"

# Orientation of a DEF component, as OpenROAD names it.
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, level, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {level}: {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# CONFIGURATION
def read_config(config, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / KIT
    makefile = (f"include {config}\nPLATFORM_DIR = {platform}\ninclude {platform}/config.mk\n"
                "print-%: ; @echo '$*=$($*)'\n")
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-"]
                            + [f"print-{name}" for name in names],
                            input=makefile, capture_output=True, text=True, cwd=REPO)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lef_pins(paths, macros):
    """Pin boxes of MACROS, relative to each macro's origin: {macro: {pin: box}}."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
            if name not in macros:
                continue
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
                if rect:
                    pins.setdefault(name, {})[pin] = tuple(float(v) for v in rect.groups())
    return pins


# DEF
class Def:
    def __init__(self, path, sizes):
        self.path = path
        tokens = Path(path).read_text().split()
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.special = []
        self.nets = {}
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "UNITS":
                self.units = float(tokens[position + 3])
            elif token == "DIEAREA":
                numbers = [float(t) for t in tokens[position + 1:position + 9] if t not in "()"]
                self.die = tuple(n / self.units for n in numbers[:4])
            elif token == "ROW":
                self.rows.append(self.row(tokens, position, sizes))
            elif token in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and tokens[position + 2] == ";":
                end = tokens.index("END", position)
                while tokens[end + 1] != token:
                    end = tokens.index("END", end + 1)
                body = tokens[position + 3:end]
                getattr(self, "read_" + token.lower())(self.statements(body), sizes)
                position = end + 1
            position += 1
        row_boxes = [row for row in self.rows if row]
        self.core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                     max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)) if row_boxes else None

    @staticmethod
    def statements(body):
        statement = []
        for token in body:
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)

    def row(self, tokens, position, sizes):
        x, y = float(tokens[position + 3]), float(tokens[position + 4])
        count_x, count_y = int(tokens[position + 7]), int(tokens[position + 9])
        step_x = float(tokens[position + 11])
        site = sizes.get(tokens[position + 2], (0.48, 3.78))
        x0, y0 = x / self.units, y / self.units
        return (x0, y0, x0 + max(count_x, 1) * step_x / self.units if count_x > 1 else x0 + site[0],
                y0 + count_y * site[1])

    def read_components(self, statements, sizes):
        for words in statements:
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = float(words[index + 2]) / self.units, float(words[index + 3]) / self.units
                    place = (x, y, words[index + 5])
            width, height = sizes.get(master, (None, None))
            box = None
            cell_area = width * height if width is not None else 0.0
            if place and width is not None:
                if place[2] in ("W", "E", "FW", "FE"):
                    width, height = height, width
                box = (place[0], place[1], place[0] + width, place[1] + height)
            self.components.append({"name": name, "master": master, "box": box, "area": cell_area,
                                    "orient": ORIENTATIONS.get(place[2]) if place else None})

    def read_pins(self, statements, sizes):
        for words in statements:
            pin = {"name": words[1], "use": "SIGNAL", "ports": []}
            shapes = []
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [float(t) / self.units for t in words[index + 2:index + 12]
                               if re.fullmatch(r"-?\d+(\.\d+)?", t)][:4]
                    shapes.append((words[index + 1], numbers))
                elif word in ("PLACED", "FIXED", "FIRM", "COVER") and shapes:
                    x, y = float(words[index + 2]) / self.units, float(words[index + 3]) / self.units
                    orient = words[index + 5]
                    pin["ports"] += [(layer, self.pin_box(rect, x, y, orient)) for layer, rect in shapes]
                    shapes = []
            self.pins.append(pin)

    @staticmethod
    def pin_box(rect, x, y, orient):
        x1, y1, x2, y2 = rect
        corners = [(x1, y1), (x2, y2)]
        turned = []
        for cx, cy in corners:
            cx, cy = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                      "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[orient]
            turned.append((cx + x, cy + y))
        return (min(p[0] for p in turned), min(p[1] for p in turned),
                max(p[0] for p in turned), max(p[1] for p in turned))

    def read_blockages(self, statements, sizes):
        for words in statements:
            if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
                continue
            for index, word in enumerate(words):
                if word == "RECT":
                    numbers = [float(t) / self.units for t in words[index + 1:index + 9] if t not in "()"]
                    self.blockages.append(tuple(numbers[:4]))

    def read_specialnets(self, statements, sizes):
        for words in statements:
            net = words[1]
            layer = width = None
            points = []
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    self.flush_wire(net, layer, width, points)
                    layer, width, points = words[index + 1], float(words[index + 2]) / self.units, []
                    index += 3
                    continue
                # Patches that keep a via's metal above the minimum area belong to the via.
                if word == "SHAPE" and words[index + 1] == "DRCFILL":
                    layer = None
                    index += 2
                    continue
                if word == "(" and layer:
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else float(x) / self.units,
                                   last[1] if y == "*" else float(y) / self.units))
                    index = words.index(")", index)
                elif word == "RECT" and layer:
                    numbers = [float(t) / self.units for t in words[index + 1:index + 9] if t not in "()"]
                    self.special.append((net, layer, tuple(numbers[:4])))
                    index += 8
                index += 1
            self.flush_wire(net, layer, width, points)

    def read_nets(self, statements, sizes):
        for words in statements:
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections

    def flush_wire(self, net, layer, width, points):
        # A point with no width is a via, which is not a wire of its layer.
        if not width or not layer:
            return
        half = width / 2
        for start, end in zip(points, points[1:]):
            horizontal = start[1] == end[1]
            self.special.append((net, layer, (min(start[0], end[0]) - (0 if horizontal else half),
                                              min(start[1], end[1]) - (half if horizontal else 0),
                                              max(start[0], end[0]) + (0 if horizontal else half),
                                              max(start[1], end[1]) + (half if horizontal else 0))))

    def macros(self, sizes, blocks):
        return [c for c in self.components if c["master"] in blocks]

    def signal_pins(self):
        return [p for p in self.pins if p["use"] not in ("POWER", "GROUND")]


# SETTINGS
def check_settings(report, level, config, values):
    routing = values.get("MAX_ROUTING_LAYER", [""])[0]
    report.check(level, "routing layers", routing == "Metal4"
                 and values.get("MIN_ROUTING_LAYER", [""])[0] in ("Metal1", "Metal2"),
                 f"signals on {values.get('MIN_ROUTING_LAYER', ['?'])[0]} to {routing or '?'}")
    fill = values.get("FILL_CELLS", [])
    report.check(level, "fill cells", bool(fill) and not any("decap" in cell for cell in fill),
                 " ".join(fill) or "none set")
    corners = values.get("CORNERS", [])
    report.check(level, "corners", "slow" in corners and "fast" in corners, " ".join(corners) or "none set")
    missing = [hook for hook in HOOKS if not values.get(hook) or not Path(values[hook][0]).is_file()]
    report.check(level, "hooks", not missing, "missing " + " ".join(missing) if missing else "all present")


# PARTITION
def part_role(name):
    if "u_inq" in name:
        return "input queue"
    if "u_outq" in name:
        return "output queue"
    match = re.search(r"lane\W*(\d)", name)
    return f"lane {match.group(1)} table" if match else None


def keepout(box, orient, core):
    pins_south = orient in ("R0", "MY")
    bottom = box[1] - (PIN_KEEPOUT if pins_south else SIDE_KEEPOUT)
    top = box[3] + (SIDE_KEEPOUT if pins_south else PIN_KEEPOUT)
    return (max(core[0], box[0] - SIDE_KEEPOUT), max(core[1], bottom),
            min(core[2], box[2] + SIDE_KEEPOUT), min(core[3], top))


def check_part(report, floorplan, placed, sizes, blocks, stitched=False, chain_report=None, block_pins=None):
    level = "clu_part"
    die = floorplan.die
    cells = sum(c["area"] for c in floorplan.components if c["master"] not in blocks)
    macros = floorplan.macros(sizes, blocks)
    # Rows are cut under the macro rows, so the core is the extent of the rows and the macros.
    boxes = [floorplan.core] + [m["box"] for m in macros if m["box"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    macro_area = sum(c["area"] for c in macros)
    utilisation = 100.0 * (cells + macro_area) / area(core)
    report.check(level, "utilisation", abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
                 f"{utilisation:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                 f"(target {UTILISATION:.0f} +- {UTILISATION_TOLERANCE:.0f})")

    # Macros
    # Each lane's table stands at the west end of its edge and its queue at the east end.
    roles = {part_role(m["name"]): m for m in macros}
    expected = {"lane 0 table": ("R0", "north", "west"), "input queue": ("R0", "north", "east"),
                "lane 1 table": ("MX", "south", "west"), "output queue": ("MX", "south", "east")}
    report.check(level, "macro count", len(macros) == 4 and set(roles) == set(expected),
                 f"{len(macros)} macros: " + ", ".join(sorted(str(r) for r in roles)))
    for role, (orient, edge, end) in expected.items():
        macro = roles.get(role)
        if not macro or not macro["box"]:
            report.check(level, f"{role}", False, "not found or not placed")
            continue
        box = macro["box"]
        report.check(level, f"{role} orientation", macro["orient"] == orient,
                     f"{macro['orient']}, expected {orient}")
        report.check(level, f"{role} inside core", contains(core, box), f"{box}")
        # A macro stands back from its core edge by less than a gcell, so that its pin edge
        # lies on the gcell grid.
        distance = core[3] - box[3] if edge == "north" else box[1] - core[1]
        pin_edge = box[1] if edge == "north" else box[3]
        on_grid = abs(pin_edge - round(pin_edge / GCELL) * GCELL) < 0.01
        report.check(level, f"{role} on {edge} edge", -0.01 < distance < GCELL and on_grid,
                     f"{distance:.3f} um from the core edge, pin edge at {pin_edge:.2f} um"
                     + ("" if on_grid else f", off the {GCELL} um gcell grid"))
        distance = box[0] - core[0] if end == "west" else core[2] - box[2]
        report.check(level, f"{role} on {end} edge", abs(distance) < 0.01, f"{distance:.3f} um from the core edge")
    for edge, table, queue in (("north", "lane 0 table", "input queue"), ("south", "lane 1 table", "output queue")):
        if table in roles and queue in roles and roles[table]["box"] and roles[queue]["box"]:
            gap = roles[queue]["box"][0] - roles[table]["box"][2]
            report.check(level, f"{edge} macro row", 0 <= gap <= TABLE_GAP,
                         f"{queue} {gap:.2f} um east of {table}")

    # Keep-outs
    zones = [keepout(m["box"], m["orient"], core) for m in macros if m["box"]]
    uncovered = [zone for zone in zones if not any(contains(b, zone) for b in floorplan.blockages)]
    report.check(level, "keep-out blockages", zones and not uncovered,
                 f"{len(zones) - len(uncovered)} of {len(zones)} macro keep-outs blocked")
    if placed:
        intruders = [c["name"] for c in placed.components
                     if c["box"] and c["master"] not in blocks and any(overlap(c["box"], z) for z in zones)]
        report.check(level, "keep-outs clear", not intruders,
                     f"{len(intruders)} cells inside keep-outs" + (f", first {intruders[0]}" if intruders else ""))

    # Pins
    pins = floorplan.signal_pins()
    off_edge = [p["name"] for p in pins if not p["ports"] or abs(p["ports"][0][1][2] - die[2]) > 0.01]
    report.check(level, "pins on east edge", pins and not off_edge,
                 f"{len(pins) - len(off_edge)} of {len(pins)}" + (f", first off edge {off_edge[0]}" if off_edge else ""))
    wrong_layer = [p["name"] for p in pins if p["ports"] and p["ports"][0][0] != "Metal3"]
    report.check(level, "pin layer", not wrong_layer,
                 "Metal3" if not wrong_layer else f"{len(wrong_layer)} not on Metal3, first {wrong_layer[0]}")
    check_part_groups(report, level, pins, die)
    if macros:
        band = max(m["box"][3] - m["box"][1] for m in macros if m["box"]) + PIN_KEEPOUT
        facing = [p["name"] for p in pins if p["ports"]
                  and not core[1] + band <= (p["ports"][0][1][1] + p["ports"][0][1][3]) / 2 <= core[3] - band]
        report.check(level, "pins clear of macro rows", not facing,
                     f"{len(facing)} pins within {band:.1f} um of the north or south core edge"
                     + (f", first {facing[0]}" if facing else ""))

    supply = [port[0] for p in floorplan.pins if p["use"] in ("POWER", "GROUND") for port in p["ports"]]
    report.check(level, "supply pins", supply and set(supply) <= SUPPLY_PIN_LAYERS["part"],
                 f"{len(supply)} shapes on {' '.join(sorted(set(supply))) or 'nothing'}")
    check_grid(report, level, floorplan, macros, "part")
    if placed:
        check_scan(report, level, placed, stitched, chain_report, block_pins, sizes)


def check_part_groups(report, level, pins, die):
    halo_width = sum(1 for p in pins if re.match(r"halo_out_data\[", p["name"]))
    centres = {}
    for pin in pins:
        if not pin["ports"]:
            continue
        y = (pin["ports"][0][1][1] + pin["ports"][0][1][3]) / 2
        for group in PART_GROUPS:
            match = re.match(group[1], pin["name"])
            if not match:
                continue
            if len(group) == 3:
                half = "north" if int(match.group(2)) < halo_width // 2 else "south"
                if half != group[2]:
                    continue
            centres.setdefault(group[0], []).append(y)
            break
    spans = [(name, min(centres[name]), max(centres[name])) for name, *_ in PART_GROUPS if name in centres]
    ordered = all(upper[1] > lower[2] for upper, lower in zip(spans, spans[1:]))
    found = sorted(spans, key=lambda span: -span[2])
    report.check(level, "pin groups", len(spans) == len(PART_GROUPS) and ordered,
                 "north to south: " + ", ".join(name for name, *_ in found))
    clock = centres.get("clock and reset")
    if clock:
        offset = sum(clock) / len(clock) - (die[1] + die[3]) / 2
        report.check(level, "clock pins in the middle", abs(offset) <= 0.05 * (die[3] - die[1]),
                     f"{offset:+.1f} um from the middle of the edge")


def check_grid(report, level, layout, macros, kind):
    layers = {layer for net, layer, box in layout.special if not layer.startswith(("Via", "TopVia"))}
    report.check(level, "grid layers", layers and layers <= GRID_LAYERS[kind],
                 " ".join(sorted(layers)) or "no supply wiring")
    for macro in macros:
        if not macro["box"] or macro["master"].startswith("clu_"):
            continue
        layer = "Metal5" if macro["orient"] in ("R0", "MX", "MY", "R180") else "TopMetal1"
        nets = {net for net, wire_layer, box in layout.special if wire_layer == layer and overlap(box, macro["box"])}
        report.check(level, f"{macro['name']} grid", {"VDD", "VSS"} <= nets,
                     f"{layer} straps of {' '.join(sorted(nets)) or 'no net'} cross it")


# SCAN CHAINS
# Cells that a chain may pass on its way from one scan flop to the next, with their input
# and output pins and whether they invert.
PASS_CELLS = [(re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
              (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True)]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_")
LOCKUP = re.compile(r"sg13g2_dllrq_")


class Netlist:
    def __init__(self, layout):
        self.masters = {c["name"]: c["master"] for c in layout.components}
        self.pin_net = {}
        self.members = layout.nets
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def reach(self, net, skip=()):
        """Loads that NET reaches through buffers and inverters, each with its inversion."""
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.members.get(net, []):
                if (inst, pin) in skip:
                    continue
                master = self.masters.get(inst, "")
                passed = False
                for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                    if pattern.match(master) and pin == input_pin:
                        passed = True
                        if (inst, output_pin) in self.pin_net:
                            frontier.append((self.pin_net[(inst, output_pin)], inverted ^ inverting))
                if not passed and not (inst != "PIN" and pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK")):
                    found.append((inst, pin, inverted))
        return found


def trace_chain(netlist, index, blocks):
    """Elements of chain INDEX from scan_in to scan_out: (kind, name, clock net) tuples."""
    net = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
    elements = []
    visited = set()
    while net is not None:
        steps = [(inst, pin) for inst, pin, inverted in netlist.reach(net)
                 if (inst == "PIN" and pin.startswith("scan_out"))
                 or (SCAN_FLOP.match(netlist.masters.get(inst, "")) and pin == "SCD")
                 or (LOCKUP.match(netlist.masters.get(inst, "")) and pin == "D")
                 or (netlist.masters.get(inst) in blocks and pin.startswith("scan_in"))]
        if len(steps) != 1:
            return elements, f"{len(steps)} next elements after net {net}"
        inst, pin = steps[0]
        if inst == "PIN":
            return elements, pin
        master = netlist.masters[inst]
        # A block holds several chains, so it is passed once for each of its scan inputs.
        key = (inst, pin) if master in blocks else inst
        if key in visited:
            return elements, f"{inst} is passed twice"
        visited.add(key)
        if master in blocks:
            elements.append(("block", inst, pin))
            net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        elif LOCKUP.match(master):
            elements.append(("latch", inst, netlist.pin_net.get((inst, "GATE_N"))))
            net = netlist.pin_net.get((inst, "Q"))
        else:
            elements.append(("flop", inst, netlist.pin_net.get((inst, "CLK"))))
            net = netlist.pin_net.get((inst, "Q"))
    return elements, "an open chain"


def read_chain_report(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0].isdigit():
            counts[int(words[0])] = (int(words[3]), int(words[4]))
    return counts


def block_pin_place(component, pin, block_pins, sizes):
    """Centre of PIN of a placed block COMPONENT, or None where its LEF or its orientation is unknown."""
    rect = block_pins.get(component["master"], {}).get(pin)
    size = sizes.get(component["master"])
    if not rect or not size or not component["box"]:
        return None
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    turned = {"R0": (x, y), "MY": (size[0] - x, y), "MX": (x, size[1] - y),
              "R180": (size[0] - x, size[1] - y)}.get(component["orient"])
    if turned is None:
        return None
    return component["box"][0] + turned[0], component["box"][1] + turned[1]


def chain_ends(placed, chains, block_pins, sizes):
    """(pin, flop, distance) for each flop that starts or ends a stretch of a chain at a pin: the
    chain's scan_in and scan_out ports and the scan pins of the blocks that it passes."""
    components = {c["name"]: c for c in placed.components}
    ports = {p["name"]: p["ports"][0][1] for p in placed.pins if p["ports"]}

    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None

    def distance(pin, place, flop):
        flop_place = centre(components[flop]["box"]) if flop in components else None
        if place is None or flop_place is None:
            return (pin, flop, None)
        return (pin, flop, abs(place[0] - flop_place[0]) + abs(place[1] - flop_place[1]))

    ends = []
    for index, elements in chains.items():
        pin = (f"scan_in[{index}]", centre(ports.get(f"scan_in[{index}]")))
        last = None
        for kind, name, extra in elements:
            if kind == "flop":
                if pin:
                    ends.append(distance(pin[0], pin[1], name))
                    pin = None
                last = name
            elif kind == "block":
                component = components.get(name)
                if last:
                    ends.append(distance(f"{name}/{extra}", component and block_pin_place(
                        component, extra, block_pins, sizes), last))
                exit_pin = extra.replace("scan_in", "scan_out")
                pin = (f"{name}/{exit_pin}", component and block_pin_place(component, exit_pin, block_pins, sizes))
                last = None
        if last:
            ends.append(distance(f"scan_out[{index}]", centre(ports.get(f"scan_out[{index}]")), last))
    return ends


def check_scan(report, level, placed, stitched=False, chain_report=None, block_pins=None, sizes=None):
    plain = [c["name"] for c in placed.components if re.match(r"sg13g2_dfrbpq?_", c["master"])]
    scan = [c["name"] for c in placed.components if SCAN_FLOP.match(c["master"])]
    report.check(level, "scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))
    if not stitched:
        return
    if not placed.nets:
        report.check(level, "scan chains", False, "the placed DEF holds no nets")
        return
    netlist = Netlist(placed)
    blocks = {c["master"] for c in placed.components if c["master"].startswith("clu_")}
    ports = sorted(int(p["name"][8:-1]) for p in placed.pins if re.fullmatch(r"scan_in\[\d+\]", p["name"]))

    # Chains
    chains = {}
    faults = []
    for index in ports:
        elements, end = trace_chain(netlist, index, blocks)
        chains[index] = elements
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
    on_chains = {name for elements in chains.values() for kind, name, clock in elements if kind == "flop"}
    missing = [name for name in scan if name not in on_chains]
    lengths = {index: sum(1 for kind, *_ in elements if kind == "flop") for index, elements in chains.items()}
    report.check(level, "scan chains", ports and not faults and not missing,
                 "; ".join(faults) if faults else
                 (f"{len(missing)} scan flops on no chain, first {missing[0]}" if missing else
                  f"{len(ports)} chains of " + " ".join(str(lengths[i]) for i in ports) + " flops"))
    if ports and lengths:
        spread = max(lengths.values()) - min(lengths.values())
        report.check(level, "scan chain balance", spread <= 0.01 * len(scan) / len(ports) + 2,
                     f"lengths differ by {spread} flops")

    # A flop that feeds only other flops' data pins may be a synchroniser's first stage.
    ends = []
    for index, elements in chains.items():
        flops = [name for kind, name, clock in elements if kind == "flop"]
        if not flops:
            continue
        output = netlist.pin_net.get((flops[-1], "Q"))
        loads = [(inst, pin) for inst, pin, inverted in netlist.reach(output)
                 if not (inst == "PIN" or pin == "SCD" or LOCKUP.match(netlist.masters.get(inst, "")))]
        if loads and all(pin == "D" and re.match(r"sg13g2_s?dfrbpq?_", netlist.masters.get(inst, ""))
                         for inst, pin in loads):
            ends.append(flops[-1])
    report.check(level, "chain ends", not ends,
                 f"{len(ends)} chains end on a flop that feeds only flops, first {ends[0]}" if ends
                 else "no chain ends on a flop that feeds only flops")

    # Chain ends
    # Each chain starts on a flop beside the pin that it comes from (its scan_in port or the
    # scan_out pin of the block that it leaves) and ends on one beside the pin that it goes to,
    # so that no port's path crosses the level, whatever the placement.
    ends = chain_ends(placed, chains, block_pins or {}, sizes or {})
    unknown = [(pin, flop) for pin, flop, far in ends if far is None]
    farthest = max((end for end in ends if end[2] is not None), key=lambda end: end[2], default=None)
    far = [end for end in ends if end[2] is not None and end[2] > SCAN_END_DISTANCE]
    report.check(level, "chain ends at pins", ends and not unknown and not far,
                 f"no place for {unknown[0][0]} or {unknown[0][1]}" if unknown else
                 "no chain end" if not ends else
                 f"{len(ends)} chain ends, {len(far)} over {SCAN_END_DISTANCE:.0f} um, farthest "
                 f"{farthest[1]} at {farthest[2]:.1f} um from {farthest[0]}")

    # Lockup latches
    # Clock nets are those of the placed design, one for each clock gate's branch.
    # A chain that leaves a hardened block needs a latch before its next flop, whatever the
    # clock net, because the block's leaves sit behind a tree of its own.
    crossings = 0
    unlatched = []
    for elements in chains.values():
        previous = None
        latch = None
        after_block = False
        for kind, name, clock in elements:
            if kind == "latch":
                latch = clock
            elif kind == "block":
                previous = latch = None
                after_block = True
            else:
                if after_block:
                    crossings += 1
                    if latch is None:
                        unlatched.append(name)
                elif previous is not None and clock != previous:
                    crossings += 1
                    if latch != previous:
                        unlatched.append(name)
                previous, latch, after_block = clock, None, False
    latches = sum(1 for elements in chains.values() for kind, *_ in elements if kind == "latch")
    report.check(level, "lockup latches", not unlatched,
                 f"{crossings} changes of clock branch, {latches} latches"
                 + (f", {len(unlatched)} without a latch on the launching branch, first before {unlatched[0]}"
                    if unlatched else ""))

    # Scan enable
    enable = netlist.pin_net.get(("PIN", "scan_en"))
    reached = {(inst, pin): inverted for inst, pin, inverted in netlist.reach(enable)} if enable else {}
    wrong = [name for name in scan if reached.get((name, "SCE")) is not False]
    report.check(level, "scan enable", enable and not wrong,
                 f"{len(wrong)} SCE pins not driven by scan_en through buffers, first {wrong[0]}" if wrong
                 else f"all {len(scan)} SCE pins on the scan_en tree")

    if chain_report:
        if not Path(chain_report).is_file():
            report.check(level, "chain report", False, f"missing {chain_report}")
            return
        listed = read_chain_report(chain_report)
        traced = {index: (lengths[index], sum(1 for kind, *_ in chains[index] if kind == "latch")) for index in ports}
        report.check(level, "chain report", listed == traced,
                     f"{chain_report} lists {len(listed)} chains as traced" if listed == traced
                     else f"{chain_report} lists {listed}, traced {traced}")


# TOP
def check_top(report, floorplan, placed, sizes, blocks, stitched=False, chain_report=None, block_pins=None):
    level = "clu_top"
    die = floorplan.die
    width, height = die[2] - die[0], die[3] - die[1]
    parts = {c["name"]: c for c in floorplan.components if c["master"] == "clu_part"}
    expected = {"u_part_nw": "R0", "u_part_sw": "R0", "u_part_ne": "MY", "u_part_se": "MY"}
    report.check(level, "partitions", set(parts) == set(expected), " ".join(sorted(parts)) or "none")
    if set(parts) != set(expected) or not all(p["box"] for p in parts.values()):
        return
    for name, orient in expected.items():
        report.check(level, f"{name} orientation", parts[name]["orient"] == orient,
                     f"{parts[name]['orient']}, expected {orient}")
    boxes = {name: parts[name]["box"] for name in expected}
    for name in ("u_part_nw", "u_part_sw"):
        report.check(level, f"{name} beside the west ring", abs(boxes[name][0] - die[0] - RING) < 0.5,
                     f"{boxes[name][0] - die[0]:.2f} um from the west edge")
    for name in ("u_part_ne", "u_part_se"):
        report.check(level, f"{name} beside the east ring", abs(die[2] - boxes[name][2] - RING) < 0.5,
                     f"{die[2] - boxes[name][2]:.2f} um from the east edge")
    for north, south in (("u_part_nw", "u_part_sw"), ("u_part_ne", "u_part_se")):
        channel = boxes[north][1] - boxes[south][3]
        report.check(level, f"channel {north[-2:]}-{south[-2:]}", 0 < channel <= MAX_CHANNEL,
                     f"{channel:.2f} um (at most {MAX_CHANNEL:.0f})")
    spine = (max(boxes["u_part_nw"][2], boxes["u_part_sw"][2]), floorplan.core[1],
             min(boxes["u_part_ne"][0], boxes["u_part_se"][0]), floorplan.core[3])
    centre = (spine[0] + spine[2]) / 2

    # Spine cells and tables
    tables = [c for c in floorplan.macros(sizes, blocks) if c["master"] != "clu_part"]
    cells = sum(c["area"] for c in floorplan.components if c["master"] not in blocks)
    utilisation = 100.0 * (cells + sum(t["area"] for t in tables)) / area(spine)
    # A spine that its cells leave under-filled is either at its floor width or the widest, in
    # whole sites, that keeps the die within its goal.
    spine_width = spine[2] - spine[0]
    at_floor = abs(spine_width - SPINE_FLOOR) <= 1.0
    widest = (spine_width >= SPINE_FLOOR and width * height <= DIE_GOAL
              and (width + SITE_WIDTH) * height > DIE_GOAL)
    report.check(level, "spine utilisation",
                 abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE
                 or ((at_floor or widest) and utilisation < UTILISATION),
                 f"{utilisation:.1f}% of a {spine_width:.1f} um spine"
                 + (" (held at its floor width)" if at_floor
                    else " (the widest within the die goal)" if widest else ""))
    roles = {("ping" if "ping" in t["name"] else "pong"): t for t in tables}
    report.check(level, "accumulator tables", set(roles) == {"ping", "pong"},
                 " ".join(t["name"] for t in tables) or "none")
    if set(roles) == {"ping", "pong"} and all(t["box"] for t in tables):
        ping, pong = roles["ping"], roles["pong"]
        report.check(level, "pong orientation", pong["orient"] == "R90", f"{pong['orient']}, pins east")
        report.check(level, "ping orientation", ping["orient"] == "MXR90", f"{ping['orient']}, pins west")
        for table in (ping, pong):
            report.check(level, f"{table['name']} in south spine",
                         contains(spine, table["box"]) and table["box"][3] <= (die[1] + die[3]) / 2,
                         f"{table['box']}")
        gap = pong["box"][0] - ping["box"][2]
        report.check(level, "tables back to back", TOP_TABLE_GAP[0] <= gap <= TOP_TABLE_GAP[1], f"{gap:.2f} um apart")

    # Keep-outs and channels
    zones = []
    for table in tables:
        if table["box"]:
            box = table["box"]
            pins_east = table["orient"] == "R90"
            zones.append((box[0] - (SIDE_KEEPOUT if pins_east else PIN_KEEPOUT), box[1] - SIDE_KEEPOUT,
                          box[2] + (PIN_KEEPOUT if pins_east else SIDE_KEEPOUT), box[3] + SIDE_KEEPOUT))
    channels = [(boxes[s][0], boxes[s][3], boxes[s][2], boxes[n][1])
                for n, s in (("u_part_nw", "u_part_sw"), ("u_part_ne", "u_part_se"))]
    uncovered = [z for z in zones + channels if not any(contains(b, z, 0.5) for b in floorplan.blockages)]
    report.check(level, "keep-out blockages", not uncovered,
                 f"{len(zones) + len(channels) - len(uncovered)} of {len(zones) + len(channels)} blocked")
    if placed:
        intruders = [c["name"] for c in placed.components
                     if c["box"] and c["master"] not in blocks and any(overlap(c["box"], z) for z in zones + channels)]
        report.check(level, "keep-outs clear", not intruders,
                     f"{len(intruders)} cells in keep-outs or channels" + (f", first {intruders[0]}" if intruders else ""))

    # Pins
    pins = floorplan.signal_pins()
    misplaced = []
    for pin in pins:
        if not pin["ports"]:
            misplaced.append(pin["name"])
            continue
        layer, box = pin["ports"][0]
        north = re.match(TOP_NORTH_PINS, pin["name"])
        south = re.match(TOP_SOUTH_PINS, pin["name"])
        edge_y = die[3] if north else die[1]
        on_edge = (north or south) and abs((box[3] if north else box[1]) - edge_y) < 0.01
        in_spine = spine[0] <= box[0] and box[2] <= spine[2]
        if not (on_edge and in_spine and layer in ("Metal2", "Metal4")):
            misplaced.append(pin["name"])
    report.check(level, "pins at the spine ends", pins and not misplaced,
                 f"{len(pins) - len(misplaced)} of {len(pins)} on Metal2 or Metal4 at their end of the spine"
                 + (f", first misplaced {misplaced[0]}" if misplaced else ""))

    # Supply taps
    expected_taps = sorted([("west", height / 6), ("west", height / 2), ("west", 5 * height / 6),
                            ("east", height / 4), ("east", 3 * height / 4)])
    for net in ("VDD", "VSS"):
        ports = [port for p in floorplan.pins if p["name"].split(".")[0] == net for port in p["ports"]]
        taps = sorted(("west" if (box[0] + box[2]) / 2 < die[0] + width / 2 else "east", (box[1] + box[3]) / 2)
                      for layer, box in ports)
        matched = len(taps) == 5 and all(a[0] == b[0] and abs(a[1] - b[1]) <= TAP_TOLERANCE
                                          for a, b in zip(taps, expected_taps))
        layers = {layer for layer, box in ports}
        report.check(level, f"{net} taps", matched and layers <= SUPPLY_PIN_LAYERS["top"],
                     ", ".join(f"{edge} {y:.0f}" for edge, y in taps) or "none")
    check_grid(report, level, floorplan, tables, "top")
    if placed:
        check_scan(report, level, placed, stitched, chain_report, block_pins, sizes)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hold a floorplanned and placed level to the floorplan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append",
                        help="level to check (default: every level that has a flow configuration)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: the flow's 2_floorplan.def)")
    parser.add_argument("--placed", help="placed DEF (default: the flow's 3_place.def)")
    parser.add_argument("--config", help="flow configuration (default: the level's config.mk)")
    parser.add_argument("--chain-report", help="scan chain report of the placed DEF (default: the flow's "
                        "scan_chains.rpt when the DEF is the flow's)")
    args = parser.parse_args()

    levels = args.level or [level for level, (_, config) in LEVELS.items() if (REPO / config).is_file()]
    if (args.floorplan or args.placed or args.config or args.chain_report) and len(levels) != 1:
        parser.error("--floorplan, --placed, --config and --chain-report need exactly one --level")
    report = Report()
    for level in levels:
        design, default_config = LEVELS[level]
        config = Path(args.config or REPO / default_config).resolve()
        results = REPO / "build" / design / "results" / KIT / design / "base"
        floorplan_def = Path(args.floorplan or results / "2_floorplan.def")
        placed_def = Path(args.placed) if args.placed else (None if args.floorplan else results / "3_place.def")
        reports = REPO / "build" / design / "reports" / KIT / design / "base"
        chain_report = args.chain_report or (None if args.placed or args.floorplan else reports / "scan_chains.rpt")
        try:
            values = read_config(config, HOOKS + [STITCH_HOOK, "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "FILL_CELLS",
                                                  "CORNERS", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
            lefs = values["TECH_LEF"] + values["SC_LEF"] + values["ADDITIONAL_LEFS"]
            missing = [path for path in lefs + [floorplan_def] + ([placed_def] if placed_def else [])
                       if not Path(path).is_file()]
            if missing:
                raise RuntimeError("missing " + " ".join(str(path) for path in missing))
            sizes = read_lef_sizes(lefs)
            blocks = {name for lef in values["ADDITIONAL_LEFS"] for name in read_lef_sizes([lef])}
            block_pins = read_lef_pins(values["ADDITIONAL_LEFS"], {name for name in blocks if name.startswith("clu_")})
            floorplan = Def(floorplan_def, sizes)
            placed = Def(placed_def, sizes) if placed_def else None
        except (RuntimeError, OSError, ValueError, IndexError) as error:
            report.check(design, "inputs", False, str(error))
            continue
        check_settings(report, design, config, values)
        if level == "part":
            check_part(report, floorplan, placed, sizes, blocks, bool(values.get(STITCH_HOOK)), chain_report,
                       block_pins)
        else:
            check_top(report, floorplan, placed, sizes, blocks, bool(values.get(STITCH_HOOK)), chain_report,
                      block_pins)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
