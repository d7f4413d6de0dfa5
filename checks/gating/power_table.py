#!/usr/bin/env python3
# ===========================================================================
# power_table.py : clock gating table and logic power estimate
# ===========================================================================

import argparse
import collections
import csv
import re
import sys

# Release 1.1 power at the workload (run signoff_06), in uW
FLOP_UW = 1.707       # mean register on the free core clock
GATE_UW = 0.699       # mean clock gate
TREE_UW = 0.88        # clock network per sink of the free tree
LOGIC_MW = 34.547     # total less macro power

# Gates of release 1.1, whose saving its power already holds
RELEASE_GATES = re.compile(r"^(u_tracklet_calc\.u_tables\.|u_reg_file\.config_gate)")

FLOP_CELL = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFFH)")


def read_netlist(path):
    """Gate instances with their gated clock nets, and registers per clock net."""
    gates = {}
    loads = collections.Counter()
    cell = name = None
    pins = {}
    with open(path) as netlist:
        for line in netlist:
            line = line.strip()
            start = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\($", line)
            if start:
                cell, name = start.group(1), start.group(2).lstrip("\\")
                pins = {}
                continue
            if cell is None:
                continue
            pin = re.match(r"^\.(\w+)\((.*)\),?$", line)
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
            elif line.startswith(");"):
                if cell.startswith("ICG"):
                    if "GCLK" not in pins:
                        sys.exit(f"power_table: gate {name} has no GCLK")
                    gates[re.sub(r"\.u_icg$", "", name)] = pins["GCLK"]
                elif FLOP_CELL.match(cell):
                    if "CLK" not in pins:
                        sys.exit(f"power_table: register {name} has no CLK")
                    loads[pins["CLK"]] += 1
                cell = None
    return gates, loads


def bank_of(gate):
    return re.sub(r"\[\d+\]", "[]", gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gates, loads = read_netlist(args.netlist)
    if not gates:
        sys.exit("power_table: the netlist holds no clock gate")

    duty = {}
    with open(args.duty) as table:
        for row in csv.DictReader(table):
            duty[row["gate"]] = float(row["duty"])

    missing = sorted(set(gates) - set(duty))
    if missing:
        sys.exit(f"power_table: no duty for {len(missing)} gates, first {missing[0]}")

    banks = collections.defaultdict(lambda: {"gates": 0, "registers": 0, "on": 0.0, "saving": 0.0,
                                             "release": False})
    for gate, net in gates.items():
        registers = loads.get(net, 0)
        if registers == 0:
            sys.exit(f"power_table: gate {gate} clocks no register")
        share = duty[gate]
        bank = banks[bank_of(gate)]
        bank["gates"] += 1
        bank["registers"] += registers
        bank["on"] += registers * share
        bank["release"] = bool(RELEASE_GATES.match(gate))
        bank["saving"] += registers * (FLOP_UW + TREE_UW) * (1.0 - share) - (GATE_UW + TREE_UW)

    rows = sorted(banks.items(), key=lambda item: -item[1]["saving"])
    total = sum(bank["saving"] for _, bank in rows if not bank["release"]) / 1000.0
    with open(args.out, "w") as out:
        out.write("bank,gates,registers,registers_per_gate,duty,saving_mw,gated_in\n")
        for name, bank in rows:
            out.write(f"{name},{bank['gates']},{bank['registers']},"
                      f"{bank['registers'] / bank['gates']:.1f},"
                      f"{bank['on'] / bank['registers']:.4f},{bank['saving'] / 1000.0:.4f},"
                      f"{'1.1' if bank['release'] else '1.2'}\n")

    registers = sum(bank["registers"] for _, bank in rows if not bank["release"])
    added = sum(bank["gates"] for _, bank in rows if not bank["release"])
    print(f"power_table: {len(gates)} gates, {added} of them new with {registers} registers, "
          f"{total:.2f} mW saved, logic power {LOGIC_MW - total:.2f} mW predicted")
    for name, bank in rows:
        if bank["saving"] <= 0:
            print(f"power_table: no saving in {name}")


if __name__ == "__main__":
    main()
