# ===========================================================================
# gating_report.py : clock gate duty and shift transparency verdict
# ===========================================================================

import argparse
import csv
import re
import statistics
import sys

BLOCK_LINE = re.compile(r"^gating: block (\S+)\.u_gating_reset_watch$")
BOUND_LINE = re.compile(r"^gating: bound (\S+)\.u_gating_monitor$")
GATE_LINE = re.compile(r"^gating: gate (\S+)\.u_gating_monitor cycles (\d+) enabled (\d+) unknown (\d+)"
                       r" shift_clk (\d+) shift_gated (\d+)$")
WINDOW_LINE = re.compile(r"^gating: shift window of (\d+) cycles with scan_en high$")
EXIT_LINE = re.compile(r"^simulator exit (\d+) after (\d+) s$")


class Run:
    """One simulation: its exit, its block scope and every bound gate."""

    def __init__(self, folder, name, faults):
        self.name = name
        self.faults = faults
        self.status = None
        self.seconds = None
        self.lines = []
        self.gates = {}
        self.read(folder)

    def fault(self, text):
        self.faults.append(f"{self.name} run: {text}")

    def read(self, folder):
        try:
            with open(f"{folder}/exit.txt") as handle:
                match = EXIT_LINE.match(handle.read().strip())
            with open(f"{folder}/sim.log", errors="replace") as handle:
                self.lines = handle.read().splitlines()
        except OSError as error:
            self.fault(f"cannot read its results ({error})")
            return
        if not match:
            self.fault("the simulator's exit was not recorded")
            return
        self.status = int(match.group(1))
        self.seconds = int(match.group(2))
        if self.status != 0:
            self.fault(f"simulator exit {self.status}")
            for line in [line for line in self.lines if ": error: " in line][:3]:
                self.fault(line)

        blocks = []
        bound = []
        records = {}
        for line in self.lines:
            if not line.startswith("gating: "):
                continue
            if match := BLOCK_LINE.match(line):
                blocks.append(match.group(1))
            elif match := BOUND_LINE.match(line):
                bound.append(match.group(1))
            elif match := GATE_LINE.match(line):
                records[match.group(1)] = [int(value) for value in match.groups()[1:]]
            elif not WINDOW_LINE.match(line):
                self.fault(f"unparsed line: {line}")

        if len(blocks) != 1:
            self.fault(f"{len(blocks)} instances of the block, where exactly one is expected")
            return
        if not bound:
            self.fault("no clock_gate instance was bound")
            return

        scope = blocks[0] + "."
        for path in bound:
            if not path.startswith(scope):
                self.fault(f"gate {path} lies outside the block")
                continue
            if path not in records:
                self.fault(f"gate {path} gave no result")
                continue
            self.gates[path[len(scope):]] = dict(zip(
                ("cycles", "enabled", "unknown", "shift_clk", "shift_gated"), records[path]))

    def has_line(self, text):
        return text in self.lines


def median_text(values):
    return f"{statistics.median(values):.6f}" if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding the workload/, tables/, random/ and shift/ runs")
    arguments = parser.parse_args()
    folder = arguments.folder

    faults = []
    workload = Run(f"{folder}/workload", "workload", faults)
    tables = Run(f"{folder}/tables", "tables", faults)
    random = Run(f"{folder}/random", "random", faults)
    shift = Run(f"{folder}/shift", "shift", faults)

    # Workload duty
    # The workload reads no bin table back and drops no stub, so a gate
    # closed throughout it passes if it opens in the tables run or in the
    # random run, whose stub flood overflows the stub writers.
    others = (tables, random)
    for run in (workload,) + others:
        if run.status is not None and not run.has_line("BENCH PASS"):
            run.fault("the testbench did not pass")
    opens_elsewhere = []

    duties = []
    rows = []
    for name, gate in sorted(workload.gates.items()):
        cycles = gate["cycles"]
        enabled = gate["enabled"]
        if cycles == 0:
            faults.append(f"{name}: no clock edge after reset")
            continue
        duty = enabled / cycles
        duties.append(duty)
        rows.append((name, enabled, cycles, f"{duty:.6f}"))
        if gate["unknown"] > 0:
            faults.append(f"{name}: enable unknown in {gate['unknown']} cycles")
        if enabled == 0:
            opened = [run.name for run in others if run.gates.get(name, {}).get("enabled", 0) > 0]
            if opened:
                opens_elsewhere.append((name, opened))
            else:
                faults.append(f"{name}: never open")
        elif enabled + gate["unknown"] == cycles:
            faults.append(f"{name}: never closed")

    with open(f"{folder}/duty.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("gate", "cycles_enabled", "cycles", "duty"))
        writer.writerows(rows)

    # Shift transparency
    window_closed = any(WINDOW_LINE.match(line) for line in shift.lines)
    if shift.status is not None and not window_closed:
        shift.fault("the shift window did not close")
    for name, gate in sorted(shift.gates.items()):
        if gate["shift_clk"] == 0:
            faults.append(f"{name}: no clock edge in the shift window")
        elif gate["shift_gated"] != gate["shift_clk"]:
            faults.append(f"{name}: {gate['shift_gated']} of {gate['shift_clk']} clock edges passed"
                          " with test_enable high")

    for run in others + (shift,):
        if workload.gates and run.gates and set(workload.gates) != set(run.gates):
            faults.append(f"the workload and {run.name} runs bound different gates"
                          f" ({len(workload.gates)} and {len(run.gates)})")
    for name, opened in opens_elsewhere:
        print(f"gating: {name} opens in the {' and '.join(opened)} run{'s' if len(opened) > 1 else ''} only")

    # Verdict
    for run in (workload,) + others + (shift,):
        if run.status is not None:
            print(f"gating: {run.name} run, simulator exit {run.status} after {run.seconds} s,"
                  f" {len(run.gates)} gates")
    for text in faults:
        print(f"fault: {text}")
    low = f"{min(duties):.6f}" if duties else "none"
    high = f"{max(duties):.6f}" if duties else "none"
    print(f"gating: {len(workload.gates)} gates, duty min {low} median {median_text(duties)} max {high},"
          f" {len(faults)} faults")
    print("GATING FAIL" if faults or not duties else "GATING PASS")
    return 1 if faults or not duties else 0


if __name__ == "__main__":
    sys.exit(main())
