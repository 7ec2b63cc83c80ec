#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Taps, fillers and decaps carry no logic and are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                yield words[2]
    raise ValueError(f"{path} has no COMPONENTS section")


def verilog_masters(path):
    # One instance a statement: "MASTER [#(...)] NAME (" at the start of a line
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    found = False
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                found = True
                yield match.group(1)
    if not found:
        raise ValueError(f"{path} has no cell instances")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    parser.add_argument("--summary", help="append one line to this file")
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
        counts = Counter(masters)
    except (OSError, ValueError) as error:
        print(f"Vt share: {error}")
        if args.summary:
            with open(args.summary, "a") as summary:
                summary.write(f"{'SLVT share':<16} {'not measured':>24}  limit {args.limit:.0f} %  FAIL\n")
        return 1

    flavours = Counter()
    physical = other = 0
    for master, count in counts.items():
        match = CELL.match(master)
        if not match:
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count

    total = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / total if total else 100.0
    passed = total > 0 and share <= args.limit

    print(f"design: {args.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        if name in flavours or name != "SRAM":
            part = 100.0 * flavours[name] / total if total else 0.0
            print(f"{name:<8} {flavours[name]:>8} {part:>7.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"left out: {physical} taps, fillers and decaps, {other} macros and other cells")
    print(f"SLVT share {share:.1f}% against {args.limit:.0f}%: {'pass' if passed else 'FAIL'}")

    if args.summary:
        with open(args.summary, "a") as summary:
            figure = f"{share:.1f} % ({flavours['SLVT']} of {total})"
            summary.write(f"{'SLVT share':<16} {figure:>24}  limit {args.limit:.0f} %  {'pass' if passed else 'FAIL'}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
