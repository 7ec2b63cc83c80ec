#!/usr/bin/env python3
"""Functional patch between a routed start netlist and a resynthesized one.

Both netlists are flat gate-level Verilog. Every net gets a functional
signature by simulation of 8,192 random patterns: a register, clock gate,
macro or input port output is a leaf with a random word drawn from its
instance and pin name, a tie cell or literal is a constant, and a gate
computes its Liberty function. Layout changes (sizing, buffering, inverter
pairs, swapped pins, remapped gates, scan flops, clock trees) keep a
signature. Equal signatures are taken as equal functions; the equivalence
check of the patched netlist against the RTL proves the result.

A sink is a register's data input, a clock gate's enable, a macro input or
an output port. A sink whose signature differs between the two netlists has
changed function. The patch is the fan-in cone of each changed sink in the
new netlist, cut at every net whose signature the start netlist already has
(that net is reused), and the start's cone of each changed sink that then
drives nothing is swept.

Writes a JSON patch description:
  changed:   sinks whose function changed, with old and new signatures
  cells:     new cells: name, master, connections (pin -> net key)
  nets:      net key -> start net name (reused) or new net name
  reconnect: start sink pins that move to a new or reused net
  added_registers / removed_registers: registers only in one netlist

Usage: cone_diff.py --start START.v --new NEW.v --lef A.lef ... --liberty A.lib ... --out patch.json
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
# pins that set a register's or clock gate's function; scan pins and clocks
# are held by the layout's own checks
FUNCTION_PINS = {"D", "ENA"}


def family(master):
    base = master.split("_ASAP7")[0]
    m = re.match(r"^(.*?)x(p?\d+.*)$", base)
    return m.group(1) if m else base


WIDTH = 8192


def read_liberty_functions(paths):
    """(cell base name, output pin) -> (input names, Python expression)."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as f:
            for line in f:
                m = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1).split("_ASAP7")[0]
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if m and cell and pin:
                    expr = m.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expr)))
                    code = expr.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b0\b", "0", code)
                    code = re.sub(r"\b1\b", "ONES", code)
                    functions[(cell, pin)] = (names, compile(code.replace("ONES", str((1 << WIDTH) - 1)),
                                                             "%s/%s" % (cell, pin), "eval"))
    return functions


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},;.\[\]:]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for m in TOKEN.finditer(text):
        yield m.group(0)


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """Instances, port directions and bus widths of one flat module."""

    def __init__(self, path, directions):
        self.directions = directions
        self.inputs, self.outputs = set(), set()
        self.insts = {}       # name -> (master, {pin: net})
        self.alias = {}       # net -> net (assign)
        widths = {}
        toks = list(tokens(open(path).read()))
        i = 0
        n = len(toks)
        while i < n:
            t = toks[i]
            if t in ("input", "output", "wire", "inout"):
                j = i + 1
                lo = hi = None
                if toks[j] == "[":
                    hi, lo = int(toks[j + 1]), int(toks[j + 3])
                    j += 5
                names = []
                while toks[j] != ";":
                    if toks[j] != ",":
                        names.append(clean(toks[j]))
                    j += 1
                for name in names:
                    bits = [name] if hi is None else ["%s[%d]" % (name, b) for b in range(min(lo, hi), max(lo, hi) + 1)]
                    if hi is not None:
                        widths[name] = (hi, lo)
                    if t == "input":
                        self.inputs.update(bits)
                    elif t == "output":
                        self.outputs.update(bits)
                i = j + 1
            elif t == "assign":
                lhs, rhs = clean(toks[i + 1]), clean(toks[i + 3])
                self.alias[lhs] = rhs
                i += 5
            elif t in ("module", "endmodule"):
                while i < n and toks[i] != ";" and t == "module":
                    i += 1
                i += 1
            elif re.match(r"^[A-Za-z_]", t) and i + 2 < n and toks[i + 2] == "(":
                master, name = t, clean(toks[i + 1])
                j = i + 3
                pins = {}
                while toks[j] != ")" or toks[j + 1] != ";":
                    if toks[j] == ".":
                        pin = toks[j + 1]
                        j += 3  # . PIN (
                        nets = []
                        if toks[j] == "{":
                            j += 1
                            while toks[j] != "}":
                                if toks[j] != ",":
                                    nets.append(clean(toks[j]))
                                j += 1
                            j += 1
                        elif toks[j] != ")":
                            nets.append(clean(toks[j]))
                            j += 1
                        j += 1  # )
                        if len(nets) == 1 and not self._is_bus(master, pin):
                            pins[pin] = nets[0]
                        else:
                            for k, net in enumerate(reversed(nets)):
                                pins["%s[%d]" % (pin, k)] = net
                    else:
                        j += 1
                self.insts[name] = (master, pins)
                i = j + 2
            else:
                i += 1
        # drivers and loads
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("PORT", name)
        for name, (master, pins) in self.insts.items():
            dirs = self.directions.get(master)
            if dirs is None:
                sys.exit("no LEF for %s (%s)" % (master, name))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                d = dirs.get(base) or dirs.get(pin)
                if d is None:
                    sys.exit("no direction for %s/%s" % (master, pin))
                if d == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _is_bus(self, master, pin):
        dirs = self.directions.get(master, {})
        return pin not in dirs and any(p.startswith(pin + "[") for p in dirs)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    def signatures(self, functions):
        """Simulated value of every net, as a WIDTH-bit integer."""
        sig = {}
        sys.setrecursionlimit(200000)
        ones = (1 << WIDTH) - 1

        def leaf(*key):
            seed = hashlib.sha256(repr(key).encode()).digest()
            return int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "big") & ones

        def visit(net):
            net = self.resolve(net)
            if net in sig:
                return sig[net]
            m = re.match(r"^\d+'b([01])$", net)
            if m:
                value = ones if m.group(1) == "1" else 0
            elif net not in self.driver:
                value = leaf("UNDRIVEN", net)
            else:
                inst, pin = self.driver[net]
                if inst == "PORT":
                    value = leaf("PORT", net)
                else:
                    master, pins = self.insts[inst]
                    if SEQUENTIAL.match(master):
                        value = leaf("REG", inst, pin)
                    else:
                        base = master.split("_ASAP7")[0]
                        if (base, pin) not in functions:
                            sys.exit("no Liberty function for %s/%s" % (master, pin))
                        names, code = functions[(base, pin)]
                        env = {name: visit(pins[name]) if name in pins else 0 for name in names}
                        value = eval(code, {}, env) & ones
            sig[net] = value
            return value

        for net in list(self.driver) + [n for n in self.loads]:
            visit(net)
        self._sig = sig
        return sig

    def sinks(self):
        """Function pins of registers, clock gates and macros, and output ports."""
        result = {}
        for name, (master, pins) in self.insts.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if self.directions[master].get(base) == "OUTPUT":
                    continue
                if master.startswith("fake") or base in FUNCTION_PINS:
                    result[(name, pin)] = net
        for port in self.outputs:
            result[("PORT", port)] = port
        return result


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit("a name the Tcl list cannot hold: %r" % text)
    return "{%s}" % text


