#!/usr/bin/env python3
# ===========================================================================
# spare_reach.py : distance from each register to its nearest spare group
# ===========================================================================
#
# Holds every register of a layout within the plan's reach of a spare group
# (section 10.1). The spare list names each group's cells, and a group's
# place is the mean origin of those cells in the layout, so a group that the
# layout lacks serves no register. A register's place is its origin in the
# layout. The spare flip-flops are not registers of the block and are left
# out. A layout or list that cannot be read, a layout without registers or
# spares, or an unplaced register or spare fails the check as well.

import argparse
import math
import re
import sys

from spare_check import CannotRun, read_def, read_list

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def reach(arguments):
    units, components, _, _ = read_def(arguments.layout_def)
    listed = read_list(arguments.spare_list)

    sums = {}
    sizes = {}
    for name, (_, _, _, group) in listed.items():
        sizes[group] = sizes.get(group, 0) + 1
        if name not in components:
            continue
        _, _, x, y = components[name]
        if x is None:
            raise CannotRun(f"spare {name} is unplaced")
        total = sums.setdefault(group, [0.0, 0.0, 0])
        total[0] += x / units
        total[1] += y / units
        total[2] += 1
    centres = {group: (sx / n, sy / n) for group, (sx, sy, n) in sums.items()}
    if not centres:
        raise CannotRun(f"none of the listed spares is in {arguments.layout_def}")
    for group in sorted(set(sizes) - set(centres)):
        print(f"spare reach: group {group}: none of its {sizes[group]} listed cells is in the layout")

    rows = []
    unplaced = []
    for name, (master, _, x, y) in components.items():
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
        raise CannotRun(f"{len(unplaced)} registers are unplaced, {unplaced[0]} first")
    if not rows:
        raise CannotRun(f"{arguments.layout_def} holds no register")
    rows.sort(reverse=True)
    return rows, len(centres)


def main():
    parser = argparse.ArgumentParser(description="Hold each register within reach of a spare group.")
    parser.add_argument("layout_def")
    parser.add_argument("spare_list")
    parser.add_argument("--reach", type=float, required=True, help="distance in um that the plan allows")
    parser.add_argument("--table", help="file for each register's distance and group")
    arguments = parser.parse_args()

    try:
        rows, groups = reach(arguments)
        if arguments.table:
            with open(arguments.table, "w") as handle:
                handle.write("register\tgroup\tdistance_um\n")
                for distance, name, group in rows:
                    handle.write(f"{name}\t{group}\t{distance:.1f}\n")
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"spare reach: cannot run: {error}")
        print("SPARE REACH FAIL (cannot run)")
        return 1

    limit = f"{arguments.reach:g} um"
    beyond = sum(1 for distance, _, _ in rows if distance > arguments.reach)
    median = sorted(distance for distance, _, _ in rows)[len(rows) // 2]
    distance, name, group = rows[0]
    print(f"spare reach: {len(rows)} registers, {groups} groups, median {median:.1f} um,"
          f" {beyond} beyond {limit}")
    if beyond:
        print(f"SPARE REACH FAIL: farthest register {name} {distance:.1f} um from its nearest group {group},"
              f" beyond {limit} ({beyond} register{'s' if beyond > 1 else ''} beyond)")
        return 1
    print(f"SPARE REACH PASS: farthest register {name} {distance:.1f} um from group {group}, within {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
