#!/usr/bin/env python3
# ===========================================================================
# view_latency.py : model clock insertion against sign-off's arrivals
# ===========================================================================

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_fabric")
KINDS = ("min_clock_tree_path", "max_clock_tree_path")

# The mean of the sink lines must give sign-off's own mean figure to this
# much, in ps, and the shift models the functional ones.
AGREEMENT_PS = 0.01

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Unreadable(Exception):
    pass


# ===========================================================================
# Liberty
# ===========================================================================

def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"type": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}" and kind != "file":
                return node
            if position >= len(tokens):
                break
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
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    continue
                node["attrs"].setdefault(name, values)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        if kind != "file":
            raise Unreadable(f"{path}: group {kind} is not closed")
        return node

    try:
        libraries = group("file", [])["groups"]
    except IndexError:
        raise Unreadable(f"{path} is cut short")
    if len(libraries) != 1 or libraries[0]["type"] != "library":
        raise Unreadable(f"{path}: no library group")
    if libraries[0]["attrs"].get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit is not 1ps")
    return libraries[0]


def table_at_zero(library, table, path):
    """A one-axis table's value at zero input transition."""
    templates = {item["args"][0]: item for item in library["groups"] if item["type"] == "lu_table_template"}
    template = templates.get(table["args"][0] if table["args"] else "")
    if template is None or template["attrs"].get("variable_1") != "input_net_transition":
        raise Unreadable(f"{path}: table {table['args']} is not indexed by input transition")
    index = table["attrs"].get("index_1") or template["attrs"].get("index_1")
    values = table["attrs"].get("values")
    if not index or not values:
        raise Unreadable(f"{path}: table {table['args']} has no index or values")
    points = [float(value) for value in index[0].split(",")]
    row = [float(value) for value in values[0].split(",")]
    if points[0] != 0.0 or len(row) != len(points):
        raise Unreadable(f"{path}: table {table['args']} does not start at zero transition")
    return row[0]


