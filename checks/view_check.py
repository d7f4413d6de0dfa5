#!/usr/bin/env python3
# ===========================================================================
# view_check.py : hand-off views read back against the block
# ===========================================================================

import argparse
import bisect
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

SIDES = ("west", "east", "south", "north")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def result(self, name, faults, detail):
        status = "FAIL" if faults else "PASS"
        self.failed += bool(faults)
        self.lines.append(f"{name:<26} {status:<5} {detail}")
        for fault in faults[:10]:
            self.lines.append(f"    fault: {fault}")
        if len(faults) > 10:
            self.lines.append(f"    ... {len(faults) - 10} more faults")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def table_lines(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    if not lines or lines[-1] != ["end"]:
        raise Unreadable(f"{path} is cut short")
    return lines[:-1]


# ===========================================================================
# Readers
# ===========================================================================

def read_block(path):
    block = {"pins": {"block": {}, "abstract": {}}, "obstructions": {}, "instances": {}}
    for line in table_lines(path):
        kind = line[0]
        if kind in ("die", "core", "size"):
            block[kind] = tuple(int(value) for value in line[1:5])
        elif kind == "dbu":
            block["dbu"] = int(line[1])
        elif kind == "pin":
            view, name, direction, use, layer = line[1:6]
            pin = block["pins"][view].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            pin["shapes"].add((layer, *(int(value) for value in line[6:10])))
        elif kind == "obstruction":
            block["obstructions"].setdefault(line[1], []).append(tuple(int(value) for value in line[2:6]))
        elif kind == "instances":
            block["instances"][line[1]] = (line[2], int(line[3]))
        else:
            raise Unreadable(f"{path}: unknown line {kind}")
    for key in ("dbu", "die", "core", "size"):
        if key not in block:
            raise Unreadable(f"{path} has no {key}")
    return block


def lyt_layers(path):
    text = Path(path).read_text()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    layers = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", lefdef))
    pins = re.search(r"<pins-datatype>(\d+)</pins-datatype>", lefdef)
    labels = re.search(r"<labels-datatype>(\d+)</labels-datatype>", lefdef)
    if not layers or "DIEAREA" not in layers or not pins or not labels:
        raise Unreadable(f"{path}: no LEF/DEF layer map with pins, labels and DIEAREA")
    return layers, int(pins.group(1)), int(labels.group(1))


def read_gds(path, lyt, top, dbu):
    """Die area, pin shapes and labels, in the block's database units."""
    layers, pin_datatype, label_datatype = lyt_layers(lyt)
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"{path} has no cell {top}")
    scale = layout.dbu * dbu

    def box(item):
        return tuple(round(value * scale) for value in (item.left, item.bottom, item.right, item.top))

    die_layer = layout.find_layer(*(int(number) for number in layers["DIEAREA"].split("/")))
    die = [box(shape.bbox()) for shape in cell.shapes(die_layer).each()] if die_layer is not None else []
    pins, labels = {}, {}
    for name, number in layers.items():
        if not re.fullmatch(r"M\d+", name):
            continue
        metal = int(number.split("/")[0])
        pin_layer = layout.find_layer(metal, pin_datatype)
        for shape in cell.shapes(pin_layer).each() if pin_layer is not None else []:
            owner = shape.property(1)
            if owner is None:
                raise Unreadable(f"{path}: a pin shape on {name} has no name")
            pins.setdefault(str(owner), set()).add((name, *box(shape.bbox())))
        label_layer = layout.find_layer(metal, label_datatype)
        for shape in cell.shapes(label_layer).each() if label_layer is not None else []:
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((name, round(point.x * scale), round(point.y * scale)))
    return {"die": die, "bbox": box(cell.bbox()), "pins": pins, "labels": labels}


