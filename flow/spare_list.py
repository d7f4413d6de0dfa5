#!/usr/bin/env python3
# ===========================================================================
# spare_list.py : spare cell list of a layout DEF
# ===========================================================================

import re
import sys

# spare_GROUP_KIND_INDEX for a spare, spare_GROUP_tie_KIND for its tie cell
TIE   = re.compile(r"^spare_(\w+)_tie_([a-z0-9]+)$")
SPARE = re.compile(r"^spare_(\w+)_([a-z0-9]+)_(\d+)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def group_of(name):
    match = TIE.match(name) or SPARE.match(name)
    return match.group(1) if match else None


def read_spares(path):
    units = None
    spares = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
        else:
            raise ValueError("no COMPONENTS section")
        if units is None:
            raise ValueError("no UNITS DISTANCE MICRONS ahead of COMPONENTS")

        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return units, spares
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"cannot parse component '{' '.join(words)}'")
            name = words[1].replace("\\", "")
            if not name.startswith("spare_"):
                continue
            group = group_of(name)
            place = PLACE.search(" ".join(words))
            if group is None:
                raise ValueError(f"{name} does not follow the spare naming")
            if place is None:
                raise ValueError(f"{name} is not placed")
            spares.append((name, words[2], int(place.group(2)), int(place.group(3)), group))
    raise ValueError("no END COMPONENTS")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_list.py LAYOUT_DEF CSV_FILE")
    layout, target = sys.argv[1:]
    try:
        units, spares = read_spares(layout)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_list: {layout}: {error}")
    if not spares:
        sys.exit(f"spare_list: {layout} has no spare cells")

    # Coordinates in um, to the DEF's own resolution
    digits = next(digits for digits in range(7) if 10 ** digits % units == 0 or digits == 6)
    with open(target, "w") as handle:
        handle.write("instance,cell,x,y,group\n")
        for name, cell, x, y, group in sorted(spares):
            handle.write(f"{name},{cell},{x / units:.{digits}f},{y / units:.{digits}f},{group}\n")
    groups = len({spare[4] for spare in spares})
    print(f"spare_list: {len(spares)} cells in {groups} groups written to {target}")


if __name__ == "__main__":
    main()
