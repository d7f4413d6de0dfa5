#!/usr/bin/env python3
# ===========================================================================
# make_bad_spares.py : layout copies with a moved and a connected spare,
#                      and one without a spare group
# ===========================================================================

import argparse
import os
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


# The group's cells leave COMPONENTS, and its tie nets, which join only the
# group's own cells, leave NETS. A net that joins a cell of the group to
# any other cell stops the copy.
def write_dropped(path, group, dropped_path):
    member = re.compile(rf"^spare_{re.escape(group)}_(tie_[a-z0-9]+|[a-z0-9]+_\d+)$")
    cells = 0
    nets = 0
    section = None
    statement = []
    with open(path) as source, open(dropped_path + ".body", "w") as copy:
        for line in source:
            words = line.split()
            if not statement and words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif not statement and words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if section is None or not (statement or words[:1] == ["-"]):
                copy.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            head = text.split(" + ")[0] if section == "NETS" else text
            if section == "COMPONENTS":
                drop = member.match(text.split()[1]) is not None
            else:
                ends = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                inside = [member.match(end) is not None for end in ends]
                if any(inside) and not all(inside):
                    sys.exit(f"make_bad_spares: net {text.split()[1]} joins group {group} to other cells")
                drop = bool(ends) and all(inside)
            if drop:
                cells += section == "COMPONENTS"
                nets += section == "NETS"
            else:
                copy.writelines(statement)
            statement = []
    if cells == 0:
        sys.exit(f"make_bad_spares: no cell of group {group} in {path}")

    # The section counts go down by what was dropped.
    counts = {"COMPONENTS": cells, "NETS": nets}
    with open(dropped_path + ".body") as body, open(dropped_path, "w") as copy:
        for line in body:
            words = line.split()
            if len(words) == 3 and words[0] in counts and words[2] == ";":
                line = f"{words[0]} {int(words[1]) - counts.pop(words[0])} ;\n"
            copy.write(line)
    os.remove(dropped_path + ".body")
    print(f"make_bad_spares: dropped group {group}, {cells} cells and {nets} nets")


def main():
    parser = argparse.ArgumentParser(description="Write failing copies of a layout DEF for the spare checks.")
    parser.add_argument("layout_def")
    parser.add_argument("moved_def", nargs="?")
    parser.add_argument("connected_def", nargs="?")
    parser.add_argument("--move", help="spare to move east")
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("--connect", help="INSTANCE/PIN of a spare output to connect")
    parser.add_argument("--drop", help="spare group whose cells and tie nets to leave out")
    parser.add_argument("--dropped", help="copy without the group")
    arguments = parser.parse_args()
    copies = (arguments.moved_def, arguments.connected_def, arguments.move, arguments.connect)
    if any(copies) and not all(copies):
        parser.error("the moved and connected copies need both files, --move and --connect")
    if bool(arguments.drop) != bool(arguments.dropped):
        parser.error("--drop and --dropped go together")
    if arguments.drop:
        write_dropped(arguments.layout_def, arguments.drop, arguments.dropped)
    if not any(copies):
        return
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