def model_insertion(path, top):
    """{clock: {kind: ps}} for a rising edge at zero transition."""
    library = read_liberty(path)
    cells = [item for item in library["groups"] if item["type"] == "cell" and item["args"] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    pins = {item["args"][0]: item for item in cells[0]["groups"] if item["type"] == "pin"}
    found = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise Unreadable(f"{path}: no pin {clock}")
        for timing in (item for item in pins[clock]["groups"] if item["type"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            if kind not in KINDS:
                continue
            tables = [item for item in timing["groups"] if item["type"] == "cell_rise"]
            if len(tables) != 1:
                raise Unreadable(f"{path}: {clock} {kind} has no cell_rise table")
            found.setdefault(clock, {})[kind] = table_at_zero(library, tables[0], path)
        for kind in KINDS:
            if kind not in found.get(clock, {}):
                raise Unreadable(f"{path}: {clock} has no {kind}")
    return found


# ===========================================================================
# Sign-off
# ===========================================================================

def signoff_arrivals(folder, mode, corner):
    """{clock: [ps]} of each register's clock arrival in sign-off's timing."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    try:
        lines = [line.split("\t") for line in path.read_text().splitlines() if line]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[-1] != ["end"]:
        raise Unreadable(f"{path} is cut short")
    arrivals = {}
    for line in lines:
        if line[0] != "sink":
            continue
        if len(line) != 4:
            raise Unreadable(f"{path}: cannot parse sink line {line}")
        arrivals.setdefault(line[1], []).append(1000.0 * float(line[3]))
    for clock in CLOCKS:
        if clock not in arrivals:
            raise Unreadable(f"{path} has no sink of {clock}")
    return arrivals


def figure(figures, key):
    if key not in figures:
        raise Unreadable(f"sign-off's report has no figure {key}")
    return 1000.0 * float(figures[key])


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the models' clock insertion with sign-off's arrivals.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=Path, help="folder of the built views")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the same layout")
    parser.add_argument("--mode", default="func", help="mode whose models and timing make the table")
    parser.add_argument("--other-modes", nargs="*", default=["shift"],
                        help="modes whose models must carry the same insertion")
    arguments = parser.parse_args()

    faults = []
    rows = []
    try:
        report_path = arguments.signoff / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(f"cannot read {report_path}: {error}")
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise Unreadable(f"{report_path} has no figures")

        models = {}
        for corner in CORNERS:
            name = f"{arguments.top}_{arguments.mode}_{corner}.lib"
            models[corner] = model_insertion(arguments.views / name, arguments.top)
            for other in arguments.other_modes:
                other_name = f"{arguments.top}_{other}_{corner}.lib"
                other_model = model_insertion(arguments.views / other_name, arguments.top)
                for clock in CLOCKS:
                    for kind in KINDS:
                        if abs(other_model[clock][kind] - models[corner][clock][kind]) > AGREEMENT_PS:
                            faults.append(f"{other_name}: {clock} {kind} {other_model[clock][kind]:.2f} ps, "
                                          f"{name} {models[corner][clock][kind]:.2f} ps")

            arrivals = signoff_arrivals(arguments.signoff, arguments.mode, corner)
            for clock in CLOCKS:
                mean = figure(figures, f"clock_arrival_{clock}_{arguments.mode}_{corner}_ns")
                sinks = arrivals[clock]
                if abs(statistics.mean(sinks) - mean) > AGREEMENT_PS:
                    faults.append(f"{clock} {corner}: the mean of {len(sinks)} sinks is "
                                  f"{statistics.mean(sinks):.3f} ps, sign-off's figure {mean:.3f} ps")
                low = models[corner][clock]["min_clock_tree_path"]
                high = models[corner][clock]["max_clock_tree_path"]
                if low > high:
                    faults.append(f"{clock} {corner}: model min {low:.2f} ps above its max {high:.2f} ps")
                rows.append((corner, clock, low, high, min(sinks), mean, max(sinks), len(sinks)))

        # A model with another corner's insertion breaks the order of the corners.
        for clock in CLOCKS:
            for kind in KINDS:
                values = [models[corner][clock][kind] for corner in CORNERS]
                if not values[0] > values[1] > values[2]:
                    faults.append(f"{clock} {kind}: " + ", ".join(
                        f"{corner} {value:.2f}" for corner, value in zip(CORNERS, values))
                        + " ps, not falling from SS to FF")

        latency = figure(figures, "clock_latency_ns")
        means = {f"{row[1]} {row[0]}": row[5] for row in rows}
        named = [key for key, value in means.items() if abs(value - latency) <= AGREEMENT_PS]
        if not named:
            faults.append(f"sign-off's clock_latency {latency:.2f} ps is none of the mean arrivals")
    except Unreadable as error:
        print(f"view latency: cannot run: {error}")
        print("FAIL: the insertion delays could not be compared")
        return 1

    print(f"Models: {arguments.views}, {arguments.mode} mode, rising edge at zero transition.")
    print(f"Sign-off: {report.get('name')} {report.get('verdict')}, {arguments.mode} mode, "
          f"each register's arrival midway between early and late.")
    print()
    print(f"{'corner':<7}{'clock':<12}{'model min':>10}{'model max':>10}"
          f"{'earliest':>10}{'mean':>10}{'latest':>10}{'sinks':>7}{'min diff':>10}{'max diff':>10}")
    for corner, clock, low, high, earliest, mean, latest, count in rows:
        print(f"{corner:<7}{clock:<12}{low:10.2f}{high:10.2f}{earliest:10.2f}{mean:10.2f}{latest:10.2f}"
              f"{count:7d}{low - earliest:10.2f}{high - latest:10.2f}")
    print()
    print(f"Sign-off's clock_latency {latency:.2f} ps is the mean arrival of {' and '.join(named) or 'no clock'}.")
    for fault in faults:
        print(f"    fault: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the models' clock insertion")
        return 1
    print(f"PASS: {len(CORNERS)} corners, {len(CLOCKS)} clocks, insertion in every model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
