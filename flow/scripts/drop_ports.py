#!/usr/bin/env python3
"""usage: drop_ports.py NETLIST [--port PORT ...] [--tie CELL.PIN ...] > NETLIST_FOR_EQUIVALENCE"""

import argparse
import re
import sys


def drop_port(text, port):
    # the port leaves the module's header and its declaration becomes a wire,
    # so that whatever drives it stays in the netlist
    header = re.compile(r"(^module\s+\w+\s*\()(.*?)(\);)", re.S | re.M)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_ports.py: no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports.py: no declaration of {port}")
    return text


def tie_pin(text, cell, pin):
    """Ties a pin of every instance of a cell to 0, as the RTL leaves it before scan is stitched."""
    count = 0
    for instance in re.finditer(rf"^\s*{re.escape(cell)}\s+\S+\s*\(", text, re.M):
        start = text.find(f".{pin}(", instance.end())
        end_of_instance = text.find(");", instance.end())
        if start < 0 or start > end_of_instance:
            continue
        depth = 0
        position = start + len(pin) + 1
        for position in range(start + len(pin) + 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            if depth == 0:
                break
        inner = text[start + len(pin) + 2:position].strip()
        width = len(inner.strip("{}").split(",")) if inner.startswith("{") else 1
        text = text[:start] + f".{pin}({{{width}{{1'b0}}}})" + text[position + 1:]
        count += 1
    if count == 0:
        sys.exit(f"drop_ports.py: no instance of {cell} with pin {pin}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="extend", nargs="+", default=[])
    parser.add_argument("--tie", action="extend", nargs="+", default=[])
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        text = drop_port(text, port)
    for item in args.tie:
        cell, pin = item.split(".")
        text = tie_pin(text, cell, pin)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
