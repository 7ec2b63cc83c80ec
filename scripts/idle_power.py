#!/usr/bin/env python3
"""Idle-to-full standard-cell power from the workload run's two windows."""

import argparse
import json
import os
import re
import sys

WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$")


def read_run(path):
    figures = {}
    verdict = None
    with open(path) as stream:
        for line in stream:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.strip()
    return figures, verdict


def window(args):
    figures, _ = read_run(args.log)
    start, end = WINDOWS[args.name]
    if start not in figures or end not in figures:
        print(f"{args.log} gives no {start} and {end}", file=sys.stderr)
        return 1
    print(figures[start], figures[end])
    return 0


def standard_cell_power(path):
    with open(path) as stream:
        groups = json.load(stream)
    total = groups["Total"]
    left_out = [groups.get(name, {}) for name in ("Macro", "Pad")]
    return {key: total[key] - sum(group.get(key, 0.0) for group in left_out)
            for key in ("internal", "switching", "leakage", "total")}, groups["Macro"]["total"]


def read_annotation(path):
    """Pin counts of report_activity_annotation, by source."""
    counts = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    return counts


def judge(args):
    figures, verdict = read_run(args.log)
    rows = {}
    problems = []
    if verdict != "BENCH PASS":
        problems.append(f"the workload run on this netlist ended with: {verdict or 'no verdict'}")
    for name in WINDOWS:
        dump_log = os.path.join(args.dir, f"{name}.log")
        json_file = os.path.join(args.dir, f"{name}_power.json")
        try:
            with open(dump_log) as stream:
                if not any(line.startswith("ACTIVITY ") for line in stream):
                    problems.append(f"the {name} window's run did not reach its end")
            rows[name] = standard_cell_power(json_file)
            annotation = read_annotation(os.path.join(args.dir, f"{name}_annotation.rpt"))
            if annotation.get("vcd", 0) == 0 or annotation.get("unannotated", 1) > 0:
                problems.append(f"the {name} window's dump leaves pins without activity: {annotation}")
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{name} window: {error}")
    try:
        with open(os.path.join(args.dir, "parasitics.txt")) as stream:
            parasitics = stream.read().strip()
    except OSError:
        parasitics = None
        problems.append("the power runs left no note of their parasitics")

    ratio = None
    if len(rows) == len(WINDOWS) and rows["full"][0]["total"] > 0:
        ratio = 100.0 * rows["idle"][0]["total"] / rows["full"][0]["total"]
        if ratio > args.limit:
            problems.insert(0, f"idle power is over the limit ({ratio:.1f}% against {args.limit:.0f}%)")
    elif not problems:
        problems.append("no full-load power to compare with")
    passed = not problems

    print(f"{'window':<6} {'from ns':>8} {'to ns':>8} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'cells mW':>9} {'macros mW':>9}")
    for name, (start, end) in WINDOWS.items():
        if name in rows:
            cells, macros = rows[name]
            print(f"{name:<6} {figures.get(start, '-'):>8} {figures.get(end, '-'):>8} "
                  f"{cells['internal'] * 1e3:>9.2f} {cells['switching'] * 1e3:>9.2f} {cells['leakage'] * 1e3:>9.3f} "
                  f"{cells['total'] * 1e3:>9.2f} {macros * 1e3:>9.2f}")
    if ratio is not None:
        print(f"idle/full {ratio:.1f}% against {args.limit:.0f}% (standard cells, macros left out)")
    print(f"parasitics: {parasitics}")
    for problem in problems:
        print(problem)
    print("pass" if passed else "FAIL")

    if args.summary:
        with open(args.summary, "a") as summary:
            figure = f"{ratio:.1f} %" if ratio is not None else "not measured"
            note = "  (workload run failed)" if verdict != "BENCH PASS" else ""
            summary.write(f"{'idle power':<16} {figure:>24}  limit {args.limit:.0f} %  "
                          f"{'pass' if passed else 'FAIL'}{note}\n")
    return 0 if passed else 1


def rebase(args):
    """Shift a window's dump so that it starts at time 0.

    The power analysis takes a net that never changes in the dump as holding
    its first value from time 0, so in a dump that starts late such a net's
    duty came out above 1 (20.7 in the idle window) and leakage went
    negative. Starting the dump at 0 keeps every duty within the window.
    """
    start = None
    shifted = 0
    with open(args.vcd) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if start is None:
                    start = time
                line = f"#{time - start}\n"
                shifted += 1
            target.write(line)
    if start is None:
        print(f"idle power: {args.vcd} has no time step")
        return 1
    print(f"{args.out}: {shifted} time steps moved back by {start} units")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("window", help="print a window's bounds from the run's log")
    first.add_argument("--log", required=True)
    first.add_argument("--name", choices=sorted(WINDOWS), required=True)
    shift = commands.add_parser("rebase", help="shift a dump to start at time 0")
    shift.add_argument("--vcd", required=True)
    shift.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--log", required=True, help="log of the run without dumps")
    second.add_argument("--dir", required=True, help="folder of the dump runs and power reports")
    second.add_argument("--limit", type=float, default=15.0, help="percent")
    second.add_argument("--summary")
    args = parser.parse_args()
    try:
        if args.command == "rebase":
            return rebase(args)
        return window(args) if args.command == "window" else judge(args)
    except OSError as error:
        print(f"idle power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
