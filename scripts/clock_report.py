#!/usr/bin/env python3
"""Insertion delay and skew of each functional clock, from clock_report.tcl's tree file."""

import argparse
import sys
from collections import defaultdict

DOMAINS = ["core_clk", "chan_clk", "reg_clk"]


def read_tree(path):
    nodes = {}
    sinks = defaultdict(list)
    notes = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                notes.append(line[1:].strip())
                continue
            fields = line.split("\t")
            if fields[0] == "node":
                node_id, parent = int(fields[1]), fields[2]
                late_rise, early_rise, late_fall, early_fall = (float(value) for value in fields[3:7])
                nodes[node_id] = {
                    "parent": None if parent == "-" else int(parent),
                    "credit": min(late_rise - early_rise, late_fall - early_fall),
                    "cell": fields[7],
                    "name": fields[8],
                    "children": [],
                }
            elif fields[0] == "sink":
                sinks[fields[1]].append({
                    "parent": int(fields[2]),
                    "late": float(fields[3]),
                    "early": float(fields[4]),
                    "kind": fields[5],
                    "name": fields[6],
                })
            else:
                raise ValueError(f"unknown line in {path}: {line[:60]}")
    return nodes, sinks, notes


def domain_figures(nodes, sinks):
    """Largest late arrival and skew over one domain's sinks.

    Skew is the largest late arrival at one sink less the smallest early
    arrival at another, less the late-early difference on the path that the
    two share (common path pessimism). The shared path ends at the output
    pin whose net the two sinks' branches leave apart.
    """
    groups = defaultdict(list)
    for sink in sinks:
        groups[sink["parent"]].append((sink["late"], sink["early"], sink["name"], sink["name"]))

    # Leaves first: each node's subtree gives its latest and earliest sink
    order = sorted({sink["parent"] for sink in sinks} | _ancestors(nodes, sinks), reverse=True)
    best = (0.0, "", "")
    extreme = {}
    for node_id in order:
        members = groups.get(node_id, [])
        if len(members) > 1:
            skew, late_sink, early_sink = _pair_skew(members, nodes[node_id]["credit"])
            if skew > best[0]:
                best = (skew, late_sink, early_sink)
        if members:
            latest = max(members, key=lambda item: item[0])
            earliest = min(members, key=lambda item: item[1])
            extreme[node_id] = (latest[0], earliest[1], latest[2], earliest[3])
            parent = nodes[node_id]["parent"]
            if parent is not None:
                groups[parent].append(extreme[node_id])

    fanout = defaultdict(int)
    for sink in sinks:
        fanout[sink["parent"]] += 1
    for node in nodes.values():
        if node["parent"] is not None:
            fanout[node["parent"]] += 1
    widest = max((fanout[node_id] for node_id in order), default=0)
    return best, widest


def _ancestors(nodes, sinks):
    seen = set()
    for sink in sinks:
        node_id = nodes[sink["parent"]]["parent"]
        while node_id is not None and node_id not in seen:
            seen.add(node_id)
            node_id = nodes[node_id]["parent"]
    return seen


def _pair_skew(members, credit):
    # The latest sink against the earliest of the others, and the other way round
    by_late = sorted(range(len(members)), key=lambda index: members[index][0], reverse=True)
    by_early = sorted(range(len(members)), key=lambda index: members[index][1])
    best = (float("-inf"), "", "")
    for late_index in by_late[:2]:
        for early_index in by_early[:2]:
            if late_index == early_index:
                continue
            skew = members[late_index][0] - members[early_index][1] - credit
            if skew > best[0]:
                best = (skew, members[late_index][2], members[early_index][3])
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--summary", help="append one line per figure to this file")
    args = parser.parse_args()

    try:
        nodes, sinks, notes = read_tree(args.tree)
    except (OSError, ValueError) as error:
        print(f"clock report: cannot read the tree file: {error}")
        return 1

    rows = []
    failed = False
    worst_insertion = worst_skew = None
    for domain in DOMAINS:
        members = sinks.get(domain, [])
        if not members:
            print(f"{domain}: no clock pins found")
            failed = True
            continue
        flops = sum(1 for sink in members if sink["kind"] == "flop")
        macros = len(members) - flops
        latest = max(members, key=lambda sink: sink["late"])
        earliest = min(members, key=lambda sink: sink["early"])
        (skew, late_sink, early_sink), widest = domain_figures(nodes, members)
        passed = latest["late"] <= args.insertion_limit and skew <= args.skew_limit
        failed |= not passed
        rows.append((domain, flops, macros, latest["late"], earliest["early"], skew, widest,
                     "pass" if passed else "FAIL", latest["name"], late_sink, early_sink))
        if worst_insertion is None or latest["late"] > worst_insertion[1]:
            worst_insertion = (domain, latest["late"])
        if worst_skew is None or skew > worst_skew[1]:
            worst_skew = (domain, skew)

    for note in notes:
        print(note)
    print(f"times in ps, limits: insertion {args.insertion_limit:.0f}, skew {args.skew_limit:.0f} "
          "(late arrival with derate, skew less common path pessimism)")
    header = f"{'clock':<10} {'flops':>6} {'macros':>6} {'latest':>8} {'earliest':>8} {'skew':>7} {'widest net':>10}  result"
    print(header)
    for row in rows:
        print(f"{row[0]:<10} {row[1]:>6} {row[2]:>6} {row[3]:>8.1f} {row[4]:>8.1f} {row[5]:>7.1f} {row[6]:>10}  {row[7]}")
    print()
    # core_clk and reg_clk are timed against each other (1:2, aligned edges),
    # so the spread between their trees is reported as well; it has no limit
    # of its own and is not judged here
    core = [sink for sink in sinks.get("core_clk", []) if sink["kind"] == "flop"]
    reg = [sink for sink in sinks.get("reg_clk", []) if sink["kind"] == "flop"]
    if core and reg:
        mean_core = sum((sink["late"] + sink["early"]) / 2 for sink in core) / len(core)
        mean_reg = sum((sink["late"] + sink["early"]) / 2 for sink in reg) / len(reg)
        core_late = max(sink["late"] for sink in core) - min(sink["early"] for sink in reg)
        reg_late = max(sink["late"] for sink in reg) - min(sink["early"] for sink in core)
        print(f"core_clk to reg_clk: mean arrival {mean_core:.1f} against {mean_reg:.1f} "
              f"(difference {mean_core - mean_reg:+.1f}); latest core against earliest reg {core_late:.1f}, "
              f"latest reg against earliest core {reg_late:.1f} (no shared-path credit)")
        print()
    for row in rows:
        pair = f", skew between {row[9]} (late) and {row[10]} (early)" if row[9] else ""
        print(f"{row[0]}: latest at {row[8]}{pair}")

    if args.summary:
        with open(args.summary, "a") as summary:
            for label, worst, limit in (("clock insertion", worst_insertion, args.insertion_limit),
                                        ("clock skew", worst_skew, args.skew_limit)):
                if worst is None:
                    summary.write(f"{label:<16} {'-':>24}  limit {limit:.0f} ps  FAIL\n")
                else:
                    verdict = "pass" if worst[1] <= limit else "FAIL"
                    figure = f"{worst[1]:.1f} ps ({worst[0]})"
                    summary.write(f"{label:<16} {figure:>24}  limit {limit:.0f} ps  {verdict}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
