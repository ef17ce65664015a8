#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove; repeatable")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Module header and body of the top
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.source}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} in {args.source} has no endmodule")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    # Each port leaves the header, and its declaration becomes a wire
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top} in {args.source}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.source}, not one")

    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top} ({ports});" + body + text[end:]
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
