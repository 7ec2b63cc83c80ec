#!/usr/bin/env python3
"""Verdict of the reset X-check runs, from their logs."""

import argparse
import re
import sys

UNKNOWN = re.compile(r"(\S+) is unknown at ([0-9.]+) ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=LOG for each run")
    parser.add_argument("--summary", help="append one line to this file")
    args = parser.parse_args()

    total = 0
    passed = True
    names = []
    print(f"{'run':<10} {'unknown outputs':>16}  result")
    for run in args.runs:
        name, _, path = run.partition("=")
        names.append(name)
        unknown = []
        verdict = None
        try:
            with open(path) as stream:
                for line in stream:
                    match = UNKNOWN.search(line)
                    if match:
                        unknown.append(f"{match.group(1)} ({match.group(2)} ns)")
                    if line.startswith("XCHECK "):
                        verdict = line.split()[1].rstrip(":")
        except OSError as error:
            print(f"{name}: {error}")
        ok = verdict == "PASS" and not unknown
        passed &= ok
        total += len(unknown)
        result = "pass" if ok else ("FAIL" if verdict else "FAIL: the run gave no verdict")
        print(f"{name:<10} {len(unknown):>16}  {result}")
        for item in unknown:
            print(f"    {item}")

    if args.summary:
        with open(args.summary, "a") as summary:
            figure = f"{total} unknown ({', '.join(names)})"
            summary.write(f"{'reset X-check':<16} {figure:>24}  limit 0  {'pass' if passed else 'FAIL'}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
