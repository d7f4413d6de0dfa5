#!/usr/bin/env python3
# ===========================================================================
# enable_depth.py : logic depth of every clock gate's enable
# ===========================================================================

import argparse
import gzip
import re
import sys

LIBERTY_LINE = re.compile(
    r"^[ \t]*(cell|pin|bus|direction|function|ff|latch|memory|clock_gating_integrated_cell"
    r"|clock_gate_enable_pin)[ \t]*[(:][ \t]*\"?([^\";)]*)",
    re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


class NetlistError(Exception):
    pass


# ===========================================================================
# Kit cells
# ===========================================================================

class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.enable_pin = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction != "input"]

    # Kinds follow the Liberty groups and functions rather than cell names,
    # so that hold buffers count as buffers and macros as registers.
    def kind(self):
        if self.gate:
            return "gate"
        if self.sequential:
            return "register"
        inputs = self.inputs()
        if not inputs:
            return "constant"
        if len(inputs) == 1 and len(self.outputs()) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(self.outputs()[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function == "!" + inputs[0]:
                return "inverter"
        return "logic"


def liberty_files(setup_path, corner):
    with open(setup_path) as setup:
        text = setup.read()
    files = []
    for variable in (f"::liberty({corner})", "::macro_liberty"):
        match = re.search(r"^set " + re.escape(variable) + r" \{([^}]*)\}", text, re.M)
        if not match:
            raise NetlistError(f"no {variable} in {setup_path}")
        files += match.group(1).split()
    return files


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_LINE.finditer(text):
            keyword, value = match.group(1), match.group(2).strip()
            if keyword == "cell":
                cell = cells.setdefault(value, Cell())
                pin = None
            elif cell is None:
                continue
            elif keyword in ("pin", "bus"):
                pin = value
            elif keyword == "direction" and pin is not None:
                cell.directions[pin] = value
            elif keyword == "function" and pin is not None:
                cell.functions[pin] = value
            elif keyword in ("ff", "latch", "memory"):
                cell.sequential = True
            elif keyword == "clock_gating_integrated_cell":
                cell.gate = True
            elif keyword == "clock_gate_enable_pin" and value == "true":
                cell.enable_pin = pin
    if not cells:
        raise NetlistError("no cell read from the Liberty files")
    return cells


# ===========================================================================
# Netlist
# ===========================================================================

def unescape(token):
    return token[1:] if token.startswith("\\") else token


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = 0
    for chunk in text.split(";"):
        tokens = TOKEN.findall(chunk)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"second module {unescape(tokens[1])}: only flat netlists are read")
        yield tokens
    if modules == 0:
        raise NetlistError("no module")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = 0
        with open(path) as handle:
            text = handle.read()
        for tokens in split_statements(text):
            try:
                self.statement(tokens)
            except (IndexError, ValueError, NetlistError) as error:
                head = " ".join(tokens[:6])
                raise NetlistError(f"unparsed statement '{head} ...': {error}") from None

    # -----------------------------------------------------------------------
    # Statements
    # -----------------------------------------------------------------------

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            return
        if head in DECLARATIONS:
            self.declaration(tokens)
        elif head == "assign":
            equals = tokens.index("=")
            targets = self.bits(tokens[1:equals])
            sources = self.bits(tokens[equals + 1:])
            if len(targets) != len(sources):
                raise NetlistError("assign widths differ")
            for target, source in zip(targets, sources):
                self.drive(target, ("alias", source))
                self.aliases += 1
        elif len(tokens) > 2 and tokens[2] == "(":
            self.instance(unescape(tokens[0]), unescape(tokens[1]), tokens[3:])
        else:
            raise NetlistError("not a declaration, assign or instance")

    def declaration(self, tokens):
        index = 1
        width = None
        if tokens[index] == "[":
            close = tokens.index("]", index)
            high, colon, low = tokens[index + 1:close]
            if colon != ":":
                raise NetlistError("bad range")
            width = (int(high), int(low))
            index = close + 1
        names = [unescape(token) for token in tokens[index:] if token != ","]
        if not names:
            raise NetlistError("no name declared")
        for name in names:
            if name in "[]{}()":
                raise NetlistError(f"bad name {name}")
            if width:
                self.ranges[name] = width
            if tokens[0] in ("input", "inout"):
                for bit in self.expand(name):
                    self.drive(bit, ("port", bit))
            if tokens[0] in ("input", "output", "inout"):
                self.ports[name] = tokens[0]

    def instance(self, cell_name, name, tokens):
        cell = self.cells.get(cell_name)
        if cell is None:
            raise NetlistError(f"cell {cell_name} has no Liberty view")
        if tokens[-1] != ")":
            raise NetlistError("connection list not closed")
        pins = {}
        index = 0
        body = tokens[:-1]
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError("connections must be by name")
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = self.bits(body[index + 3:end - 1])
            index = end
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise NetlistError(f"{cell_name} has no pin {pin}")
            if direction != "input":
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if bit is not None and not bit.startswith("'"):
                        self.drive(bit, ("cell", name, label))
        self.instances[name] = (cell_name, pins)

    def drive(self, net, source):
        if net in self.drivers and self.drivers[net] != source:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = source

    # -----------------------------------------------------------------------
    # Expressions
    # -----------------------------------------------------------------------

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def bits(self, tokens):
        """Bit names of an expression, most significant first; constants as 'VALUE."""
        bits, rest = self.concatenation_item(tokens)
        while rest and rest[0] == ",":
            more, rest = self.concatenation_item(rest[1:])
            bits += more
        if rest:
            raise NetlistError(f"unexpected {rest[0]}")
        return bits

    def concatenation_item(self, tokens):
        if not tokens:
            return [None], []
        first = tokens[0]
        if first == "{":
            if len(tokens) > 2 and tokens[1].isdigit() and tokens[2] == "{":
                count = int(tokens[1])
                inner, rest = self.group(tokens[2:])
                if not rest or rest[0] != "}":
                    raise NetlistError("replication not closed")
                return inner * count, rest[1:]
            return self.group(tokens)
        constant = CONSTANT.match(first)
        if constant:
            width = int(constant.group(1) or 32)
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["'x"] * width, tokens[1:]
            value = int(digits, BASES[constant.group(2).lower()])
            return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], tokens[1:]
        if first.isdigit():
            value = int(first)
            return [f"'{(value >> bit) & 1}" for bit in range(31, -1, -1)], tokens[1:]
        if not re.match(r"\\|[A-Za-z_]", first):
            raise NetlistError(f"unexpected {first}")
        name = unescape(first)
        if len(tokens) > 1 and tokens[1] == "[":
            close = tokens.index("]", 1)
            select = tokens[2:close]
            if len(select) == 1:
                return [f"{name}[{int(select[0])}]"], tokens[close + 1:]
            if len(select) == 3 and select[1] == ":":
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], tokens[close + 1:]
            raise NetlistError("bad bit select")
        return self.expand(name), tokens[1:]

    def group(self, tokens):
        bits = []
        rest = tokens[1:]
        while True:
            more, rest = self.concatenation_item(rest)
            bits += more
            if not rest:
                raise NetlistError("concatenation not closed")
            if rest[0] == "}":
                return bits, rest[1:]
            if rest[0] != ",":
                raise NetlistError(f"unexpected {rest[0]} in concatenation")
            rest = rest[1:]


