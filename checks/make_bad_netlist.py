#!/usr/bin/env python3
# ===========================================================================
# make_bad_netlist.py : netlist copy with one output's driver inverted
# ===========================================================================

import re
import sys

SWAP = {"INV": "BUF", "BUF": "INV"}
SIZE = {"INV": "x1", "BUF": "x2"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_netlist.py NETLIST COPY OUTPUT_PORT")
    source, target, port = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # The instance whose Y pin drives the port
    pattern = re.compile(r"^(\s*)(INV|BUF)(x\w+)_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(" +
                         re.escape(port) + r"\)\);)", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"make_bad_netlist: {port} is not driven by an inverter or buffer with pins A and Y")
    kind = match.group(2)
    swapped = f"{SWAP[kind]}{SIZE[SWAP[kind]]}_ASAP7_75t_{match.group(4)}"
    text = text[:match.start(2)] + swapped + text[match.start(5):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"make_bad_netlist: the {kind}{match.group(3)} that drives {port} is now {swapped}")


if __name__ == "__main__":
    main()
