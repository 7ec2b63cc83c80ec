#!/usr/bin/env python3
"""The spare share against a patch as the cone tool gives it.

  share_check.py --cone PATCH.json --def BASE.def [--reach 40] --out REPORT.txt

Each new cell of the cone tool's patch is broken into spare types by the
rules below, and the spare cells that the patch then needs are set against
the free spares within reach of the sinks that it changes. The check says
whether the spares could carry that form of the fix, and what is short.
"""

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout  # noqa: E402

# Spare cells for one cell of each family; a tie-high input turns an AO22
# into an AO21
RULES = {
    "INV": ["INV"], "BUF": ["BUF"], "NAND2": ["NAND2"], "NOR2": ["NOR2"], "AND2": ["AND2"], "OR2": ["OR2"],
    "AOI21": ["AOI21"], "OAI21": ["OAI21"], "AO22": ["AO22"], "AOI22": ["AOI22"], "XOR2": ["XOR2"],
    "XNOR2": ["XNOR2"], "AO21": ["AO22"], "AND3": ["AND2", "AND2"], "OR3": ["OR2", "OR2"],
    "AO32": ["AND2", "AO22"], "AO33": ["AND2", "AND2", "AO22"], "AO222": ["AO22", "AO22", "OR2"],
    "NAND3": ["AND2", "NAND2"], "NOR3": ["OR2", "NOR2"],
}
SPARE = re.compile(r"^spare_c\d+_([A-Z0-9]+)_\d+$")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--cone", required=True)
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--reach", type=float, default=40.0)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    patch = json.load(open(args.cone))
    layout = Layout(args.def_file)

    families = Counter()
    needed = Counter()
    for cell in patch["cells"].values():
        family = re.sub(r"x[0-9p]+(f)?_ASAP7_75t_\w+$", "", cell["master"])
        families[family] += 1
        if family not in RULES:
            sys.exit(f"no rule for {cell['master']} of the cone tool's patch")
        needed.update(RULES[family])

    sinks = []
    for item in patch["changed"]:
        inst = item["sink"][0].replace("\\", "")
        if inst in layout.cells:
            sinks.append(layout.location(inst))
    if not sinks:
        sys.exit("no changed sink of the cone patch found in the base")
    cx = sum(p[0] for p in sinks) / len(sinks)
    cy = sum(p[1] for p in sinks) / len(sinks)
    free = Counter()
    for name in layout.cells:
        m = SPARE.match(name)
        if m:
            x, y = layout.location(name)
            if abs(x - cx) + abs(y - cy) <= args.reach:
                free[m.group(1)] += 1
    lines = [f"cone tool's patch: {sum(families.values())} cells ("
             + ", ".join(f"{k} {v}" for k, v in families.most_common()) + ")",
             f"changed sinks: {len(sinks)}, centroid ({cx:.1f}, {cy:.1f}) um",
             "",
             f"{'type':7} {'needed':>6} {'free within ' + format(args.reach, 'g') + ' um':>18}  short"]
    short = 0
    for kind in sorted(needed):
        have = free[kind] + (free[kind + "L"] if kind + "L" in free else 0)
        lack = max(0, needed[kind] - have)
        short += lack
        lines.append(f"{kind:7} {needed[kind]:6d} {have:18d}  {lack or ''}")
    lines.append("")
    lines.append(f"spare cells needed {sum(needed.values())}; "
                 + ("the spares in reach carry this form of the fix" if short == 0
                    else f"{short} cells short in reach, so this form of the fix needs a smaller cut"))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
