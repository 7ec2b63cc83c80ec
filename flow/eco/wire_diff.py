#!/usr/bin/env python3
"""Nets whose wiring differs between the start layout and the patched one.

Each net's wiring is read from both DEF files as a set of shapes (segments,
vias and patches), so that the order in which a writer lists them does not
count. Every net that differs must be one that the ECO routed (its pins
changed, or the router was let move it); a clock net that differs, or any
other net, fails the check.

Usage: wire_diff.py --start START.def --final FINAL.def --changed CHANGED.txt
         --released RELEASED.txt --out REPORT.txt
"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    clock = set()
    inside = False
    name = None
    parts = []
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = parts
                name = stripped.split()[1]
                parts = []
                if "+ USE CLOCK" in stripped:
                    clock.add(name)
                continue
            parts.append(stripped)
    if name is not None:
        nets[name] = parts
    return nets, clock


def shapes(parts):
    text = " ".join(parts).rstrip(";")
    _, _, rest = text.partition("+ ROUTED")
    result = set()
    for statement in re.split(r"\bNEW\b", rest):
        statement = re.sub(r"\s+", " ", statement.strip())
        if statement:
            result.add(statement)
    return frozenset(result)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--start", required=True)
    ap.add_argument("--final", required=True)
    ap.add_argument("--changed", required=True)
    ap.add_argument("--released", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    start, start_clock = read_nets(args.start)
    final, final_clock = read_nets(args.final)
    changed = set(l.strip() for l in open(args.changed) if l.strip())
    released = set(l.strip() for l in open(args.released) if l.strip())
    if not start or not final:
        sys.exit("no NETS section read")
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    differ = sorted(n for n in set(start) & set(final) if shapes(start[n]) != shapes(final[n]))
    kinds = {"pins changed": [], "released by the router": [], "unexpected": []}
    for n in differ:
        if n in changed:
            kinds["pins changed"].append(n)
        elif n in released:
            kinds["released by the router"].append(n)
        else:
            kinds["unexpected"].append(n)
    clocks_moved = sorted(n for n in differ + removed if n in start_clock)
    unchanged_routed = sorted((changed | released) - set(differ) - set(added))
    lines = [
        "nets in the start: %d, in the patched layout: %d" % (len(start), len(final)),
        "nets removed with swept cells: %d" % len(removed),
        "nets added by the patch: %d" % len(added),
        "nets whose wiring differs: %d" % len(differ),
        "  of them with changed pins: %d" % len(kinds["pins changed"]),
        "  of them released to the router beside a changed net: %d" % len(kinds["released by the router"]),
        "  of them not routed by the ECO: %d" % len(kinds["unexpected"]),
        "clock nets whose wiring differs or that were removed: %d" % len(clocks_moved),
        "nets routed by the ECO whose wiring came out the same: %d" % len(unchanged_routed),
        "",
    ]
    for title, names in (("released", kinds["released by the router"]), ("unexpected", kinds["unexpected"]),
                         ("clock", clocks_moved), ("removed", removed)):
        for n in names:
            lines.append("%s %s" % (title, n))
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    if kinds["unexpected"] or clocks_moved:
        sys.exit("wiring moved outside the ECO's nets")


if __name__ == "__main__":
    main()
