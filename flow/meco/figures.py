#!/usr/bin/env python3
"""Table of metal-only ECO runs against their base, from sign-off reports and the stage's records.

  figures.py --base BASE_REPORT.json --run NAME=RUN_DIR,REPORT.json ... --out TABLE.txt

For each run: spares used, masks changed, nets routed again (sign-off's
frozen check), and the worst setup and hold slack per mode and corner and
the clock figures beside the base's. A missing report or figure fails.
"""

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")
    return report["figures"]


def need(table, key, path):
    if key not in table:
        sys.exit(f"{path}: no figure {key}")
    return table[key]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--base", required=True)
    ap.add_argument("--run", action="append", required=True, help="NAME=RUN_DIR,REPORT.json")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    base = figures(args.base)
    lines = []
    for item in args.run:
        name, _, rest = item.partition("=")
        run_dir, report_path = rest.split(",")
        run = figures(report_path)
        summary = open(os.path.join(run_dir, "map.rpt")).readline().strip()
        changed = []
        for line in open(os.path.join(run_dir, "reports", "layers.txt")):
            m = re.match(r"^\d+/\d+\s+\((\S+) drawing\).*changed", line)
            if m:
                changed.append(m.group(1))
        lines.append(f"== {name}")
        lines.append(summary)
        lines.append(f"masks changed ({len(changed)}): {', '.join(changed)}")
        lines.append(f"nets routed again (sign-off): {need(run, 'nets_rerouted', report_path)}; "
                     f"cells added {need(run, 'cells_added', report_path)}, removed {need(run, 'cells_removed', report_path)}, "
                     f"resized {need(run, 'cells_resized', report_path)}, moved {need(run, 'cells_moved', report_path)}")
        lines.append(f"{'mode':8} {'corner':6} {'setup base':>10} {'patched':>8} {'change':>7} {'hold base':>10} {'patched':>8} {'change':>7}  (ps)")
        for mode in MODES:
            for corner in CORNERS:
                setup_key = f"setup_slack_{mode}_{corner}_ns"
                hold_key = f"hold_slack_{mode}_{corner}_ns"
                s0, s1 = need(base, setup_key, args.base) * 1000, need(run, setup_key, report_path) * 1000
                h0, h1 = need(base, hold_key, args.base) * 1000, need(run, hold_key, report_path) * 1000
                lines.append(f"{mode:8} {corner:6} {s0:10.1f} {s1:8.1f} {s1 - s0:+7.1f} {h0:10.1f} {h1:8.1f} {h1 - h0:+7.1f}")
        for key in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
            lines.append(f"{key[:-3]:16} base {need(base, key, args.base) * 1000:7.1f} ps, patched {need(run, key, report_path) * 1000:7.1f} ps")
        for clock in ("core_clk", "chan_clk", "reg_clk"):
            key = f"clock_arrival_{clock}_func_SS_ns"
            lines.append(f"mean arrival {clock} func SS: base {need(base, key, args.base) * 1000:.1f} ps, "
                         f"patched {need(run, key, report_path) * 1000:.1f} ps")
        lines.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
