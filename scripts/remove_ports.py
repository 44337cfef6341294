#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST COPY [PORT ...]")
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # PORT LIST
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared as an output")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
