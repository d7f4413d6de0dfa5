#!/usr/bin/env python3
# ===========================================================================
# make_bad_layout.py : DEF copy with a flipped macro and a misplaced pin
# ===========================================================================

import argparse
import re
import sys

FLIP = {"N": "FN", "FN": "N"}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF that the floorplan check must fail.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--macro", default="u_bin_table0.u_macro")
    parser.add_argument("--pin", default="stub_inner_valid")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        sys.exit("make_bad_layout: no DIEAREA")
    bottom = int(die.split()[3])

    # Macro
    component = re.compile(r"^(\s*- " + re.escape(arguments.macro) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)$")
    flipped = 0
    for index, line in enumerate(lines):
        match = component.match(line)
        if match and match.group(2) in FLIP:
            lines[index] = match.group(1) + FLIP[match.group(2)] + match.group(3) + "\n"
            flipped += 1

    # Pin, moved to the south edge at the same x and at the height that the
    # flow gives south pins (half their 84 nm shape)
    moved = 0
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("    - "):
            inside = line.split()[1] == arguments.pin
        if inside:
            match = re.match(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$", line)
            if match:
                lines[index] = f"{match.group(1)}{match.group(2)} {bottom + 42}{match.group(4)}N{match.group(6)}\n"
                moved += 1
                inside = False

    if flipped != 1 or moved != 1:
        sys.exit(f"make_bad_layout: flipped {flipped} macros and moved {moved} pins, expected one of each")
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"make_bad_layout: {arguments.macro} flipped, {arguments.pin} moved to the south edge")


if __name__ == "__main__":
    main()
