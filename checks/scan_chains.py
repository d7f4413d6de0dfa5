#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : scan chain order, length and inversion from DEF
# ===========================================================================

import argparse
import re
import sys

# In shift mode a scan flop's QN is the complement of SI.
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER  = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
PORT_BIT  = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def unescape(name):
    return name.replace("\\", "")


def statements(handle, section):
    """Statements of one DEF section, each joined into one line."""
    inside = False
    parts = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ValueError(f"no END {section}")


def read_def(path):
    masters = {}
    pins = {}
    port_nets = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            fields = statement.split()
            masters[unescape(fields[1])] = fields[2]

        # Only the connections ahead of the first '+' count, because routed
        # wires carry coordinates in parentheses too.
        for statement in statements(handle, "NETS"):
            fields = statement.split()
            net = fields[1]
            head = statement.split(" + ")[0]
            for kind, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if kind == "PIN":
                    port_nets.setdefault(pin, net)
                    pins.setdefault(net, []).append(("PIN", pin))
                else:
                    instance = unescape(kind)
                    pins.setdefault(net, []).append((instance, pin))
    return masters, pins, port_nets


class Tracer:
    def __init__(self, masters, pins, port_nets):
        self.masters = masters
        self.pins = pins
        self.port_nets = port_nets
        self.net_of = {}
        for net, connections in pins.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def sinks(self, net, inverted, seen):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in self.pins.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted, []))
                continue
            master = self.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted, []))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.net_of.get((instance, "Y"))
                if output is None:
                    continue
                flip = inverted ^ bool(INVERTER.match(master))
                for sink in self.sinks(output, flip, seen):
                    sink[3].insert(0, instance)
                    found.append(sink)
        return found

    def chain(self, index):
        """Flops from scan_in[index] to scan_out[index], and the inversion of the whole path."""
        net = self.port_nets[f"scan_in[{index}]"]
        members = []
        inverted = False
        buffers = 0
        visited = set()
        while True:
            found = self.sinks(net, False, set())
            if not found:
                where = members[-1] if members else f"scan_in[{index}]"
                raise ValueError(f"chain {index} stops after {where}: its output reaches no scan input")
            if len(found) > 1:
                names = ", ".join(sink[1] for sink in found[:4])
                raise ValueError(f"chain {index} forks after {members[-1] if members else 'scan_in'}: {names}")
            kind, name, flip, path = found[0]
            inverted ^= flip
            buffers += len(path)
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {name}")
                return members, inverted, buffers
            if name in visited:
                raise ValueError(f"chain {index} loops at {name}")
            visited.add(name)
            members.append(name)
            inverted = not inverted
            net = self.net_of.get((name, "QN"))
            if net is None:
                raise ValueError(f"chain {index} stops at {name}: QN is not connected")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--hex", required=True, help="chain lengths and inversions for the testbench")
    parser.add_argument("--order", required=True, help="flops of each chain in shift order")
    arguments = parser.parse_args()

    masters, pins, port_nets = read_def(arguments.def_file)
    tracer = Tracer(masters, pins, port_nets)

    indices = {}
    for port in port_nets:
        match = PORT_BIT.match(port)
        if match:
            indices.setdefault(match.group(1), set()).add(int(match.group(2)))
    chains = sorted(indices.get("scan_in", set()))
    if not chains or chains != list(range(len(chains))) or indices.get("scan_out") != set(chains):
        sys.exit("scan_chains: scan_in and scan_out do not form matching buses")

    faults = []
    results = []
    on_chain = set()
    for index in chains:
        try:
            members, inverted, buffers = tracer.chain(index)
        except ValueError as fault:
            faults.append(str(fault))
            results.append(None)
            continue
        doubled = on_chain.intersection(members)
        if doubled:
            faults.append(f"chain {index} shares {len(doubled)} flops with an earlier chain")
        on_chain.update(members)
        results.append((members, inverted, buffers))

    # Spare flip-flops have every input tied and stay off the chains until a
    # fix uses one.
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master) and not SPARE.match(name)}
    spares = sum(1 for name, master in masters.items() if SCAN_FLOP.match(master) and SPARE.match(name))
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")

    # Chain table
    print(f"{'chain':>5}  {'flops':>6}  {'buffers':>7}  inverts")
    for index, result in zip(chains, results):
        if result is None:
            print(f"{index:5d}  {'broken':>6}")
        else:
            members, inverted, buffers = result
            print(f"{index:5d}  {len(members):6d}  {buffers:7d}  {int(inverted)}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(chains)} chains, {spares} spare flops apart")

    with open(arguments.hex, "w") as handle:
        handle.write(f"// chain count, then the length and inversion of each chain, from {arguments.def_file}\n")
        handle.write(f"{len(chains):x}\n")
        for result in results:
            members, inverted = (result[0], result[1]) if result else ([], False)
            handle.write(f"{len(members):x}\n{int(inverted):x}\n")

    with open(arguments.order, "w") as handle:
        for index, result in zip(chains, results):
            for position, name in enumerate(result[0] if result else []):
                handle.write(f"{index} {position} {name}\n")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
