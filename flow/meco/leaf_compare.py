#!/usr/bin/env python3
"""Clock arrivals at the joined leaves' sinks before and after a metal-only ECO.

  leaf_compare.py --before SS_BASE.tsv FF_BASE.tsv --after SS_PATCHED.tsv FF_PATCHED.tsv --out REPORT.txt

Every sink of the base must still be there; the new spare flops show up as
sinks that only the patched layout has.
"""

import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["leaf"], row["pin"], row["clock"])] = (float(row["early_ps"]), float(row["late_ps"]))
    if not rows:
        raise SystemExit(f"{path}: no arrivals")
    return rows


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--before", nargs=2, required=True, metavar=("SS", "FF"))
    ap.add_argument("--after", nargs=2, required=True, metavar=("SS", "FF"))
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    lines = [f"{'corner':6} {'leaf':32} {'sinks':>5} {'mean before':>11} {'mean after':>10} {'largest change':>14}"]
    failures = []
    new_sinks = []
    for corner, before_path, after_path in zip(("SS", "FF"), args.before, args.after):
        before, after = read(before_path), read(after_path)
        missing = sorted(set(before) - set(after))
        if missing:
            failures.append(f"{corner}: {len(missing)} sinks of the base gone after the patch, first {missing[0][1]}")
        new_sinks += [f"{corner} {key[1]} {after[key][1]:.1f} ps" for key in sorted(set(after) - set(before))]
        for leaf in sorted({key[0] for key in before}):
            keys = [key for key in before if key[0] == leaf and key in after]
            late_before = [before[key][1] for key in keys]
            late_after = [after[key][1] for key in keys]
            change = max(abs(a - b) for a, b in zip(late_after, late_before))
            lines.append(f"{corner:6} {leaf:32} {len(keys):5d} {sum(late_before) / len(keys):11.1f} "
                         f"{sum(late_after) / len(keys):10.1f} {change:14.1f}")
    lines.append("")
    lines += [f"new sink {item}" for item in new_sinks]
    lines += [f"FAIL {item}" for item in failures]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
