#!/usr/bin/env python3
# ===========================================================================
# floorplan_check.py : layout against the floorplan and scan targets
# ===========================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# ===========================================================================
# Targets
# ===========================================================================

UTILIZATION      = 0.62
GROWTH           = 0.10
HEIGHT_STEP      = 2.16
ASPECT           = 5.0
ASPECT_TOLERANCE = 0.01
HALO             = 0.54
CHANNEL          = 8.0
NORTH_SPAN       = 80.0
SOUTH_SPAN       = 180.0
EDGE_TOLERANCE   = 1.0
CHAIN_LIMIT      = 2000
SIGNAL_TOP       = "M7"
SUPPLY_LAYERS    = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

# Rows of the pending list that hold an item open, such as
# check-floorplan/macro-pin-channels
PENDING_PREFIX   = "check-floorplan/"

PIN_SIDES = [
    ("north", ["stub_*"]),
    ("south", ["proj*", "tpar_*"]),
    ("west",  ["ahb_*", "clk_*", "rst_*", "scan_*"]),
]

SEQUENTIAL   = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB[0-9]|CKINVDC)")
CLOCK_GATE   = re.compile(r"^ICG")
FILL         = re.compile(r"^(FILLER|DECAP)")
TAP          = re.compile(r"^TAPCELL")
TIE          = re.compile(r"^TIE(HI|LO)")
SYNCHRONIZER = re.compile(r"(^|\.)(first|second)_stage(\$|$)")
FIRST_STAGE  = re.compile(r"(^|\.)first_stage(\$|$)")

# Taps close every row piece, so they stand at the mouth of each channel,
# and tie cells stand at the macro pins they tie. Repair may put buffers and
# hold cells there later.
CHANNEL_CELLS = re.compile(r"^(TAPCELL|TIEHI|TIELO|FILLER|DECAP|BUF|INV|HB[0-9]|CKINVDC)")


class CannotRun(Exception):
    pass


# ===========================================================================
# LEF
# ===========================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.pin_boxes = defaultdict(list)

    @property
    def area(self):
        return self.width * self.height


