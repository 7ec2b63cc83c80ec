#!/usr/bin/env python3
"""Distance from each control register to the nearest free spare of each type.

  spare_reach.py FINAL.def [--used USED.txt] [--reach 40] [--out REPORT.txt]

Registers are grouped by control unit as the spare plan groups them. For
each unit and type the table gives the mean and the largest distance
(Manhattan, microns, cell origin to cell origin) and how many registers
have no such spare within the ECO's reach.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "meco"))
from layout import Layout  # noqa: E402

UNITS = [
    ("hash control", r"^u_hash_control\."),
    ("allocator", r"^u_allocator\."),
    ("register block", r"^u_csr\."),
    ("window control", r"^u_ingress[0-3]\.(entry_(state|granted|received|rx|older|slot)|awready|wready|word_|written_|bq_(count|head|tail)|bvalid)"),
    ("egress credit", r"^u_egress[0-3]\.(credit|outstanding|limit|stall_|issue_stage)"),
]
TYPES = ["INV", "BUF", "NAND2", "NOR2", "AND2", "OR2", "AOI21", "OAI21", "AO22", "AOI22", "XOR2", "XNOR2",
         "INVL", "BUFL", "NAND2L", "NOR2L", "AO22L", "SDFF", "ARFF"]
SPARE = re.compile(r"^spare_c\d+_([A-Z0-9]+)_\d+$")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("def_file")
    ap.add_argument("--used")
    ap.add_argument("--reach", type=float, default=40.0)
    ap.add_argument("--out")
    args = ap.parse_args()
    layout = Layout(args.def_file)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
    spares = {}
    for name in layout.cells:
        m = SPARE.match(name)
        if m and name not in used:
            spares.setdefault(m.group(1), []).append(layout.location(name))
    if not spares:
        sys.exit(f"{args.def_file}: no free spare cells")
    lines = [f"{'unit':16} {'regs':>5} {'type':7} {'mean um':>8} {'max um':>7} {'beyond ' + format(args.reach, 'g') + ' um':>12}"]
    for unit, pattern in UNITS:
        registers = [layout.location(name) for name, cell in layout.cells.items()
                     if re.match(pattern, name) and re.match(r"^(SDFH|DFF)", cell["master"])]
        if not registers:
            sys.exit(f"no registers of {unit}")
        for kind in TYPES:
            points = spares.get(kind, [])
            if not points:
                lines.append(f"{unit:16} {len(registers):5d} {kind:7} {'none':>8}")
                continue
            nearest = [min(abs(x - sx) + abs(y - sy) for sx, sy in points) for x, y in registers]
            far = sum(1 for d in nearest if d > args.reach)
            lines.append(f"{unit:16} {len(registers):5d} {kind:7} {sum(nearest) / len(nearest):8.1f} "
                         f"{max(nearest):7.1f} {far:12d}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(text)


if __name__ == "__main__":
    main()
