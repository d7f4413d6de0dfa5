#!/usr/bin/env python3
# ===========================================================================
# make_bad_spares.py : layout copies with a moved and a connected spare
# ===========================================================================

import argparse
import re
import sys

ROW_STEP = re.compile(r"^\s*ROW\s.*\bSTEP\s+(\d+)\s+\d+")
LOCATION = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")


# The spare's output joins the first net, not a spare's, with two or more
# cell pins and no port, so that it meets a driver and a load.
def find_loaded_net(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        head = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                head = []
            if head is None:
                continue
            for word in stripped.split():
                if word in ("+", ";"):
                    break
                head.append(word)
            else:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
            if not head[1].startswith("spare_") and len(pins) >= 2 and all(pin[0] != "PIN" for pin in pins):
                return head[1], len(pins)
            head = None
    sys.exit(f"make_bad_spares: no net with two cell pins in {path}")


def main():
    parser = argparse.ArgumentParser(description="Write two failing copies of a layout DEF for the spare check.")
    parser.add_argument("layout_def")
    parser.add_argument("moved_def")
    parser.add_argument("connected_def")
    parser.add_argument("--move", required=True, help="spare to move east")
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("--connect", required=True, help="INSTANCE/PIN of a spare output to connect")
    arguments = parser.parse_args()
    spare, output = arguments.connect.split("/")
    net, pin_count = find_loaded_net(arguments.layout_def)

    step = None
    moved = None
    joined = False
    section = None
    with open(arguments.layout_def) as source, open(arguments.moved_def, "w") as moved_copy, \
            open(arguments.connected_def, "w") as connected_copy:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            match = ROW_STEP.match(line)
            if match and step is None:
                step = int(match.group(1))

            # Moved copy
            moved_line = line
            if section == "COMPONENTS" and words[:2] == ["-", arguments.move]:
                location = LOCATION.search(line)
                if location is None or step is None:
                    sys.exit(f"make_bad_spares: {arguments.move} has no location on its line, or no row came first")
                x = int(location.group(2)) + arguments.sites * step
                moved_line = line[:location.start(2)] + str(x) + line[location.end(2):]
                moved = (x, location.group(3).split()[0])
            moved_copy.write(moved_line)

            # Connected copy
            if section == "NETS" and words[:2] == ["-", net]:
                start = line.index(net) + len(net)
                line = f"{line[:start]} ( {spare} {output} ){line[start:]}"
                joined = True
            connected_copy.write(line)

    if moved is None or not joined:
        sys.exit(f"make_bad_spares: {arguments.move} or net {net} not found")
    print(f"make_bad_spares: moved {arguments.move} {arguments.sites} sites east, to ({moved[0]} {moved[1]})")
    print(f"make_bad_spares: connected {spare}/{output} to net {net} of {pin_count} pins")


if __name__ == "__main__":
    main()
