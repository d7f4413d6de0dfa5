#!/usr/bin/env python3
# ===========================================================================
# clock_cells.py : buffer and inverter sizes on the clock trees
# ===========================================================================

import argparse
import collections
import re
import sys

ROOTS = ("clk_core", "clk_fabric")
MIN_SIZE = 4.0

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SIZE = re.compile(r"x(\d+)(?:p(\d+))?")


def read_netlist(path):
    """Instances with their cell and pin connections."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    instances = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def size_of(cell):
    match = SIZE.search(cell.split("_")[0])
    if not match:
        return None
    return float(match.group(1)) + (float("0." + match.group(2)) if match.group(2) else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"clock_cells: no instance read from {args.netlist}")

    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Walk each tree from its port through buffers, inverters and gates
    seen_nets = set()
    tree_cells = {}
    sinks = collections.Counter()
    unknown = []
    frontier = [root for root in ROOTS if root in loads]
    if len(frontier) != len(ROOTS):
        sys.exit(f"clock_cells: a clock port drives nothing in {args.netlist}")
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if pin in ("Y", "GCLK"):
                continue
            if cell.startswith(("BUF", "INV", "CKINV")) and pin == "A":
                tree_cells[name] = cell
                frontier.append(pins["Y"])
            elif cell.startswith("ICG") and pin == "CLK":
                tree_cells[name] = cell
                frontier.append(pins["GCLK"])
            elif pin in ("CLK", "clk", "rclk", "wclk"):
                sinks[cell.split("_")[0]] += 1
            else:
                unknown.append(f"{name} ({cell}) pin {pin}")

    small = sorted((name, cell) for name, cell in tree_cells.items()
                   if not cell.startswith("ICG") and (size_of(cell) is None or size_of(cell) < MIN_SIZE))
    for name, cell in small:
        print(f"clock_cells: {name} is {cell}, below x4")
    for text in unknown[:20]:
        print(f"clock_cells: clock net reaches {text}, which is neither a tree cell nor a clock pin")

    buffers = sum(1 for cell in tree_cells.values() if not cell.startswith("ICG"))
    gates = len(tree_cells) - buffers
    print(f"clock_cells: {buffers} buffers and inverters and {gates} clock gates on the clock trees,"
          f" {sum(sinks.values())} clock pins, {len(small)} cells below x4, {len(unknown)} other loads")
    if small or unknown or buffers == 0:
        print("CLOCK CELLS FAIL")
        return 1
    print("CLOCK CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
