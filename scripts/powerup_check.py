#!/usr/bin/env python3
"""Power-up check with no hash-select write: the list of runs, and the verdict from their logs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

SCAN_MARGIN = 64
TIME_OUT = 124

BENCH_LINE = re.compile(r"^POWERUP ")
FORMS = {
    "run": re.compile(r"^POWERUP RUN start=(\S+) order=(\S+) gap=(\S+) lines=(\d+) seed=(\d+)$"),
    "scan": re.compile(r"^POWERUP SCAN (\d+) cycles, scan_out known in (\d+) of the last 64$"),
    "release": re.compile(r"^POWERUP RELEASE (core|chan|reg) at ([0-9.]+) ns$"),
    "read": re.compile(r"^POWERUP READ (HASH_SELECT[01]) ([0-9a-fA-Fx]{8}) resp (\S+) at ([0-9.]+) ns$"),
    "traffic": re.compile(r"^POWERUP TRAFFIC (\d+) core cycles$"),
    "error": re.compile(r"^POWERUP ERROR ([A-Za-z ]+): (.*)$"),
    "count": re.compile(r"^POWERUP COUNT (\d+) ([A-Za-z ]+)$"),
    "beats": re.compile(r"^POWERUP BEATS (\d+) seen, (\d+) good, (\d+) expected$"),
    "pass": re.compile(r"^POWERUP PASS$"),
    "fail": re.compile(r"^POWERUP FAIL (\d+) errors$"),
}
SIMULATOR_ERROR = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)


def prepare(args):
    scan_cycles = 0
    if args.loaded == "scan":
        if not args.chains:
            print("a scan start needs the chain report")
            return 1
        try:
            scan_cycles = max(scan_shift.read_stitch_report(args.chains).values()) + SCAN_MARGIN
        except (OSError, ValueError) as error:
            print(f"chain report: {error}")
            return 1

    # Every order with the releases apart, and the first order with them together
    runs = []
    for start in ("unknown", args.loaded):
        for order in args.orders:
            runs.append((start, order, args.gap_ns))
        runs.append((start, args.orders[0], 0))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        for index, (start, order, gap) in enumerate(runs):
            cycles = scan_cycles if start == "scan" else 0
            stream.write(f"{start}_{order}_{gap} {start} {order} {gap} {cycles} {args.seed + index} {args.lines}\n")
    print(f"{len(runs)} runs in {args.out}" + (f", shift of {scan_cycles} cycles" if scan_cycles else ""))
    return 0


def read_run(directory, name, start, lines_per_port):
    """Figures and failure reasons of one run."""
    run = {"good": 0, "expected": 8 * lines_per_port, "seconds": None, "reasons": []}
    reasons = run["reasons"]
    try:
        with open(os.path.join(directory, f"{name}.status")) as stream:
            code, milliseconds = (int(word) for word in stream.read().split())
        run["seconds"] = milliseconds / 1000.0
        if code == TIME_OUT:
            reasons.append("time-out")
        elif code != 0:
            reasons.append(f"simulator exit {code}")
    except (OSError, ValueError):
        reasons.append("no exit status")

    counts = {}
    verdicts = []
    reads = []
    scan_known = None
    beats = None
    try:
        with open(os.path.join(directory, f"{name}.log"), errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        reasons.append(f"no log ({error.strerror})")
        lines = []
    for line in lines:
        if not BENCH_LINE.match(line):
            if SIMULATOR_ERROR.search(line):
                reasons.append(f"simulator: {line.strip()[:80]}")
            continue
        kind, match = next(((kind, form.match(line)) for kind, form in FORMS.items() if form.match(line)),
                           (None, None))
        if kind is None:
            reasons.append(f"unparsed line: {line[:80]}")
        elif kind == "count":
            counts[match.group(2)] = int(match.group(1))
        elif kind in ("pass", "fail"):
            verdicts.append(kind)
        elif kind == "read":
            reads.append((match.group(1), match.group(2), match.group(3)))
        elif kind == "scan":
            scan_known = int(match.group(2))
        elif kind == "beats":
            beats = tuple(int(group) for group in match.groups())
        elif kind == "run" and int(match.group(4)) != lines_per_port:
            reasons.append(f"the run sent {match.group(4)} lines a port, not {lines_per_port}")

    if beats is not None:
        run["good"] = beats[1]
        if beats[2] != run["expected"]:
            reasons.append(f"{beats[2]} beats expected, not {run['expected']}")
    if len(verdicts) != 1:
        reasons.append("no verdict" if not verdicts else "more than one verdict")
    elif verdicts[0] == "fail" and not counts:
        reasons.append("failed with no reason given")
    reasons.extend(f"{reason} {count}" for reason, count in sorted(counts.items()))
    if verdicts == ["pass"]:
        if beats is None or beats[1] != beats[2] or beats[0] != beats[2] or beats[2] == 0:
            reasons.append("beats not all good")
        for register in ("HASH_SELECT0", "HASH_SELECT1"):
            values = [value for name, value, resp in reads if name == register and resp == "0"]
            if len(values) < 2 or any(value != "00000000" for value in values):
                reasons.append(f"{register} not read as 0 twice")
        if start == "scan" and scan_known != 64:
            reasons.append("chains not loaded")
    elif verdicts == ["fail"] and beats is None:
        reasons.append("no beat count")
    return run


def judge(args):
    total_good = 0
    total_expected = 0
    passed = True
    print(f"{'design':<8} {'start':<8} {'order':<14} {'gap ns':>6} {'time s':>7} {'beats':>9}  result")
    for design in args.designs:
        name, _, directory = design.partition("=")
        try:
            with open(os.path.join(directory, "runs")) as stream:
                runs = [line.split() for line in stream if line.strip()]
        except OSError as error:
            print(f"{name:<8} no list of runs ({error.strerror})")
            passed = False
            continue
        if not runs or any(len(words) != 7 or not words[6].isdigit() for words in runs):
            print(f"{name:<8} the list of runs is empty or unreadable")
            passed = False
            continue
        for run_name, start, order, gap, _cycles, _seed, lines_per_port in runs:
            run = read_run(directory, run_name, start, int(lines_per_port))
            ok = not run["reasons"]
            passed &= ok
            total_good += run["good"]
            total_expected += run["expected"]
            seconds = f"{run['seconds']:.1f}" if run["seconds"] is not None else "-"
            beats = f"{run['good']}/{run['expected']}"
            result = "pass" if ok else "FAIL: " + ", ".join(run["reasons"])
            print(f"{name:<8} {start:<8} {order:<14} {gap:>6} {seconds:>7} {beats:>9}  {result}")

    bad = total_expected - total_good
    if args.summary:
        with open(args.summary, "a") as summary:
            figure = f"{bad} bad of {total_expected} beats"
            summary.write(f"{'power-up':<16} {figure:>24}  limit 0  {'pass' if passed else 'FAIL'}\n")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("prepare", help="write the list of runs of one design")
    listing.add_argument("--out", required=True)
    listing.add_argument("--loaded", choices=("random", "scan"), required=True,
                         help="the second start: scan data in the chains, or random flops")
    listing.add_argument("--chains", help="the chain report, for a scan start")
    listing.add_argument("--seed", type=int, default=1)
    listing.add_argument("--gap-ns", type=int, default=150)
    listing.add_argument("--lines", type=int, default=32, help="lines that each port sends")
    listing.add_argument("orders", nargs="+", help="release orders such as core-chan-reg")

    verdict = commands.add_parser("judge", help="judge the runs from their logs")
    verdict.add_argument("designs", nargs="+", help="NAME=DIR for each design's runs")
    verdict.add_argument("--summary", help="append one line to this file")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
