#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some output ports turned into internal wires.

The named ports leave the module's port list and their declaration becomes a wire, so every
assign and cell pin that drove them stays as it was. A port that is not found exactly once is an error.
"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        sys.exit(f"remove_ports: module {top} not found")
    if re.search(r"^module\s", text[module.end():], re.M):
        sys.exit("remove_ports: the netlist holds more than one module")

    header = module.group(1)
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if names.count(port) != 1:
            sys.exit(f"remove_ports: port {port} is not in the port list of {top} exactly once")
        names.remove(port)
        header = ",\n    ".join(names)
    text = text[:module.start(1)] + header + text[module.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        declared = pattern.findall(text)
        if len(declared) != 1:
            sys.exit(f"remove_ports: output {port} is declared {len(declared)} times")
        text = pattern.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.ports)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
