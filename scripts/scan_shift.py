#!/usr/bin/env python3
"""Scan chains of a netlist: trace them, write the flush pattern, and judge the shift simulation."""

import argparse
import json
import os
import random
import re
import sys
from collections import defaultdict

CHAINS = 8
FLUSH_MARGIN = 256
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER}(?:\s*\[\d+\])?)\s*=\s*({IDENTIFIER}(?:\s*\[\d+\])?)\s*$")


def net_name(text):
    return re.sub(r"\s+", "", text.lstrip("\\"))


def read_netlist(path):
    """Cells with their single-net pins, and the assign statements, of a flat netlist."""
    cells = {}
    assigns = []
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {net_name(pin): net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise ValueError(f"{path} has no cells")
    return cells, assigns


def trace_chains(path):
    cells, assigns = read_netlist(path)

    # Each net's loads, as (cell, pin), and the assign targets that it feeds
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((name, pin))
    for target, source in assigns:
        loads[source].append((None, target))

    chains = []
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inverters": 0, "error": None}
        end_port = f"scan_out[{index}]"
        seen = set()

        # The walk passes buffers and inverters, so a repaired chain net is followed too
        front = [(f"scan_in[{index}]", 0)]
        while front:
            found = []
            for net, inverted in front:
                for cell, pin in loads[net]:
                    if cell is None:
                        if pin == end_port:
                            found.append(("end", None, inverted))
                        else:
                            front.append((pin, inverted))
                        continue
                    master, pins = cells[cell]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append(("flop", cell, inverted))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                        front.append((pins["Y"], inverted ^ (1 if INVERTER.match(master) else 0)))
                    elif pin == "A" and cell.lstrip("\\").startswith("scan_out_gate_") and "Y" in pins:
                        # the AND with test_mode in front of each scan output
                        front.append((pins["Y"], inverted))
            front = []
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
                chain["error"] = f"{len(found)} scan inputs or ends follow {where}"
                break
            kind, cell, inverted = found[0]
            chain["inverters"] += inverted
            if kind == "end":
                break
            if cell in seen:
                chain["error"] = f"the chain loops at {cell}"
                break
            seen.add(cell)
            chain["flops"].append(cell)
            output = cells[cell][1].get("QN")
            if output is None:
                chain["error"] = f"{cell} has no QN net"
                break
            front = [(output, 0)]
        chain["length"] = len(chain["flops"])
        chain["inverts"] = (chain["length"] + chain["inverters"]) % 2
        chains.append(chain)
    return chains


def read_stitch_report(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
                lengths[int(words[0])] = int(words[2])
    if len(lengths) != CHAINS:
        raise ValueError(f"{path} lists {len(lengths)} chains, not {CHAINS}")
    return lengths


def prepare(args):
    os.makedirs(args.out_dir, exist_ok=True)
    record = {"netlist": args.netlist, "report": args.report, "chains": [], "problems": []}
    try:
        record["chains"] = trace_chains(args.netlist)
    except (OSError, ValueError) as error:
        record["problems"].append(f"netlist: {error}")
    try:
        record["stitched"] = read_stitch_report(args.report)
    except (OSError, ValueError) as error:
        record["stitched"] = {}
        record["problems"].append(f"stitch report: {error}")

    longest = max([chain["length"] for chain in record["chains"]] + list(record["stitched"].values()) + [0])
    cycles = longest + FLUSH_MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    record["cycles"] = cycles
    record["pattern"] = pattern
    with open(os.path.join(args.out_dir, "pattern.hex"), "w") as stream:
        stream.write("\n".join(f"{value:02x}" for value in pattern) + "\n")
    with open(os.path.join(args.out_dir, "chains.json"), "w") as stream:
        json.dump(record, stream)
    with open(os.path.join(args.out_dir, "cycles"), "w") as stream:
        stream.write(f"{cycles}\n")
    print(f"{len(record['chains'])} chains traced, flush of {cycles} cycles")
    for problem in record["problems"]:
        print(problem)
    return 0


def measure(sent, seen):
    """Shift and inversion under which the output repeats the input, or None."""
    cycles = len(seen)
    matches = []
    for shift in range(1, cycles - FLUSH_MARGIN // 2):
        for inverted in (0, 1):
            if all(seen[cycle] == (sent[cycle - shift] ^ inverted) for cycle in range(shift, cycles)):
                matches.append((shift, inverted))
    return matches[0] if len(matches) == 1 else None


def judge(args):
    with open(os.path.join(args.out_dir, "chains.json")) as stream:
        record = json.load(stream)
    outputs = []
    with open(args.log) as stream:
        for line in stream:
            if line.startswith("SCAN_OUT "):
                outputs.append(int(line.split()[1], 16))
    problems = list(record["problems"])
    if len(outputs) != record["cycles"]:
        problems.append(f"the simulation gave {len(outputs)} of {record['cycles']} cycles")

    print(f"netlist: {record['netlist']}")
    print(f"{'chain':<6} {'stitched':>8} {'traced':>8} {'shifted':>8} {'inverts':>8}  result")
    verified = 0
    by_index = {chain["index"]: chain for chain in record["chains"]}
    for index in range(CHAINS):
        chain = by_index.get(index)
        stitched = record["stitched"].get(str(index))
        shifted = None
        if len(outputs) == record["cycles"]:
            sent = [(value >> index) & 1 for value in record["pattern"]]
            seen = [(value >> index) & 1 for value in outputs]
            shifted = measure(sent, seen)
        reasons = []
        if chain is None:
            reasons.append("not traced")
        elif chain["error"]:
            reasons.append(chain["error"])
        if shifted is None:
            reasons.append("no shift of the pattern reaches scan_out")
        elif chain is not None and not chain["error"]:
            if shifted[0] != chain["length"]:
                reasons.append(f"shifted {shifted[0]} where the netlist has {chain['length']} flops")
            if shifted[1] != chain["inverts"]:
                reasons.append("inversion differs from the netlist")
        if stitched is None:
            reasons.append("not in the stitch report")
        elif shifted is not None and shifted[0] != stitched:
            reasons.append(f"the stitch report gives {stitched}")
        traced = chain["length"] if chain else "-"
        print(f"{index:<6} {stitched if stitched is not None else '-':>8} {traced:>8} "
              f"{shifted[0] if shifted else '-':>8} {('yes' if shifted[1] else 'no') if shifted else '-':>8}  "
              f"{'pass' if not reasons else 'FAIL: ' + '; '.join(reasons)}")
        verified += not reasons
    for problem in problems:
        print(problem)

    passed = verified == CHAINS and not problems
    if args.summary:
        with open(args.summary, "a") as summary:
            figure = f"{verified} of {CHAINS} chains"
            summary.write(f"{'scan shift':<16} {figure:>24}  limit {CHAINS} chains  {'pass' if passed else 'FAIL'}\n")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--report", required=True, help="chain report of the stitch step")
    first.add_argument("--out-dir", required=True)
    first.add_argument("--seed", type=int, default=7)
    second = commands.add_parser("judge")
    second.add_argument("--out-dir", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--summary")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan shift: {error}")
        if getattr(args, "summary", None):
            with open(args.summary, "a") as summary:
                summary.write(f"{'scan shift':<16} {'not measured':>24}  limit {CHAINS} chains  FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