def read_lef(path, masters, layers, vias):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    master = None
    pin = None
    layer = None
    via = None
    in_port = False
    port_layer = None
    in_properties = False
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if master is None and via is None and layer is None:
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif key == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            continue
        if layer is not None:
            if key == "TYPE" and words[1] == "ROUTING":
                layers.append(layer)
            elif key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            continue
        if via is not None:
            if key == "LAYER":
                vias[via].add(words[1])
            elif key == "END" and len(words) > 1 and words[1] == via:
                via = None
            continue
        if pin is not None:
            if key == "DIRECTION":
                master.pins[pin]["direction"] = words[1]
            elif key == "USE":
                master.pins[pin]["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "LAYER" and in_port:
                port_layer = words[1]
            elif key == "RECT" and in_port:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                master.pin_boxes[pin].append((port_layer, x0, y0, x1, y1))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif key == "END" and len(words) == 1:
                in_port = False
            continue
        if key == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif key == "CLASS":
            master.block = words[1] == "BLOCK"
        elif key == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif key == "END" and len(words) > 1 and words[1] == master.name:
            master = None


# ===========================================================================
# DEF
# ===========================================================================

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.vias = {}


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise CannotRun("statement without its ';' at the end of a section")


def section(handle, name):
    for line in handle:
        if line.startswith("END " + name):
            return
        yield line
    raise CannotRun(f"section {name} has no END")


def parse_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise CannotRun(f"expected a point in: {' '.join(words[:12])}")
    return words[index + 1], words[index + 2]


def read_def(path):
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.units = float(words[3])
            elif key == "DIEAREA":
                x0, y0 = parse_point(words, 1)
                x1, y1 = parse_point(words, 5)
                design.die = tuple(float(value) for value in (x0, y0, x1, y1))
            elif key == "ROW":
                design.rows.append(words)
            elif key == "VIAS":
                read_vias(section(handle, "VIAS"), design)
            elif key == "COMPONENTS":
                read_components(section(handle, "COMPONENTS"), design)
            elif key == "PINS":
                read_pins(section(handle, "PINS"), design)
            elif key == "SPECIALNETS":
                read_nets(section(handle, "SPECIALNETS"), design.special, special=True)
            elif key == "NETS":
                read_nets(section(handle, "NETS"), design.nets, special=False)
    if design.units is None or design.die is None or not design.rows:
        raise CannotRun(f"{path} lacks UNITS, DIEAREA or ROW lines")
    if not design.components or not design.pins or not design.nets:
        raise CannotRun(f"{path} lacks COMPONENTS, PINS or NETS")
    scale = design.units
    design.die = tuple(value / scale for value in design.die)
    return design


def read_vias(lines, design):
    for words in statements(lines):
        if words[0] != "-":
            raise CannotRun(f"unread VIAS line: {' '.join(words[:8])}")
        found = set()
        for index, word in enumerate(words):
            if word == "+LAYERS" or (word == "LAYERS" and words[index - 1] == "+"):
                found.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                found.add(words[index + 1])
        design.vias[words[1]] = found


def read_components(lines, design):
    for words in statements(lines):
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"unread COMPONENTS line: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                x, y = (float(value) / design.units for value in parse_point(words, index + 1))
                orient = words[index + 5]
        design.components[name] = Component(name, master, status, x, y, orient)


def read_pins(lines, design):
    for words in statements(lines):
        if len(words) < 2 or words[0] != "-":
            raise CannotRun(f"unread PINS line: {' '.join(words[:8])}")
        pin = {"name": words[1], "use": "SIGNAL", "direction": None, "layers": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword == "NET":
                    pin["net"] = words[index + 2]
                elif keyword == "USE":
                    pin["use"] = words[index + 2]
                elif keyword == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif keyword == "LAYER":
                    layer = words[index + 2]
                    offset = index + 3
                    if words[offset] == "MASK":
                        offset += 2
                    x0, y0 = parse_point(words, offset)
                    x1, y1 = parse_point(words, offset + 4)
                    pin["layers"].append((layer, float(x0), float(y0), float(x1), float(y1)))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    x, y = parse_point(words, index + 2)
                    pin["place"] = (float(x), float(y), words[index + 6])
            index += 1
        design.pins[pin["name"]] = pin


def read_nets(lines, table, special):
    for words in statements(lines):
        if len(words) < 2 or words[0] != "-":
            raise CannotRun(f"unread NETS line: {' '.join(words[:8])}")
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise CannotRun(f"unread connection in net {name}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        use = "SIGNAL"
        layers = set()
        via_names = set()
        wired = False
        while index < len(words):
            word = words[index]
            if word == "USE" and words[index - 1] == "+":
                use = words[index + 1]
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                wired = True
                layers.add(words[index + 1])
            elif word not in ("(", ")", "*", "+") and not word.lstrip("-").isdigit():
                via_names.add(word)
            index += 1
        table[name] = {"connections": connections, "use": use, "layers": layers,
                       "vias": via_names, "wired": wired}


# ===========================================================================
# Geometry
# ===========================================================================

def cell_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def core_box(design, row_height):
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for words in design.rows:
        x, y = float(words[3]) / design.units, float(words[4]) / design.units
        count = int(words[7])
        step = float(words[11]) / design.units
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + count * step), max(y1, y + row_height)
    return (x0, y0, x1, y1)


def pin_centre(pin, scale):
    if pin["place"] is None or not pin["layers"]:
        return None
    x, y, orient = pin["place"]
    _, x0, y0, x1, y1 = pin["layers"][0]
    dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
    rotate = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
              "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}
    dx, dy = rotate[orient]
    return ((x + dx) / scale, (y + dy) / scale)


def pin_edge_at_r0(master):
    xs = []
    for pin, info in master.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, _, x1, _ in master.pin_boxes[pin]:
            xs.append((x0 + x1) / 2)
    if not xs:
        raise CannotRun(f"macro {master.name} has no signal pin shapes")
    return "west" if sum(xs) / len(xs) < master.width / 2 else "east"


def facing(edge_at_r0, orient):
    flipped = orient in ("FN", "S")
    if not flipped:
        return edge_at_r0
    return "east" if edge_at_r0 == "west" else "west"


# ===========================================================================
# Settings
# ===========================================================================

def read_setup(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    values = {}
    for match in re.finditer(r"^set ::(\w+)(?:\((\w+)\))? (.*)$", text, re.M):
        name, key, value = match.groups()
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        if key:
            values.setdefault(name, {})[key] = value
        else:
            values[name] = value
    for name in ("tech_lef", "cell_lefs", "macro_lefs", "row_height",
                 "signal_layer_max", "clock_layer_max", "supply_layers"):
        if name not in values:
            raise CannotRun(f"{path} does not set ::{name}")
    return values


# ===========================================================================
# Checks
# ===========================================================================

class Report:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending

    def add(self, item, passed, figure, faults=(), notes=()):
        self.rows.append((item, passed, figure, list(faults), list(notes)))

    def print(self, limit):
        width = max(len(row[0]) for row in self.rows)
        failed = opened = 0
        for item, passed, figure, faults, notes in self.rows:
            key = PENDING_PREFIX + item.replace(" ", "-")
            lines = [f"fault: {line}" for line in faults] + [f"note: {line}" for line in notes]
            if passed and key in self.pending:
                result = "FAIL"
                lines.insert(0, f"fault: pending row {key} lists an item that passes, and must go")
            elif passed:
                result = "PASS"
            elif key in self.pending:
                result = "OPEN"
                lines.insert(0, f"pending: {self.pending[key]}")
            else:
                result = "FAIL"
            failed += result == "FAIL"
            opened += result == "OPEN"
            print(f"{item:<{width}}  {result}  {figure}")
            for line in lines[:limit]:
                print(f"    {line}")
            if len(lines) > limit:
                print(f"    ... {len(lines) - limit} more")
        passed = len(self.rows) - failed - opened
        print(f"floorplan check: {passed} of {len(self.rows)} items passed, {opened} open, {failed} failed")
        return failed


def read_pending(path):
    pending = {}
    try:
        handle = open(path)
    except FileNotFoundError:
        return pending
    with handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith(PENDING_PREFIX):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def master_of(masters, component):
    master = masters.get(component.master)
    if master is None:
        raise CannotRun(f"no LEF for {component.master} ({component.name})")
    return master


def check_utilization(report, masters, floorplan, design, row_height):
    core = core_box(floorplan, row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = taps = 0.0
    flops = 0
    for component in floorplan.components.values():
        master = master_of(masters, component)
        if master.block:
            macros += master.area
        elif TAP.match(master.name):
            taps += master.area
        elif not FILL.match(master.name):
            cells += master.area
            if SEQUENTIAL.match(master.name) and not SYNCHRONIZER.search(component.name):
                flops += 1
    scan_growth = flops * (masters["SDFHx1_ASAP7_75t_L"].area - masters["DFFHQNx1_ASAP7_75t_L"].area)
    projected = (cells * (1 + GROWTH) + scan_growth + macros + taps) / core_area
    raw = (cells + macros + taps) / core_area

    # Rounding the core height to the nearest step moves the core area by up
    # to one step over the height, and the projection by as much.
    band = UTILIZATION * HEIGHT_STEP / (core[3] - core[1])
    low, high = UTILIZATION - band, UTILIZATION + band
    report.add("utilization at the floorplan", low <= projected <= high,
               f"{100 * projected:.1f}% projected ({100 * raw:.1f}% as synthesized), "
               f"target {100 * low:.1f}% to {100 * high:.1f}%")

    placed = 0.0
    core = core_box(design, row_height)
    for component in design.components.values():
        master = master_of(masters, component)
        if not FILL.match(master.name):
            placed += master.area
    actual = placed / ((core[2] - core[0]) * (core[3] - core[1]))
    report.add("utilization of the layout", actual <= high,
               f"{100 * actual:.1f}%, at most {100 * high:.1f}%")

    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report.add("die aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
               f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")


def macro_list(masters, design):
    macros = []
    for component in design.components.values():
        master = master_of(masters, component)
        if master.block:
            macros.append((component, master))
    if not macros:
        raise CannotRun("no macros in the layout")
    return macros


def check_keepouts(report, masters, design, row_height):
    core = core_box(design, row_height)
    halo_faults = []
    channel_faults = []
    channel_cells = 0
    zones = []
    for component, master in macro_list(masters, design):
        box = cell_box(component, master)
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        if facing(pin_edge_at_r0(master), component.orient) == "west":
            channel = (max(core[0], box[0] - CHANNEL), box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], min(core[2], box[2] + CHANNEL), box[3])
        zones.append((component.name, halo, channel))
    for component in design.components.values():
        master = master_of(masters, component)
        if master.block or component.status == "UNPLACED":
            continue
        box = cell_box(component, master)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for name, halo, channel in zones:
            if overlap(box, halo):
                halo_faults.append(f"{component.name} ({master.name}) in the halo of {name}")
            elif channel[0] < centre[0] < channel[2] and channel[1] < centre[1] < channel[3]:
                channel_cells += 1
                if not CHANNEL_CELLS.match(master.name):
                    channel_faults.append(f"{component.name} ({master.name}) in the channel of {name}")
    report.add("macro halos", not halo_faults,
               f"{len(halo_faults)} cells within {HALO} um of a macro", halo_faults)
    report.add("macro pin channels", not channel_faults,
               f"{len(channel_faults)} logic cells among {channel_cells} in the {CHANNEL} um channels",
               channel_faults)


def check_pins(report, design):
    die = design.die
    centre = (die[0] + die[2]) / 2
    faults = []
    counted = Counter()
    spans = {"north": NORTH_SPAN / 2, "south": SOUTH_SPAN / 2}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((edge for edge, patterns in PIN_SIDES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if side is None:
            faults.append(f"{name} belongs to no interface")
            continue
        place = pin_centre(pin, design.units)
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = place
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        if distance[edge] > EDGE_TOLERANCE:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) is on no edge")
        elif edge != side:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) is on the {edge} edge, not the {side}")
        elif side in spans and abs(x - centre) > spans[side]:
            faults.append(f"{name} at x = {x:.2f} is {abs(x - centre):.1f} um from the centre, "
                          f"over {spans[side]:.0f}")
        else:
            counted[side] += 1
    report.add("pin sides", not faults,
               ", ".join(f"{counted[side]} {side}" for side, _ in PIN_SIDES), faults)


def net_index(design):
    pins_of = defaultdict(dict)
    for net, info in design.nets.items():
        for inst, pin in info["connections"]:
            if inst != "PIN":
                pins_of[inst][pin] = net
    return pins_of


def driver_of(masters, design, net):
    for inst, pin in design.nets[net]["connections"]:
        if inst == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        component = design.components.get(inst)
        if component is None:
            raise CannotRun(f"net {net} names unknown instance {inst}")
        info = master_of(masters, component).pins.get(pin)
        if info and info["direction"] == "OUTPUT":
            return (inst, pin)
    return None


def clock_root(masters, design, pins_of, net, cache):
    seen = []
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        if len(seen) > 200:
            root = None
            break
        driver = driver_of(masters, design, net)
        if driver is None:
            root = None
            break
        inst, pin = driver
        if inst == "PIN":
            root = pin
            break
        master = design.components[inst].master
        if PASS_THROUGH.match(master):
            net = pins_of[inst].get("A")
        elif CLOCK_GATE.match(master):
            net = pins_of[inst].get("CLK")
        else:
            root = None
            break
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


def check_macro_orientation(report, masters, design, pins_of):
    faults = []
    figures = []
    clock_cache = {}
    macros = sorted(macro_list(masters, design), key=lambda pair: pair[0].name)
    for component, master in macros:
        if component.orient not in ("N", "FN"):
            faults.append(f"{component.name} is {component.orient}, not R0 (N) or MY (FN)")
            continue
        box = cell_box(component, master)
        middle = (box[0] + box[2]) / 2
        offsets = []
        load_offsets = []
        for pin, net in pins_of[component.name].items():
            info = master.pins.get(pin, {})
            if info.get("use") in ("POWER", "GROUND") or net not in design.nets:
                continue
            root = clock_root(masters, design, pins_of, net, clock_cache)
            if root is not None and root.startswith("clk_"):
                continue
            for inst, _ in design.nets[net]["connections"]:
                if inst == "PIN" or inst == component.name:
                    continue
                other = design.components[inst]
                other_master = master_of(masters, other)

                # Tie cells stand at the pins they tie and show nothing of
                # where the served logic lies.
                if other_master.block or TIE.match(other_master.name):
                    continue
                other_box = cell_box(other, other_master)
                offset = (other_box[0] + other_box[2]) / 2 - middle
                offsets.append(offset)
                if info.get("direction") == "OUTPUT":
                    load_offsets.append(offset)
        if not offsets:
            faults.append(f"{component.name} has no cells on its signal nets")
            continue
        centroid = sum(offsets) / len(offsets)
        edge = facing(pin_edge_at_r0(master), component.orient)
        name = "R0" if component.orient == "N" else "MY"
        loads = sum(load_offsets) / len(load_offsets) if load_offsets else centroid
        line = (f"{component.name}: {name}, pins {edge}, {len(offsets)} cells centre "
                f"{centroid:+.1f} um, loads of its outputs {loads:+.1f} um")

        # The logic a macro serves is the logic that reads it, since the read
        # path carries the access time and the write side starts from
        # registers. Readers within the macro's own width, above or below
        # it, favour neither edge.
        half_width = (box[2] - box[0]) / 2
        if edge == "west":
            faces = loads < half_width
        else:
            faces = loads > -half_width
        if faces:
            figures.append(line)
        else:
            faults.append(line)
    report.add("macro orientation", not faults,
               f"{len(figures)} of {len(macros)} macros face the logic that reads them",
               faults, figures)


def check_scan(report, masters, design, pins_of):
    flops = {}
    for name, component in design.components.items():
        if SEQUENTIAL.match(component.master):
            flops[name] = component
    synchronizers = {name for name in flops if SYNCHRONIZER.search(name)}

    inputs = sorted((name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(name[8:-1]))
    if not inputs:
        report.add("scan chains", False, "no scan_in ports")
        return

    sinks_of = defaultdict(list)
    for net, info in design.nets.items():
        for inst, pin in info["connections"]:
            sinks_of[net].append((inst, pin))

    def next_links(net):
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in sinks_of.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = design.components[inst].master
                if pin == "SI" and SEQUENTIAL.match(master):
                    found.append((inst, pin))
                elif pin == "A" and PASS_THROUGH.match(master):
                    output = pins_of[inst].get("Y")
                    if output:
                        frontier.append(output)
        return found

    faults = []
    lengths = []
    member_of = {}
    clock_cache = {}
    domains_used = []
    for port in inputs:
        chain = int(port[8:-1])
        net = design.pins[port].get("net")
        members = []
        domains = Counter()
        end = None
        while net is not None and net in design.nets:
            links = next_links(net)
            if len(links) != 1:
                faults.append(f"chain {chain}: {len(links)} scan loads after "
                              f"{members[-1] if members else port}")
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in member_of or inst in members:
                faults.append(f"chain {chain}: {inst} already on chain {member_of.get(inst, chain)}")
                break
            members.append(inst)
            root = clock_root(masters, design, pins_of, pins_of[inst].get("CLK"), clock_cache)
            domains[root] += 1
            net = pins_of[inst].get("QN") or pins_of[inst].get("Q")
        for inst in members:
            member_of[inst] = chain
        lengths.append(len(members))
        domains_used.append("/".join(sorted(str(domain) for domain in domains)))
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end or 'no scan output'}, not scan_out[{chain}]")
        if len(members) > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {len(members)} flops, over {CHAIN_LIMIT}")
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain} mixes clocks: {dict(domains)}")
        for inst in members:
            if inst in synchronizers:
                where = "ends" if inst == members[-1] else "passes"
                stage = "first" if FIRST_STAGE.search(inst) else "second"
                faults.append(f"chain {chain} {where} on the {stage} stage of a synchronizer, {inst}")

    # Every scan flop must shift when scan_en is high, through any buffers
    # and an even number of inverters.
    enable = design.pins.get("scan_en", {}).get("net")
    enabled = set()
    frontier = [(enable, 0)] if enable else []
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        for inst, pin in sinks_of.get(net, []):
            if inst == "PIN":
                continue
            master = design.components[inst].master
            if pin == "SE" and SEQUENTIAL.match(master) and inversions % 2 == 0:
                enabled.add(inst)
            elif pin == "A" and PASS_THROUGH.match(master):
                output = pins_of[inst].get("Y")
                if output:
                    inverting = master.startswith(("INV", "CKINV"))
                    frontier.append((output, inversions + inverting))

    off_chain = [name for name in sorted(flops) if name not in synchronizers and name not in member_of]
    for name in off_chain:
        faults.append(f"{name} ({flops[name].master}) is on no chain")
    for name in sorted(member_of):
        if name not in enabled:
            faults.append(f"{name} is on chain {member_of[name]} but its SE is not scan_en")

    on_chains = len(member_of)
    report.add("scan chains", not faults,
               f"{len(inputs)} chains, {on_chains} of {len(flops) - len(synchronizers)} flops, "
               f"{len(synchronizers)} synchronizer flops off chain, longest {max(lengths)}, "
               f"clocks {', '.join(sorted(set(domains_used)))}", faults)


def check_layers(report, design, setup, layers, lef_vias, flow_scripts):
    rank = {layer: index for index, layer in enumerate(layers)}
    top = rank[SIGNAL_TOP]
    faults = []

    # Settings
    for name in ("signal_layer_max", "clock_layer_max"):
        if rank.get(setup[name], top + 1) > top:
            faults.append(f"setting {name} is {setup[name]}, above {SIGNAL_TOP}")
    if set(setup["supply_layers"]) != SUPPLY_LAYERS:
        faults.append(f"setting supply_layers is {setup['supply_layers']}, not {sorted(SUPPLY_LAYERS)}")
    variables = {f"$::{name}": setup[name] for name in
                 ("signal_layer_min", "signal_layer_max", "clock_layer_min", "clock_layer_max")}
    for path in flow_scripts:
        try:
            physical = open(path).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        commands = []
        for number, line in enumerate(physical, 1):
            if commands and commands[-1][1].endswith("\\"):
                commands[-1] = (commands[-1][0], commands[-1][1][:-1] + " " + line)
            else:
                commands.append((number, line))
        for number, line in commands:
            if not re.search(r"\b(set_routing_layers|detailed_route)\b", line):
                continue
            for value in re.findall(r"(?:-signal|-clock|-top_routing_layer)\s+(\S+)", line):
                for layer in value.split("-"):
                    layer = variables.get(layer, layer)
                    if layer.startswith("$") or layer not in rank:
                        faults.append(f"{path}:{number}: layer '{layer}' cannot be read")
                    elif rank[layer] > top:
                        faults.append(f"{path}:{number}: {layer} is above {SIGNAL_TOP}")

    # Pins
    for name, pin in design.pins.items():
        for layer, *_ in pin["layers"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer != SUPPLY_PIN_LAYER:
                    faults.append(f"supply pin {name} on {layer}, not {SUPPLY_PIN_LAYER}")
            elif rank.get(layer, top + 1) > top:
                faults.append(f"pin {name} on {layer}, above {SIGNAL_TOP}")

    # Supply straps
    for name, net in design.special.items():
        if net["use"] not in ("POWER", "GROUND"):
            faults.append(f"special net {name} has use {net['use']}")
        missing = SUPPLY_LAYERS - net["layers"]
        if missing:
            faults.append(f"supply net {name} has no straps on {', '.join(sorted(missing))}")

    # Signal wiring
    via_layers = dict(lef_vias)
    via_layers.update(design.vias)
    wired = 0
    high = 0
    for name, net in design.nets.items():
        if not net["wired"]:
            continue
        wired += 1
        used = set(net["layers"])
        for via in net["vias"]:
            used.update(via_layers.get(via, ()))
        above = sorted(layer for layer in used if rank.get(layer, -1) > top)
        if above:
            high += 1
            if high <= 20:
                faults.append(f"net {name} is wired on {', '.join(above)}")
    wiring = f"{wired} wired signal nets, {high} above {SIGNAL_TOP}" if wired else \
        "no signal wiring yet (unrouted layout)"
    report.add("routing layers", not faults,
               f"signals to {setup['signal_layer_max']}, supply {' '.join(setup['supply_layers'])}; {wiring}",
               faults)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--setup", required=True, help="technology set-up written by flow/setup.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--flow", nargs="*", default=[], help="flow scripts that set routing layers")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--limit", type=int, default=20, help="lines of faults and notes an item")
    arguments = parser.parse_args()

    setup = read_setup(arguments.setup)
    masters = {}
    layers = []
    lef_vias = {}
    for path in [setup["tech_lef"]] + setup["cell_lefs"] + setup["macro_lefs"]:
        read_lef(path, masters, layers, lef_vias)
    for name in ("SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L"):
        if name not in masters:
            raise CannotRun(f"no LEF for {name}")
    if SIGNAL_TOP not in layers:
        raise CannotRun(f"the technology LEF has no routing layer {SIGNAL_TOP}")
    row_height = float(setup["row_height"])

    floorplan = read_def(arguments.floorplan)
    design = read_def(arguments.layout)
    pins_of = net_index(design)

    report = Report(read_pending(arguments.pending))
    check_utilization(report, masters, floorplan, design, row_height)
    check_keepouts(report, masters, design, row_height)
    check_pins(report, design)
    check_macro_orientation(report, masters, design, pins_of)
    check_scan(report, masters, design, pins_of)
    check_layers(report, design, setup, layers, lef_vias, arguments.flow)
    failed = report.print(arguments.limit)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"floorplan check cannot run: {error}")
        print("FAIL")
        sys.exit(2)
