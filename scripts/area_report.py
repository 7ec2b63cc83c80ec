#!/usr/bin/env python3
"""Cell area of a layout by class, and utilization of the core with and without spare cells.

  area_report.py FINAL.def [--lef-dir DIR] [--out REPORT.txt]

The core is the bounding box of the rows. Taps and fillers count in neither
utilization; macros count in both.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "meco"))
from layout import Layout  # noqa: E402


def read_sizes(lef_dir):
    sizes = {}
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]
    for name in names:
        macro = None
        with open(os.path.join(lef_dir, name)) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def core_area(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            m = re.match(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
            if m:
                x, y, count, step = (int(v) for v in m.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("def_file")
    ap.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    ap.add_argument("--out")
    args = ap.parse_args()
    layout = Layout(args.def_file)
    sizes = read_sizes(args.lef_dir)
    rows = core_area(args.def_file)
    height = 0.27
    width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / layout.dbu
    core = width * ((max(r[1] for r in rows) - min(r[1] for r in rows)) / layout.dbu + height)
    area = {"macros": 0.0, "standard cells": 0.0, "spare cells": 0.0, "taps": 0.0, "fillers": 0.0}
    count = {key: 0 for key in area}
    for name, cell in layout.cells.items():
        master = cell["master"]
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        if master.startswith("fakeregfile"):
            key = "macros"
        elif master.startswith("TAPCELL"):
            key = "taps"
        elif master.startswith("FILLER") or master.startswith("DECAP"):
            key = "fillers"
        elif name.startswith("spare_"):
            key = "spare cells"
        else:
            key = "standard cells"
        area[key] += sizes[master]
        count[key] += 1
    lines = [f"{'class':16} {'cells':>8} {'um2':>10}"]
    for key in area:
        lines.append(f"{key:16} {count[key]:8d} {area[key]:10.1f}")
    used = area["standard cells"] + area["macros"]
    lines.append(f"core {core:.1f} um2, the bounding box of {len(rows)} rows")
    lines.append(f"spare share {100 * area['spare cells'] / area['standard cells']:.2f} % of the other standard cells")
    lines.append(f"utilization without spares {100 * used / core:.2f} %, with spares {100 * (used + area['spare cells']) / core:.2f} %")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
