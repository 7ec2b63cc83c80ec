#!/usr/bin/env python3
"""Faulty copies of the design, on which each project check must fail."""

import argparse
import math
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def drop_reset(args):
    """Copy the RTL and take one register's assignment out of its reset branch."""
    os.makedirs(args.out_dir, exist_ok=True)
    for path in args.files:
        shutil.copy(path, args.out_dir)
    target = os.path.join(args.out_dir, os.path.basename(args.file))
    with open(target) as stream:
        lines = stream.readlines()
    assignment = re.compile(rf"^\s*{re.escape(args.signal)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[number]
            with open(target, "w") as stream:
                stream.writelines(lines)
            print(f"{target}: reset of {args.signal} removed (line {number + 1})")
            return 0
    print(f"{args.file}: no reset assignment of {args.signal}")
    return 1


def cut_chain(args):
    """Tie the scan input of the middle flop of one chain to 0."""
    chain = scan_shift.trace_chains(args.netlist)[args.chain]
    if chain["error"] or not chain["flops"]:
        print(f"chain {args.chain} cannot be traced: {chain['error']}")
        return 1
    flop = chain["flops"][len(chain["flops"]) // 2]
    with open(args.netlist) as stream:
        text = stream.read()
    escaped = "\\" + flop if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", flop) else flop
    start = text.find(f" {escaped} ")
    if start < 0:
        print(f"{flop} not found in {args.netlist}")
        return 1
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        print(f"{flop} has {count} SI connections")
        return 1
    with open(args.out, "w") as stream:
        stream.write(text[:start] + statement + text[end:])
    print(f"{args.out}: SI of {flop}, flop {len(chain['flops']) // 2 + 1} of chain {args.chain}, tied to 0")
    return 0


def one_pulse(args):
    """Let one domain's clock controller give a single capture pulse."""
    with open(args.netlist) as stream:
        text = stream.read()

    # Bit 0 of the wait counter toggles every cycle, so ANDed into the pulse
    # gate's enable it passes one of the two pulses.
    prefix = re.escape(f"\\u_{args.domain}_occ.")
    gate = re.search(rf"^\s*ICG\w+\s+{prefix}u_pulse_gate\.u_icg\s*\([^;]*;", text, flags=re.MULTILINE)
    counter = re.search(rf"^\s*DFF\w+\s+{prefix}wait_count\[0\]\S*\s*\([^;]*;", text, flags=re.MULTILINE)
    declaration = re.search(r"^\s*wire\s", text, flags=re.MULTILINE)
    if not gate or not counter or not declaration:
        print(f"{args.netlist}: no pulse gate or wait counter in u_{args.domain}_occ")
        return 1
    enable = re.search(r"\.ENA\s*\(\s*([^)\s]+)\s*\)", gate.group(0))
    count = re.search(r"\.QN\s*\(\s*([^)\s]+)\s*\)", counter.group(0))
    if not enable or not count:
        print(f"{args.netlist}: the pulse gate has no enable or the counter no output")
        return 1
    net = f"one_pulse_{args.domain}_enable"
    cell = (f" AND2x2_ASAP7_75t_R one_pulse_{args.domain}_gate (.A({enable.group(1)}),\n"
            f"    .B({count.group(1)}),\n    .Y({net}));\n")
    statement = gate.group(0).replace(enable.group(0), f".ENA({net})")
    text = text[:gate.start()] + statement + "\n" + cell + text[gate.end() + 1:]
    text = text[:declaration.start()] + f" wire {net};\n" + text[declaration.start():]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.out}: pulse gate of u_{args.domain}_occ enabled by {enable.group(1)} and {count.group(1)}")
    return 0


def more_slvt(args):
    """Turn RVT and LVT logic cells into their SLVT twins until the share is reached."""
    with open(args.netlist) as stream:
        text = stream.read()
    cell = re.compile(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L|SL)(\s)", re.MULTILINE)
    flavours = [match.group(2) for match in cell.finditer(text)]
    wanted = math.ceil(args.share / 100.0 * len(flavours)) - flavours.count("SL")
    changed = 0

    def swap(match):
        nonlocal changed
        if match.group(2) == "SL" or changed >= wanted:
            return match.group(0)
        changed += 1
        return match.group(1) + "SL" + match.group(3)

    text = cell.sub(swap, text)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.out}: {changed} cells made SLVT, for {args.share:.1f}% of {len(flavours)}")
    return 0 if changed else 1


