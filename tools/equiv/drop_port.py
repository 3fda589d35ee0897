#!/usr/bin/env python3
"""Takes an output port off the top module of a synthesized netlist, for the
equivalence check: the port leaves the module's port list and its declaration
becomes a wire, so the cells that drove it stay as they are.

drop_port.py PORT IN.v OUT.v

Fails unless the netlist's first module lists PORT once and declares it once
as an output.
"""
import re
import sys


def drop_port(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        raise ValueError(f"port {port} is listed {names.count(port)} times in the module header")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise ValueError(f"output {port} is declared {count} times")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    try:
        text = drop_port(text, port)
    except ValueError as error:
        sys.exit(f"drop_port.py: {source}: {error}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
