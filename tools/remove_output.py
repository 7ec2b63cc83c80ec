#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port turned into a plain wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, declared = declaration.subn(r"wire\1" + port + ";", text, count=1)
    header = re.compile(r"(\bmodule\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not declared or not match:
        sys.exit(f"remove_output.py: no output {port} in {source}")

    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"remove_output.py: {port} is not in the port list of {source}")
    names.remove(port)
    text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
