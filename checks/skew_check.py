#!/usr/bin/env python3
# ===========================================================================
# skew_check.py : core clock spread against its limit
# ===========================================================================

import argparse
import sys

LIMIT_PS = 60.0
CORNERS  = ("SS", "TT", "FF")


def read_spread(path, corner):
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"skew check: cannot read {path}: {error}")
    spreads = {}
    with handle:
        header = handle.readline().split()
        if header != ["corner", "sinks", "early", "late", "spread"]:
            raise SystemExit(f"skew check: {path} has an unknown header")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) > 1 and words[1] == "unparsed":
                raise SystemExit(f"skew check: {path} has sinks without an arrival: {line.strip()}")
            if len(words) != 5 or words[0] != corner:
                raise SystemExit(f"skew check: cannot parse '{line.strip()}' in {path}")
            spreads[words[1]] = (float(words[2]), float(words[3]), float(words[4]))
    if "all" not in spreads or "flops" not in spreads:
        raise SystemExit(f"skew check: {path} has no spread over all sinks")
    return spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder holding skew_CORNER.txt for each corner")
    parser.add_argument("--limit", type=float, default=LIMIT_PS)
    arguments = parser.parse_args()

    failed = 0
    for corner in CORNERS:
        spreads = read_spread(f"{arguments.folder}/skew_{corner}.txt", corner)
        early, late, spread = spreads["all"]
        result = "PASS" if spread <= arguments.limit else "FAIL"
        failed += result == "FAIL"
        macros = spreads.get("macros", (0.0, 0.0, 0.0))
        print(f"{corner}  {result}  spread {spread:6.1f} ps over flops and macro clock pins "
              f"(flops {spreads['flops'][2]:.1f}, macros {macros[2]:.1f}), limit {arguments.limit:.0f} ps")
    print(f"skew check: {len(CORNERS) - failed} of {len(CORNERS)} corners within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