def open_gates(args):
    """Hold the enable of every clock gate below the clock controllers high."""
    with open(args.netlist) as stream:
        text = stream.read()
    count = 0

    def tie(match):
        nonlocal count
        if "_occ." in match.group(2):
            return match.group(0)
        count += 1
        return re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(1'b1)", match.group(0))

    text = re.sub(r"^(\s*ICG\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\([^;]*;", tie, text, flags=re.MULTILINE)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.out}: {count} clock gates held open")
    return 0 if count else 1


def clock_spare(args):
    """Move one spare scan flop's clock from its tie net onto a clock leaf net of the design."""
    with open(args.layout) as stream:
        lines = stream.readlines()
    starts = {line.split()[0]: number for number, line in enumerate(lines)
              if line.split()[:1] in (["COMPONENTS"], ["NETS"])}
    if len(starts) != 2:
        print(f"{args.layout}: no COMPONENTS or NETS section")
        return 1

    masters = {}
    for line in lines[starts["COMPONENTS"] + 1:]:
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    spares = sorted(name for name in masters if re.match(r"^spare_c\d{3}_SDFF_\d+$", name))
    if not spares:
        print(f"{args.layout}: no spare scan flop")
        return 1
    flop = spares[0]
    tie_net = re.match(r"^(spare_c\d{3})_", flop).group(1) + "_tielo"

    # Net statements as runs of lines, each ending at its semicolon
    statements = []
    number = starts["NETS"] + 1
    while not lines[number].startswith("END NETS"):
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        number += 1
        statements.append((first, number))
    clock_pin = re.compile(r"\(\s*(\S+)\s+CLK\s*\)")
    own_pin = re.compile(rf"\(\s*{re.escape(flop)}\s+CLK\s*\)\s*")
    tie = leaf = None
    for first, last in statements:
        text = "".join(lines[first:last])
        name = text.split()[1]
        if name == tie_net:
            tie = (first, last, text)
        elif leaf is None:
            sinks = [cell for cell in clock_pin.findall(text)
                     if masters.get(cell, "").startswith(("SDFH", "DFF")) and not cell.startswith("spare_")]
            if len(sinks) >= 2:
                leaf = (first, last, text, name, len(sinks))
    if tie is None or len(own_pin.findall(tie[2])) != 1 or leaf is None:
        print(f"{args.layout}: no tie net {tie_net} holding {flop}/CLK, or no clock leaf net")
        return 1

    # The later statement is replaced first, so that the earlier one's lines stay put
    first, last, text, name, count = leaf
    changes = [(tie[0], tie[1], own_pin.sub("", tie[2], count=1)),
               (first, last, re.sub(rf"^(\s*-\s+{re.escape(name)})(\s)", rf"\1 ( {flop} CLK )\2", text, count=1))]
    for first, last, text in sorted(changes, reverse=True):
        lines[first:last] = [text]
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"{args.out}: CLK of {flop} moved from {tie_net} to {name}, which clocks {count} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("drop-reset")
    command.add_argument("--file", required=True, help="the RTL file to change")
    command.add_argument("--signal", required=True)
    command.add_argument("--out-dir", required=True)
    command.add_argument("files", nargs="+", help="all RTL files, copied as they are")
    command.set_defaults(run=drop_reset)
    command = commands.add_parser("cut-chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cut_chain)
    command = commands.add_parser("one-pulse")
    command.add_argument("--netlist", required=True)
    command.add_argument("--domain", choices=("core", "chan", "reg"), default="core")
    command.add_argument("--out", required=True)
    command.set_defaults(run=one_pulse)
    command = commands.add_parser("more-slvt")
    command.add_argument("--netlist", required=True)
    command.add_argument("--share", type=float, default=26.0, help="percent")
    command.add_argument("--out", required=True)
    command.set_defaults(run=more_slvt)
    command = commands.add_parser("open-gates")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=open_gates)
    command = commands.add_parser("clock-spare")
    command.add_argument("--def", dest="layout", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=clock_spare)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
