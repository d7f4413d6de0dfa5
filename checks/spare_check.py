#!/usr/bin/env python3
# ===========================================================================
# spare_check.py : spare cells of a layout against the spare list
# ===========================================================================

import argparse
import csv
import re
import sys

TIE   = re.compile(r"^spare_(\w+)_tie_([a-z0-9]+)$")
SPARE = re.compile(r"^spare_(\w+)_([a-z0-9]+)_(\d+)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?")


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: size, class and pins of each master
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        master = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None or not line[0].isspace() and words[0] != "END":
                    master = None
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    master["pins"][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
    if not masters:
        raise CannotRun("no masters in the LEF files")
    return masters


# ---------------------------------------------------------------------------
# DEF: units, components, port directions and net connections
# ---------------------------------------------------------------------------

def statements(handle, section):
    parts = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise CannotRun(f"no END {section}")


# Only the connections ahead of the first '+' outside parentheses count.
# Routed wires follow it and are skipped line by line.
def read_nets(handle):
    nets = {}
    state = "between"
    name = None
    group = None
    for line in handle:
        if state == "wires":
            if line.rstrip().endswith(";"):
                state = "between"
            continue
        if line.startswith("END NETS"):
            if state != "between":
                raise CannotRun(f"NETS ends inside net {name}")
            return nets
        for token in line.split():
            if state == "between":
                if token != "-":
                    raise CannotRun(f"cannot parse NETS near '{line.strip()}'")
                state = "name"
            elif state == "name":
                name = token.replace("\\", "")
                nets[name] = []
                state = "head"
            elif group is not None:
                if token != ")":
                    group.append(token)
                    continue
                if len(group) < 2:
                    raise CannotRun(f"cannot parse a connection of net {name}")
                nets[name].append((group[0].replace("\\", ""), group[1]))
                group = None
            elif token == "(":
                group = []
            elif token == ";":
                state = "between"
            elif token == "+":
                state = "between" if line.rstrip().endswith(";") else "wires"
                break
            else:
                raise CannotRun(f"cannot parse net {name} near '{token}'")
    raise CannotRun("no END NETS")


def read_def(path):
    units = None
    components = {}
    port_directions = {}
    nets = None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS"):
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise CannotRun(f"cannot parse component '{statement}'")
                    place = PLACE.search(statement)
                    status, x, y = place.groups() if place else ("UNPLACED", None, None)
                    components[fields[1].replace("\\", "")] = (fields[2], status,
                                                               None if x is None else int(x),
                                                               None if y is None else int(y))
            elif words[0] == "PINS":
                for statement in statements(handle, "PINS"):
                    fields = statement.split()
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    port_directions[fields[1].replace("\\", "")] = direction.group(1) if direction else "INOUT"
            elif words[0] == "NETS":
                nets = read_nets(handle)
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                break
        else:
            raise CannotRun(f"{path} has no END DESIGN")
    if units is None or not components or nets is None:
        raise CannotRun(f"{path} lacks UNITS, COMPONENTS or NETS")
    return units, components, port_directions, nets


# ---------------------------------------------------------------------------
# Spare list
# ---------------------------------------------------------------------------

def read_list(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "cell", "x", "y", "group"]:
        raise CannotRun(f"{path} lacks the header instance,cell,x,y,group")
    listed = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise CannotRun(f"cannot parse '{','.join(row)}' in {path}")
        name, cell, x, y, group = row
        if name in listed:
            raise CannotRun(f"{name} is listed twice in {path}")
        match = TIE.match(name) or SPARE.match(name)
        if match is None or match.group(1) != group:
            raise CannotRun(f"{name} in {path} does not follow the spare naming of group {group}")
        try:
            listed[name] = (cell, float(x), float(y), group)
        except ValueError:
            raise CannotRun(f"cannot parse '{','.join(row)}' in {path}")
    if not listed:
        raise CannotRun(f"{path} lists no spare cells")
    return listed


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def pin_name(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def is_tie(masters, master):
    return masters.get(master, {}).get("class", "").startswith("CORE TIE")


def check(masters, layout, listed):
    units, components, port_directions, nets = layout
    faults = []

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    # A port that is not an output, or a pin that is not a known input, drives.
    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if port_directions.get(pin) != "OUTPUT":
                    found.append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, ("",))[0], {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") != "INPUT":
                found.append((instance, pin))
        return found

    # Place, cell and status of each listed cell
    for name, (cell, x, y, group) in sorted(listed.items()):
        if name not in components:
            faults.append(f"{name}: not in the layout")
            continue
        master, status, layout_x, layout_y = components[name]
        if master != cell:
            faults.append(f"{name}: {master} in the layout, listed as {cell}")
        if master not in masters:
            faults.append(f"{name}: no LEF for {master}")
        if layout_x is None:
            faults.append(f"{name}: unplaced")
        elif (layout_x, layout_y) != (round(x * units), round(y * units)):
            faults.append(f"{name}: at ({layout_x / units:g}, {layout_y / units:g}), "
                          f"listed at ({x:g}, {y:g})")
        if status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")

    for name in sorted(components):
        if name.startswith("spare_") and name not in listed:
            faults.append(f"{name}: in the layout but not listed")

    # Inputs on a tie net, outputs open
    checked_nets = set()
    for name in sorted(listed):
        if name not in components or components[name][0] not in masters:
            continue
        master_name = components[name][0]
        if is_tie(masters, master_name):
            continue
        for pin, info in sorted(masters[master_name]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin}: input open")
                    continue
                if net not in checked_nets:
                    found = drivers(net)
                    tied = len(found) == 1 and is_tie(masters, components.get(found[0][0], ("",))[0])
                    checked_nets.add(net)
                    if not tied:
                        names = ", ".join(pin_name(*driver) for driver in found)
                        faults.append(f"{name}/{pin}: on net {net}, driven by {names or 'nothing'}, "
                                      f"not by one tie cell")
            elif net is not None:
                others = [pin_name(*other) for other in nets[net] if other != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin}: output on net {net} with {len(others)} other "
                                  f"pin{'s' if len(others) > 1 else ''} ({', '.join(others[:3])})")
    return faults


def summary(masters, listed):
    kinds = {}
    area = 0.0
    for name, (cell, x, y, group) in listed.items():
        match = TIE.match(name)
        kind = "tie" if match else SPARE.match(name).group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
        width, height = masters.get(cell, {}).get("size", (0.0, 0.0))
        area += width * height
    groups = len({entry[3] for entry in listed.values()})
    spares = sum(count for kind, count in kinds.items() if kind != "tie")
    print(f"spare check: {groups} groups, {spares} spare cells and {kinds.get('tie', 0)} tie cells, "
          f"{area:.2f} um2")
    print("spare check: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's spare cells to the spare list.")
    parser.add_argument("layout_def")
    parser.add_argument("spare_list")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        listed = read_list(arguments.spare_list)
        layout = read_def(arguments.layout_def)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"spare check: cannot run: {error}")
        print("SPARES FAIL")
        return 1

    faults = check(masters, layout, listed)
    summary(masters, listed)
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"SPARES FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
