#!/usr/bin/env python3
# ===========================================================================
# eco_figures.py : slack figures and router report of the ECO passes
# ===========================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

FIGURES = (("setup_slow", "SS", "worst setup slack (ps)"),
           ("hold_slow",  "SS", "worst hold slack (ps)"),
           ("hold_fast",  "FF", "worst hold slack (ps)"))


def read_misses(path):
    values = {}
    for line in path.read_text().splitlines()[:3]:
        match = re.match(r"^(worst setup slack \(ps\)|worst hold slack \(ps\)|slew, load, fanout)\s+(-?[0-9.]+)$", line)
        if not match:
            sys.exit(f"eco_figures: cannot parse '{line}' in {path}")
        values[match.group(1)] = float(match.group(2))
    if len(values) != 3:
        sys.exit(f"eco_figures: {path} lacks a figure")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_dir")
    parser.add_argument("route_drc", help="the detailed route's report, for passes that routed nothing")
    parser.add_argument("passes", nargs="+", help="pass folders in order, such as 1_FF")
    arguments = parser.parse_args()
    eco_dir = Path(arguments.eco_dir)

    # Each figure comes from the last pass at its corner, after repair where
    # that pass repaired.
    last = {}
    drc = Path(arguments.route_drc)
    for name in arguments.passes:
        folder = eco_dir / name
        corner = name.split("_", 1)[1]
        after = folder / "after.txt"
        before = folder / "before.txt"
        source = after if after.exists() else before
        if not source.exists():
            sys.exit(f"eco_figures: {folder} has neither after.txt nor before.txt")
        last[corner] = read_misses(source)
        if (folder / "drc.rpt").exists():
            drc = folder / "drc.rpt"

    with open(eco_dir / "figures.txt", "w") as handle:
        for figure, corner, key in FIGURES:
            if corner not in last:
                sys.exit(f"eco_figures: no pass at {corner}")
            handle.write(f"{figure:<12} {last[corner][key]:8.2f}\n")
    shutil.copyfile(drc, eco_dir / "drc.rpt")
    print(f"eco_figures: wrote {eco_dir / 'figures.txt'}, router report from {drc}")


if __name__ == "__main__":
    main()
