#!/usr/bin/env python3
"""The ECO's start against release 1.1, and the patch's timing before and after.

compare: sign-off's figures of the rebuilt start (placement, routing and
slack) must equal release 1.1's as recorded (release-1.1.csv): cell count
and area, wire length and the worst setup and hold slack.

table: worst setup and hold slack per mode and corner, and the clock
figures that sign-off gives, from the start's report and the patched
block's report side by side.

  start_check.py compare --report START_REPORT.json --expected release-1.1.csv --out FILE
  start_check.py table --before START_REPORT.json --after ECO_REPORT.json --out FILE
"""

import argparse
import json
import sys

# figure: (unit scale for the table, allowed difference)
COMPARED = {
    "placed_cells": 0,
    "cell_area_um2": 0.01,
    "wire_length_um": 1.0,
    "setup_slack_ns": 1e-6,
    "hold_slack_ns": 1e-6,
}


def figures(path):
    with open(path) as f:
        report = json.load(f)
    found = report.get("figures")
    if not isinstance(found, dict) or not found:
        sys.exit("no figures in %s" % path)
    return found


def compare(args):
    got = figures(args.report)
    expected = {}
    for line in open(args.expected):
        if line.startswith("#") or line.startswith("figure,") or not line.strip():
            continue
        name, value = line.strip().split(",")
        expected[name] = float(value)
    lines = ["%-16s %14s %14s  result" % ("figure", "release 1.1", "start")]
    failed = False
    for name, tolerance in COMPARED.items():
        if name not in expected or name not in got:
            lines.append("%-16s %14s %14s  FAIL (missing)" % (name, expected.get(name, "-"), got.get(name, "-")))
            failed = True
            continue
        same = abs(expected[name] - got[name]) <= tolerance
        failed |= not same
        lines.append("%-16s %14g %14g  %s" % (name, expected[name], got[name], "equal" if same else "FAIL"))
    text = "\n".join(lines)
    with open(args.out, "w") as f:
        f.write(text + "\n")
    print(text)
    return 1 if failed else 0


def table(args):
    before = figures(args.before)
    after = figures(args.after)
    lines = ["%-34s %10s %10s %8s" % ("figure", "start", "patched", "change")]
    names = []
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                names.append("%s_slack_%s_%s_ns" % (kind, mode, corner))
    names += [n for n in sorted(after) if n.startswith("clock_arrival_") and n.endswith("_SS_ns") and "_func_" in n]
    names += ["clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
              "placed_cells", "cell_area_um2", "wire_length_um", "vias", "power_mw", "ir_drop_pct"]
    missing = [n for n in names if n not in before or n not in after]
    if missing:
        sys.exit("figures missing from a report: %s" % ", ".join(missing))
    for name in names:
        scale = 1000.0 if name.endswith("_ns") else 1.0
        label = name[:-3] + "_ps" if name.endswith("_ns") else name
        b, a = before[name] * scale, after[name] * scale
        lines.append("%-34s %10.1f %10.1f %+8.1f" % (label, b, a, a - b))
    text = "\n".join(lines)
    with open(args.out, "w") as f:
        f.write(text + "\n")
    print(text)
    return 0


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="command", required=True)
    c = sub.add_parser("compare")
    c.add_argument("--report", required=True)
    c.add_argument("--expected", required=True)
    c.add_argument("--out", required=True)
    t = sub.add_parser("table")
    t.add_argument("--before", required=True)
    t.add_argument("--after", required=True)
    t.add_argument("--out", required=True)
    args = ap.parse_args()
    sys.exit(compare(args) if args.command == "compare" else table(args))


if __name__ == "__main__":
    main()