# ===========================================================================
# Enable cones
# ===========================================================================

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.known = {}

    def source(self, net):
        """Cost of the net's driver, its input nets, and a label if it starts a path."""
        if net.startswith("'"):
            return (0, 0), [], f"constant {net[1:]}"
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        if driver[0] == "port":
            return (0, 0), [], f"port {driver[1]}"
        if driver[0] == "alias":
            return (0, 0), [driver[1]], None
        instance, pin = driver[1], driver[2]
        cell_name, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[cell_name]
        kind = cell.kind()
        if kind in ("register", "gate"):
            return (0, 0), [], f"{instance}/{pin}"
        if kind == "constant":
            return (0, 0), [], f"constant {instance}"
        inputs = []
        for input_pin in cell.inputs():
            for bit in pins.get(input_pin, [None]):
                if bit is None:
                    raise NetlistError(f"{instance}/{input_pin} is not connected")
                inputs.append(bit)
        cost = (1, 0) if kind == "logic" else (0, 1)
        return cost, inputs, None

    def depth(self, net):
        """Deepest path into a net as (logic, buffers, constant-free, start)."""
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.known:
                continue
            cost, inputs, label = self.source(current)
            if label is not None:
                self.known[current] = (0, 0, not label.startswith("constant"), label)
                continue
            if not expanded:
                if current in active:
                    raise NetlistError(f"combinational loop through net {current}")
                active.add(current)
                stack.append((current, True))
                for bit in inputs:
                    if bit in active:
                        raise NetlistError(f"combinational loop through net {bit}")
                    if bit not in self.known:
                        stack.append((bit, False))
                continue
            active.discard(current)
            logic, buffers, real, start = max(self.known[bit] for bit in inputs)
            self.known[current] = (logic + cost[0], buffers + cost[1], real, start)
        return self.known[net]


# ===========================================================================
# Report
# ===========================================================================

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Logic depth from registers to every clock gate's enable.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--setup", required=True, help="technology set-up Tcl that lists the Liberty files")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--limit", type=int, default=4, help="logic levels allowed ahead of a gate's enable")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(liberty_files(arguments.setup, arguments.corner))
        netlist = Netlist(arguments.netlist, cells)
        gates = sorted(name for name, (cell, pins) in netlist.instances.items() if cells[cell].gate)
        if not gates:
            raise NetlistError(f"no clock gate in {arguments.netlist}")
        tracer = Tracer(netlist)
        rows = []
        for gate in gates:
            cell_name, pins = netlist.instances[gate]
            enable_pin = cells[cell_name].enable_pin
            enable = pins.get(enable_pin, [None])
            if enable_pin is None or len(enable) != 1 or enable[0] is None:
                raise NetlistError(f"{gate} has no enable connected")
            logic, buffers, real, start = tracer.depth(enable[0])
            rows.append((logic, buffers, gate, start))
    except (OSError, NetlistError) as error:
        sys.exit(f"enable_depth: FAIL {error}")

    # Worst first, then by name with indices in numeric order
    rows.sort(key=lambda row: (-row[0], -row[1], natural(row[2])))
    width = max(len(row[2]) for row in rows)
    print(f"{'gate':{width}}  {'logic':>5}  {'buffers':>7}  start of the deepest path")
    for logic, buffers, gate, start in rows:
        print(f"{gate:{width}}  {logic:5d}  {buffers:7d}  {start}")
    over = sum(1 for row in rows if row[0] > arguments.limit)
    logic, buffers, gate, start = rows[0]
    print(f"enable_depth: {len(rows)} gates, {over} over {arguments.limit} logic levels, "
          f"worst {gate} logic {logic}, buffers {buffers} from {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
