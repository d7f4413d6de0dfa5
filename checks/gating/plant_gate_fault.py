# ===========================================================================
# plant_gate_fault.py : RTL copy with one clock gate pin tied low
# ===========================================================================

import argparse
import os
import re
import shutil
import sys

INSTANCE = re.compile(r"\bclock_gate\s+(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)?\(")
BLOCK = re.compile(r"\bmodule\b|\bbegin\b(?:\s*:\s*([A-Za-z_]\w*))?|\bend\b")


def blank_comments(text):
    """The text with its comments turned to spaces, so that offsets hold."""
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(text, start):
    """Offset of the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced parentheses")


def block_labels(code, position):
    """Named blocks that enclose position within its module, outermost first."""
    labels = []
    for match in BLOCK.finditer(code, 0, position):
        word = match.group(0)
        if word == "module":
            labels = []
        elif word == "end":
            if labels:
                labels.pop()
        else:
            labels.append(match.group(1))
    return [label for label in labels if label]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("port", choices=("enable", "test_enable"))
    parser.add_argument("out_dir")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--instance", help="plant into the first gate of this instance name")
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    for path in arguments.files:
        shutil.copy(path, arguments.out_dir)

    # First instance in the order given, the gate's own module left out
    for path in arguments.files:
        with open(path) as handle:
            text = handle.read()
        code = blank_comments(text)
        for match in INSTANCE.finditer(code):
            if re.search(r"\bmodule\s*$", code[:match.start()]):
                continue
            if arguments.instance and match.group(1) != arguments.instance:
                continue
            ports_open = match.end() - 1
            ports_close = closing(code, ports_open)
            pin = re.compile(r"\.\s*" + arguments.port + r"\s*\(")
            connection = pin.search(code, ports_open, ports_close)
            if not connection:
                sys.exit(f"plant_gate_fault: {path}: instance {match.group(1)} has no named {arguments.port} pin")
            value_open = connection.end() - 1
            value_close = closing(code, value_open)

            text = text[:value_open + 1] + "1'b0" + text[value_close:]
            with open(os.path.join(arguments.out_dir, os.path.basename(path)), "w") as handle:
                handle.write(text)

            # Hierarchical names that the planted instance can take, for grep -E
            pattern = "".join(rf"{label}(\[[0-9]+\])?\." for label in block_labels(code, match.start()))
            pattern = rf"(^|\.){pattern}{match.group(1)}(\[[0-9]+\])?$"
            with open(os.path.join(arguments.out_dir, "planted.txt"), "w") as handle:
                handle.write(pattern + "\n")
            line = code.count("\n", 0, connection.start()) + 1
            print(f"plant_gate_fault: {arguments.port} of {match.group(1)} tied to 1'b0 at {path}:{line},"
                  f" names {pattern}")
            return 0

    sys.exit("plant_gate_fault: no clock_gate instance found in " + " ".join(arguments.files))


if __name__ == "__main__":
    sys.exit(main())
