#!/usr/bin/env python3
# ===========================================================================
# spare_reach.py : distance from each register to its nearest spare group
# ===========================================================================
#
# A report, not a check: it gives the registers' distances to the nearest
# spare group on a layout, which the plan (section 10.1) keeps to about
# 30 um. A group's place is the mean origin of its cells in the spare list,
# and a register's is its origin in the layout. The spare flip-flops are
# not registers of the block and are left out.

import argparse
import math
import re
import sys

from spare_check import CannotRun, read_def, read_list

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def main():
    parser = argparse.ArgumentParser(description="Registers' distance to the nearest spare group.")
    parser.add_argument("layout_def")
    parser.add_argument("spare_list")
    parser.add_argument("--reach", type=float, default=30.0, help="distance in um that the plan allows")
    parser.add_argument("--table", help="file for each register's distance and group")
    arguments = parser.parse_args()

    try:
        units, components, _, _ = read_def(arguments.layout_def)
        listed = read_list(arguments.spare_list)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"spare reach: cannot run: {error}")
        return 1

    sums = {}
    for cell, x, y, group in listed.values():
        total = sums.setdefault(group, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    centres = {group: (sx / n, sy / n) for group, (sx, sy, n) in sums.items()}

    rows = []
    unplaced = []
    for name, (master, status, x, y) in components.items():
        if name.startswith("spare_") or not REGISTER.match(master):
            continue
        if x is None:
            unplaced.append(name)
            continue
        rx, ry = x / units, y / units
        group, distance = min(((group, math.hypot(rx - gx, ry - gy)) for group, (gx, gy) in centres.items()),
                              key=lambda item: item[1])
        rows.append((distance, name, group))
    if unplaced:
        print(f"spare reach: cannot run: {len(unplaced)} registers are unplaced, {unplaced[0]} first")
        return 1
    if not rows:
        print("spare reach: cannot run: the layout holds no register")
        return 1

    rows.sort(reverse=True)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("register\tgroup\tdistance_um\n")
            for distance, name, group in rows:
                handle.write(f"{name}\t{group}\t{distance:.1f}\n")
    beyond = sum(1 for distance, _, _ in rows if distance > arguments.reach)
    distances = sorted(distance for distance, _, _ in rows)
    median = distances[len(distances) // 2]
    distance, name, group = rows[0]
    print(f"spare reach: {len(rows)} registers, {len(centres)} groups, median {median:.1f} um,"
          f" farthest {distance:.1f} um ({name}, group {group}), {beyond} beyond {arguments.reach:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
