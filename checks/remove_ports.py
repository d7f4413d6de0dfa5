#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py : netlist copy with some output ports made wires
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # The first module header is the top's port list.
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of the top")
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                       text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        names.remove(port)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {', '.join(ports)} made wires in {target}")


if __name__ == "__main__":
    main()