def read_netlist(path):
    ports, cells = {}, {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    instance = re.compile(r"^ ([A-Za-z]\w*) \S+\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = instance.match(line)
            if match:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if not ports or not cells:
        raise Unreadable(f"{path}: no ports or no instances")
    return ports, cells


# Liberty, as groups of attributes and subgroups
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith("/*")]
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"type": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}" and kind != "file":
                return node
            if tokens[position] == ":":
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    continue
                node["attrs"].setdefault(name, values)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        if kind != "file":
            raise Unreadable(f"{path}: group {kind} is not closed")
        return node

    library = group("file", [])["groups"]
    if len(library) != 1 or library[0]["type"] != "library":
        raise Unreadable(f"{path}: no library group")
    units = (library[0]["attrs"].get("time_unit"), library[0]["attrs"].get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        raise Unreadable(f"{path}: units {units}, not ps and fF")
    return library[0]


def liberty_pins(library, top):
    cells = [item for item in library["groups"] if item["type"] == "cell" and item["args"] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{library['args']}: no cell {top}")
    pins = {}
    for item in cells[0]["groups"]:
        members = item["groups"] if item["type"] == "bus" else [item]
        for pin in members:
            if pin["type"] == "pin":
                pins[pin["args"][0]] = pin
    return pins


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    share = (at - low) / (high - low)
    return values[place - 1] + share * (values[place] - values[place - 1])


def table_value(library, table, point):
    templates = {item["args"][0]: item for item in library["groups"] if item["type"] == "lu_table_template"}
    template = templates.get(table["args"][0], {"attrs": {}})
    values = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        index = table["attrs"].get(f"index_{number}") or template["attrs"].get(f"index_{number}")
        if variable is None:
            continue
        axes.append((variable, [float(value) for value in index[0].split(",")]))
    for variable, _ in axes:
        if variable not in point:
            raise Unreadable(f"table axis {variable} has no point")
    if len(axes) == 2:
        rows = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in values]
        return interpolate(axes[0][1], rows, point[axes[0][0]])
    if len(axes) == 1:
        return interpolate(axes[0][1], values[0], point[axes[0][0]])
    return values[0][0]


def model_figures(library, pin, load):
    """Setup, hold and clock-to-output of a model pin at ideal edges."""
    load += float(pin["attrs"].get("capacitance", 0.0))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for timing in (item for item in pin["groups"] if item["type"] == "timing"):
        kind = timing["attrs"].get("timing_type", "combinational")
        clock = timing["attrs"].get("related_pin")
        tables = {item["type"]: table_value(library, item, point) for item in timing["groups"]
                  if item["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
        if kind in ("setup_rising", "hold_rising"):
            key = kind.split("_")[0]
        elif kind == "rising_edge":
            key = "output"
        else:
            continue
        entry = figures.setdefault(key, {"clocks": set(), "values": []})
        entry["clocks"].add(clock)
        entry["values"].extend(tables.values())
    return figures


def budget(limits, port, mode, key, period):
    """The first [[timing.port]] entry that names the port, the mode and the key."""
    for entry in limits.get("timing", {}).get("port", []):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if f"{key}_ns" in entry:
            return [1000.0 * value for value in entry[f"{key}_ns"]]
        if f"{key}_pct" in entry:
            return [period * value / 100.0 for value in entry[f"{key}_pct"]]
    return None


def output_load(limits):
    for entry in limits.get("timing", {}).get("port", []):
        if "load_ff" in entry:
            return float(entry["load_ff"])
    raise Unreadable("the limits give no port load")


# ===========================================================================
# Checks
# ===========================================================================

def side(shape, die):
    _, x1, y1, x2, y2 = shape
    gaps = (x1 - die[0], die[2] - x2, y1 - die[1], die[3] - y2)
    return SIDES[gaps.index(min(gaps))]


def check_layout(report, block, gds, limits):
    die = block["die"]
    width, height = (die[2] - die[0]) / block["dbu"], (die[3] - die[1]) / block["dbu"]
    faults = []
    if block["size"] != (0, 0, die[2] - die[0], die[3] - die[1]):
        faults.append(f"LEF size {block['size'][2:]} against the die {die}")
    if gds["die"] != [die]:
        faults.append(f"GDS die area {gds['die']} against {die}")
    if gds["bbox"] != die:
        faults.append(f"GDS top cell spans {gds['bbox']}, beyond the die {die}")
    report.result("outline", faults, f"{width:.3f} x {height:.3f} um in the block, LEF and GDS")

    signal = {name: pin for name, pin in block["pins"]["block"].items() if pin["use"] not in ("POWER", "GROUND")}
    abstract = block["pins"]["abstract"]
    faults = []
    sides = {}
    for name, pin in sorted(signal.items()):
        lef = abstract.get(name)
        if lef is None:
            faults.append(f"{name} is not in the LEF")
            continue
        if lef["shapes"] != pin["shapes"]:
            faults.append(f"{name}: LEF {sorted(lef['shapes'])} against the block {sorted(pin['shapes'])}")
        if lef["direction"] != pin["direction"]:
            faults.append(f"{name}: LEF direction {lef['direction']} against {pin['direction']}")
        if gds["pins"].get(name) != pin["shapes"]:
            faults.append(f"{name}: GDS {sorted(gds['pins'].get(name, []))} against the block {sorted(pin['shapes'])}")
        if not any(any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in pin["shapes"]) for layer, x, y in gds["labels"].get(name, [])):
            faults.append(f"{name}: no GDS label on its pin")
        for shape in pin["shapes"]:
            key = (side(shape, die), shape[0])
            sides[key] = sides.get(key, 0) + 1
    for name in sorted(set(abstract) - set(block["pins"]["block"])):
        faults.append(f"{name} is in the LEF only")
    for name in sorted(set(gds["pins"]) - set(block["pins"]["block"])):
        faults.append(f"{name} is in the GDS only")
    summary = ", ".join(f"{count} {where} on {layer}" for (where, layer), count in sorted(sides.items()))
    report.result("signal pins", faults, f"{len(signal)} pins: {summary}")

    supply_layer = limits["routing"]["top_supply_layer"]
    faults = []
    supplies = {name: pin for name, pin in block["pins"]["block"].items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
        faults.append(f"supply pins {sorted(supplies)}: one power and one ground pin expected")
    straps = 0
    for name, pin in sorted(supplies.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {supply_layer}:
            faults.append(f"{name} on {sorted(layers)}, not on {supply_layer} alone")
        if abstract.get(name, {}).get("shapes") != pin["shapes"]:
            faults.append(f"{name}: LEF shapes differ from the block")
        if abstract.get(name, {}).get("use") != pin["use"]:
            faults.append(f"{name}: LEF use {abstract.get(name, {}).get('use')} against {pin['use']}")
        if gds["pins"].get(name) != pin["shapes"]:
            faults.append(f"{name}: GDS shapes differ from the block")
        if not gds["labels"].get(name):
            faults.append(f"{name}: no GDS label")
        straps += len(pin["shapes"])
    report.result("supply pins", faults, f"{', '.join(sorted(supplies))} on {supply_layer}, {straps} straps")

    top_layer = int(limits["routing"]["top_layer"].lstrip("M"))
    core = db.Region(db.Box(*block["core"]))
    faults = []
    for number in range(1, top_layer + 1):
        covered = db.Region()
        for box in block["obstructions"].get(f"M{number}", []):
            covered.insert(db.Box(*box))
        open_area = (core - covered.merged()).area() / block["dbu"] ** 2
        if open_area > 0:
            faults.append(f"M{number}: {open_area:.3f} um2 of the core is open")
    report.result("obstructions", faults, f"M1 to M{top_layer} closed over the core {block['core']}")


def check_netlist(report, block, ports, cells, lists, macros):
    faults = []
    signal = {name: pin["direction"] for name, pin in block["pins"]["block"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(ports)):
        if signal.get(name) != ports.get(name):
            faults.append(f"{name}: netlist {ports.get(name)} against the block {signal.get(name)}")
    report.result("netlist ports", faults, f"{len(ports)} ports")

    faults = []
    logical = {name: count for name, (kind, count) in block["instances"].items() if kind not in PHYSICAL_TYPES}
    for name in sorted(set(logical) | set(cells)):
        if logical.get(name, 0) != cells.get(name, 0):
            faults.append(f"{name}: {cells.get(name, 0)} in the netlist against {logical.get(name, 0)} in the block")
    report.result("netlist cells", faults, f"{sum(cells.values())} instances, taps and fill left out")

    faults = []
    for name in lists:
        if not lists[name]:
            faults.append(f"cell list {name} is empty")
    allowed = lists["logic"] | lists["clock"] | lists["hold"] | lists["tie"] | macros
    for name, (kind, count) in sorted(block["instances"].items()):
        if kind == "CORE_WELLTAP" and name not in lists["tap"]:
            faults.append(f"{name} ({count}) is a tap that the tap list lacks")
        elif kind == "CORE_SPACER" and name not in lists["fill"]:
            faults.append(f"{name} ({count}) is fill that the fill list lacks")
        elif kind not in PHYSICAL_TYPES and name not in allowed:
            faults.append(f"{name} ({count}) is in no cell list")
        if name in lists["dont_use"] and name not in lists["hold"]:
            faults.append(f"{name} ({count}) is kept out but placed")
    report.result("cell lists", faults, ", ".join(f"{name} {len(cells)}" for name, cells in lists.items()))


def check_model(report, mode, corner, library, timing, top, signal, limits, tolerance):
    pins = liberty_pins(library, top)
    load = output_load(limits)
    clocks = {line[1]: {"period": float(line[2]), "setup": float(line[3]), "hold": float(line[4]),
                        "mean": float(line[5])} for line in timing if line[0] == "clock"}
    derates = [line for line in timing if line[0] == "derate"]
    if not clocks or len(derates) != 1:
        raise Unreadable(f"no clocks or no single derate in the port timing of {mode} {corner}")
    early_derate, late_derate = (float(value) for value in derates[0][1:3])
    faults = []
    for name in sorted(set(signal) | set(pins)):
        direction = pins[name]["attrs"].get("direction", "").upper() if name in pins else None
        if direction != signal.get(name):
            faults.append(f"{name}: model {direction} against the block {signal.get(name)}")

    # Pessimism is what the model asks of the chip beyond the block's own
    # timing: more setup or hold, a later late or an earlier early output.
    extremes = {}
    margins = {}

    def compare(port, kind, model, block_value, sign=1):
        pessimism = sign * (model - block_value)
        low, high = extremes.get(kind, ((float("inf"), ""), (float("-inf"), "")))
        extremes[kind] = (min(low, (pessimism, port)), max(high, (pessimism, port)))
        if not -tolerance[0] <= pessimism <= tolerance[1]:
            faults.append(f"{port} {kind}: model {model:.1f} ps, block {block_value:.1f} ps")

    def margin(port, kind, value, limit):
        if value < margins.get(kind, (float("inf"), ""))[0]:
            margins[kind] = (value, port)
        if value < 0:
            faults.append(f"{port} {kind}: {-value:.1f} ps over the budget of {limit:.0f} ps")

    timed = set()
    for line in timing:
        if line[0] not in ("input", "output"):
            continue
        direction, port, clock_name, delay_max, delay_min = line[:5]
        figures = line[5:]
        timed.add(port)
        clock = clocks[clock_name]
        figures_model = model_figures(library, pins[port], load) if port in pins else {}
        kinds = ("setup", "hold") if direction == "input" else ("output",)
        if "-" in figures:
            if any(kind in figures_model for kind in kinds):
                faults.append(f"{port}: the model has arcs that no constrained path of the block shows")
            continue
        for kind in kinds:
            entry = figures_model.get(kind)
            if entry is None:
                faults.append(f"{port}: the model has no {kind} arc")
            elif entry["clocks"] != {clock_name}:
                faults.append(f"{port}: the model's {kind} arc is related to {sorted(entry['clocks'])}, not {clock_name}")
        if any(kind not in figures_model for kind in kinds):
            continue

        edges = budget(limits, port, mode, direction, clock["period"])
        if edges is not None and (float(delay_max) < edges[1] - 0.01 or float(delay_min) > edges[0] + 0.01):
            faults.append(f"{port}: the view SDC gives {delay_min} to {delay_max} ps, the budget "
                          f"{edges[0]:.1f} to {edges[1]:.1f} ps")
        if direction == "input":
            arrival_max, slack_max, arrival_min, slack_min = (float(value) for value in figures)
            setup = max(figures_model["setup"]["values"])
            hold = max(figures_model["hold"]["values"])
            compare(port, "setup", setup, clock["period"] - arrival_max - slack_max - clock["setup"])
            compare(port, "hold", hold, arrival_min - slack_min - clock["hold"])
            if edges is not None:
                margin(port, "input setup", clock["period"] - clock["setup"] - clock["mean"] - edges[1] - setup, edges[1])
                margin(port, "input hold", clock["mean"] + edges[0] - hold - clock["hold"], edges[0])
        else:
            arrival_max, arrival_min = (float(value) for value in figures)
            late = late_derate * max(figures_model["output"]["values"])
            early = early_derate * min(figures_model["output"]["values"])
            compare(port, "output late", late, arrival_max)
            compare(port, "output early", early, arrival_min, sign=-1)
            if edges is not None:
                margin(port, "output setup", clock["period"] + clock["mean"] - clock["setup"] - edges[1] - late, edges[1])
                margin(port, "output hold", early - clock["mean"] + edges[0] - clock["hold"], edges[0])

    # Ports without a port delay, such as the asynchronous resets, have no
    # budget, and their arcs are listed rather than judged.
    unjudged = [port for port in sorted(set(pins) - timed) if model_figures(library, pins[port], load)]

    name = f"model {mode} {corner}"
    spans = ", ".join(f"{kind} {low[0]:+.1f} to {high[0]:+.1f} ({high[1]})"
                      for kind, (low, high) in sorted(extremes.items()))
    report.result(name, faults, f"pessimism (ps): {spans}")
    least = ", ".join(f"{kind} {value:.1f} ({port})" for kind, (value, port) in sorted(margins.items()))
    report.lines.append(f"{'':<32} least budget margins (ps): {least}")
    if unjudged:
        report.lines.append(f"{'':<32} not judged, no port delay in the SDC: {', '.join(unjudged)}")


def check_slack(report, mode, corner, timing, signoff, tolerance):
    measured = {line[1]: float(line[2]) for line in timing if line[0] == "slack"}
    faults = []
    detail = []
    for kind in ("setup", "hold"):
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key not in signoff["figures"]:
            raise Unreadable(f"the sign-off report has no figure {key}")
        reference = 1000.0 * signoff["figures"][key]
        if kind not in measured:
            raise Unreadable(f"no {kind} slack was timed in {mode} {corner}")
        if abs(measured[kind] - reference) > tolerance:
            faults.append(f"{kind}: {measured[kind]:.2f} ps against sign-off's {reference:.2f} ps")
        detail.append(f"{kind} {measured[kind]:.2f} ({reference:.2f})")
    report.result(f"netlist and SPEF {mode} {corner}", faults, "ps, sign-off in brackets: " + ", ".join(detail))


def check_signoff_inputs(report, signoff, files):
    known = set(signoff["inputs"].values())
    faults = [f"{path} is not what sign-off read" for path in files if sha256(path) not in known]
    report.result("sign-off inputs", faults, f"{signoff['name']} {signoff['verdict']}, "
                  + ", ".join(Path(path).name for path in files))


def check_sdc(report, views, top, constraints):
    faults = []
    left_out = 0
    for path in constraints:
        mode = Path(path).stem
        lines = Path(path).read_text().splitlines()
        kept = [line for line in lines if not line.startswith("set_driving_cell")]
        left_out += len(lines) - len(kept)
        if len(kept) == len(lines):
            faults.append(f"{path} sets no driving cell")
        view = (views / f"{top}_{mode}.sdc").read_text().splitlines()
        if not view or not view[0].startswith("# Generated by "):
            faults.append(f"{top}_{mode}.sdc does not begin with its generated header")
        elif view[1:] != kept:
            faults.append(f"{top}_{mode}.sdc is not {path} without set_driving_cell")
    report.result("mode SDC", faults, f"{len(constraints)} modes, {left_out} set_driving_cell lines left out")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--block", required=True, help="pins and outline from view_block.tcl")
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--constraints", nargs="+", required=True, help="each mode's SDC, named MODE.sdc")
    parser.add_argument("--ports", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                        help="port timing of the netlist view with the view SDC")
    parser.add_argument("--slack", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                        help="slack of the netlist view with the mode's own SDC")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--model-tolerance", type=float, nargs=2, required=True, metavar=("OPTIMISM", "PESSIMISM"),
                        help="ps a model may ask less or more than the block's own timing")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    report = Report()
    try:
        limits = tomllib.loads(Path(arguments.limits).read_text())
        signoff = json.loads(Path(arguments.signoff).read_text())
        views = arguments.views
        top = arguments.top
        block = read_block(arguments.block)
        gds = read_gds(views / f"{top}.gds", arguments.lyt, top, block["dbu"])
        ports, cells = read_netlist(views / f"{top}.v")
        lists = {name: set(Path(views / "cells" / f"{name}.txt").read_text().split())
                 for name in ("logic", "clock", "hold", "tie", "tap", "fill", "dont_use")}

        ports_timing = dict(item.split("=", 1) for item in arguments.ports)
        slack_timing = dict(item.split("=", 1) for item in arguments.slack)
        if set(ports_timing) != set(slack_timing):
            raise Unreadable("port timing and slack are given for different modes and corners")
        check_signoff_inputs(report, signoff, [arguments.layout_def, views / f"{top}.gds", *arguments.constraints])
        check_sdc(report, views, top, arguments.constraints)
        check_layout(report, block, gds, limits)
        check_netlist(report, block, ports, cells, lists, set(arguments.macros))
        signal = {name: pin["direction"] for name, pin in block["pins"]["block"].items()
                  if pin["use"] not in ("POWER", "GROUND")}
        for key in ports_timing:
            mode, corner = key.split("_")
            library = read_liberty(views / f"{top}_{mode}_{corner}.lib")
            check_model(report, mode, corner, library, table_lines(ports_timing[key]), top, signal, limits,
                        arguments.model_tolerance)
            check_slack(report, mode, corner, table_lines(slack_timing[key]), signoff, arguments.slack_tolerance)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        report.lines.append(f"view_check: cannot run: {error}")
        report.failed += 1

    print("\n".join(report.lines))
    if report.failed:
        print(f"FAIL: {report.failed} view checks failed")
        return 1
    print("PASS: every view agrees with the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
