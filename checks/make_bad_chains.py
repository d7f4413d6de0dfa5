#!/usr/bin/env python3
# ===========================================================================
# make_bad_chains.py : netlist copy with one chain cut, two flops swapped
# ===========================================================================

import argparse
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, name):
    """Span of the net on the SI pin of one instance."""
    start = text.find(verilog_name(name) + " (")
    if start < 0:
        sys.exit(f"make_bad_chains: no instance {name}")
    end = text.find(");", start)
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end + 2)
    if pin is None:
        sys.exit(f"make_bad_chains: {name} has no SI pin")
    return pin.start(1), pin.end(1)


def place(text, order, chain, position):
    name = order.get((chain, position))
    if name is None:
        sys.exit(f"make_bad_chains: chain {chain} has no flop {position}")
    return name, scan_input(text, name)


def main():
    parser = argparse.ArgumentParser(description="Break scan chains in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain, position and flop a line, as scan_chains.py writes it")
    parser.add_argument("copy")
    parser.add_argument("--cut", required=True, metavar="CHAIN:POSITION",
                        help="tie this flop's SI low")
    parser.add_argument("--swap", required=True, metavar="CHAIN:POSITION,CHAIN:POSITION",
                        help="exchange the SI nets of these two flops")
    arguments = parser.parse_args()

    order = {}
    with open(arguments.order) as handle:
        for line in handle:
            chain, position, name = line.split()
            order[(int(chain), int(position))] = name
    with open(arguments.netlist) as handle:
        text = handle.read()

    cut_chain, cut_position = (int(value) for value in arguments.cut.split(":"))
    first, second = ([int(value) for value in side.split(":")] for side in arguments.swap.split(","))
    cut_name, cut_span = place(text, order, cut_chain, cut_position)
    first_name, first_span = place(text, order, *first)
    second_name, second_span = place(text, order, *second)
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]

    # Later spans first, so that earlier offsets hold
    edits = [(cut_span, "1'b0"), (first_span, second_net), (second_span, first_net)]
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"make_bad_chains: chain {cut_chain} cut at flop {cut_position} ({cut_name}), SI tied low")
    print(f"make_bad_chains: SI of chain {first[0]} flop {first[1]} ({first_name}) and "
          f"chain {second[0]} flop {second[1]} ({second_name}) exchanged")


if __name__ == "__main__":
    main()
