#!/usr/bin/env python3
"""Turn an output port of a flat Verilog netlist into an internal wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: strip_port.py MODULE PORT IN.v OUT.v")
        return 2
    module, port, source, target = sys.argv[1:]
    text = open(source).read()

    # find the module header
    header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"strip_port: FAIL module {module} not found in {source}")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        print(f"strip_port: FAIL port {port} not in the port list of {module}")
        return 1

    # drop the port from the list and declare it as a wire
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        print(f"strip_port: FAIL no output declaration of {port}")
        return 1

    open(target, "w").write(text)
    print(f"strip_port: {port} of {module} is now an internal wire in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