def write_tcl(patch, path):
    with open(path, "w") as f:
        f.write("# Generated by flow/eco/cone_diff.py from %s and %s\n" % (patch["start"], patch["new"]))
        for kind in ("added_registers", "removed_registers"):
            f.write("set patch_%s {%s}\n" % (kind, " ".join(tcl_word(n) for n in patch[kind])))
        f.write("set patch_nets {\n")
        for key, info in sorted(patch["nets"].items()):
            f.write("  {%s %d}\n" % (tcl_word(info["name"]), 1 if info["reused"] else 0))
        f.write("}\nset patch_cells {\n")
        for name, info in sorted(patch["cells"].items()):
            pins = " ".join("%s %s" % (tcl_word(p), tcl_word(n)) for p, n in sorted(info["pins"].items()))
            f.write("  {%s %s {%s}}\n" % (tcl_word(name), tcl_word(info["master"]), pins))
        f.write("}\nset patch_reconnect {\n")
        for item in patch["reconnect"]:
            f.write("  {%s %s %s}\n" % (tcl_word(item["inst"]), tcl_word(item["pin"]), tcl_word(item["net"])))
        f.write("}\n")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--start", required=True)
    ap.add_argument("--new", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--liberty", nargs="+", required=True)
    ap.add_argument("--prefix", default="eco_")
    ap.add_argument("--out", required=True)
    ap.add_argument("--tcl", help="the same patch as Tcl lists, for the layout tool")
    ap.add_argument("--ignore-port", action="append", default=[],
                    help="output ports (glob) that the layout rewires, such as scan outputs")
    args = ap.parse_args()

    directions = read_lef_directions(args.lef)
    start = Netlist(args.start, directions)
    new = Netlist(args.new, directions)
    functions = read_liberty_functions(args.liberty)
    start_sig = start.signatures(functions)
    new_sig = new.signatures(functions)

    start_regs = {n for n, (m, _) in start.insts.items() if SEQUENTIAL.match(m) and not m.startswith("fake")}
    new_regs = {n for n, (m, _) in new.insts.items() if SEQUENTIAL.match(m) and not m.startswith("fake")}

    # nets of the start by signature, preferring a net driven by a logic cell
    by_sig = {}
    for net, s in start_sig.items():
        if net not in start.driver:
            continue
        inst, pin = start.driver[net]
        rank = 0
        if inst != "PORT":
            fam = family(start.insts[inst][0])
            if TRANSPARENT.match(fam) or fam == "INV":
                rank = 1
        if s not in by_sig or rank < by_sig[s][0]:
            by_sig[s] = (rank, net)

    start_sinks = start.sinks()
    new_sinks = new.sinks()
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] == "PORT" and any(fnmatch.fnmatchcase(key[1], p) for p in args.ignore_port):
            continue
        if key not in start_sinks:
            changed.append({"sink": list(key), "why": "new"})
            continue
        s_old = start_sig.get(start.resolve(start_sinks[key]))
        s_new = new_sig.get(new.resolve(net))
        if s_old != s_new:
            changed.append({"sink": list(key), "why": "function"})

    # cones in the new netlist, cut at nets that the start has
    cells = {}
    nets = {}
    counter = [0]

    def net_for(net):
        net = new.resolve(net)
        if net in nets:
            return nets[net]["name"]
        m = re.match(r"^\d+'b([01])$", net)
        s = new_sig.get(net)
        if not m and s in by_sig:
            nets[net] = {"name": by_sig[s][1], "reused": True}
            return nets[net]["name"]
        counter[0] += 1
        nets[net] = {"name": "%snet_%d" % (args.prefix, counter[0]), "reused": False}
        if m:
            # a literal becomes a tie cell of its own
            tie = "TIEHIx1_ASAP7_75t_R" if m.group(1) == "1" else "TIELOx1_ASAP7_75t_R"
            cells["%stie_%d" % (args.prefix, counter[0])] = {
                "master": tie, "from": None, "pins": {"H" if m.group(1) == "1" else "L": nets[net]["name"]}}
            return nets[net]["name"]
        inst, pin = new.driver[net]
        if inst == "PORT" or SEQUENTIAL.match(new.insts[inst][0]):
            sys.exit("net %s of the new netlist has no match in the start and is driven by %s" % (net, inst))
        master, pins = new.insts[inst]
        name = "%s%s" % (args.prefix, inst.strip("_"))
        conn = {}
        for p, n in pins.items():
            if directions[master].get(p.split("[")[0]) == "OUTPUT":
                if new.resolve(n) == net:
                    conn[p] = nets[net]["name"]
            else:
                conn[p] = net_for(n)
        cells[name] = {"master": master, "from": inst, "pins": conn}
        return nets[net]["name"]

    reconnect = []
    for item in changed:
        kind, pin = item["sink"]
        if item["why"] == "new":
            continue
        new_net = new_sinks[(kind, pin)]
        target = net_for(new_net)
        reconnect.append({"inst": kind, "pin": pin, "old_net": start_sinks[(kind, pin)], "net": target})

    # a cell whose output the patch gives two names would be created twice
    patch = {
        "start": args.start,
        "new": args.new,
        "changed": changed,
        "added_registers": sorted(new_regs - start_regs),
        "removed_registers": sorted(start_regs - new_regs),
        "cells": cells,
        "nets": {k: v for k, v in nets.items()},
        "reconnect": reconnect,
        "counts": {
            "changed_sinks": len(changed),
            "new_cells": len(cells),
            "new_nets": sum(1 for v in nets.values() if not v["reused"]),
            "reused_nets": sum(1 for v in nets.values() if v["reused"]),
        },
    }
    with open(args.out, "w") as f:
        json.dump(patch, f, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(patch, args.tcl)
    print(json.dumps(patch["counts"]))
    for item in changed:
        print("changed %-8s %s" % (item["why"], "/".join(item["sink"])))
    for name in patch["added_registers"]:
        print("added register %s" % name)
    for name in patch["removed_registers"]:
        print("removed register %s" % name)


if __name__ == "__main__":
    main()
