#!/usr/bin/env python3
"""Map a gate-level patch onto the free spare cells of a routed base.

  map.py --def BASE.def --patch PATCH.json --chains scan_chains.rpt --lef CELLS.lef ...
         --reach 40 --out DIR

Each new gate takes the nearest free spare of its type within reach of the
pins it connects, else its LVT copy, else a decomposition into free types.
A new register takes a spare scan flop on the clock leaf that the patch
names and joins that leaf's chain beside a flop on the same leaf. The
script writes the edits for the layout tool (edits.tcl), the nets whose
pins change, the spares used, a report, and the stitch record again. It
stops with exit code 2 and says why when a gate finds no free spare.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_([A-Z0-9]+)_(\d+)$")
FANOUT = 16
OUTPUT = {"INV": "Y", "BUF": "Y", "NAND2": "Y", "NOR2": "Y", "AND2": "Y", "OR2": "Y",
          "AOI21": "Y", "OAI21": "Y", "AO22": "Y", "AOI22": "Y", "XOR2": "Y", "XNOR2": "Y",
          "SDFF": "QN", "ARFF": "QN"}
INPUTS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"],
          "OR2": ["A", "B"], "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"],
          "AO22": ["A1", "A2", "B1", "B2"], "AOI22": ["A1", "A2", "B1", "B2"], "XOR2": ["A", "B"],
          "XNOR2": ["A", "B"], "SDFF": ["CLK", "D", "SE", "SI"], "ARFF": ["CLK", "D", "RESETN", "SETN"]}

# A type's own spares first, then its LVT copy, then decompositions into
# other types. "$X" is the parent's pin X, "~n" a net inside the
# decomposition and "Y" its output.
LVT = {"INV": "INVL", "BUF": "BUFL", "NAND2": "NAND2L", "NOR2": "NOR2L", "AO22": "AO22L"}
DECOMPOSE = {
    "AO22": [[("NAND2", {"A": "$A1", "B": "$A2"}, "~a"), ("NAND2", {"A": "$B1", "B": "$B2"}, "~b"),
              ("NAND2", {"A": "~a", "B": "~b"}, "Y")],
             [("AOI22", {"A1": "$A1", "A2": "$A2", "B1": "$B1", "B2": "$B2"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "AOI22": [[("AO22", {"A1": "$A1", "A2": "$A2", "B1": "$B1", "B2": "$B2"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "AND2": [[("NAND2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "OR2": [[("NOR2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "NAND2": [[("AND2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "NOR2": [[("OR2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "BUF": [[("INV", {"A": "$A"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "XOR2": [[("XNOR2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
    "XNOR2": [[("XOR2", {"A": "$A", "B": "$B"}, "~n"), ("INV", {"A": "~n"}, "Y")]],
}


class Stop(Exception):
    pass


def chain_step(layout, net, index, depth=0):
    """The path from a net to the next chain stage: a list of (cell, pin),
    through repeaters (buffers, hold cells and inverter pairs) if needed."""
    pins = [(i, p) for i, p in layout.nets.get(net, []) if i != "PIN"]
    for inst, pin in pins:
        if pin == "SI" and layout.cells[inst]["master"].startswith("SDFH"):
            return [(inst, pin)]
        if inst == f"scan_out_gate_{index}" and pin == "A":
            return [(inst, pin)]
    if depth >= 4:
        return None
    for inst, pin in pins:
        if pin == "A" and re.match(r"^(BUF|HB|INV)", layout.cells[inst]["master"]):
            rest = chain_step(layout, layout.pin_net.get((inst, "Y")), index, depth + 1)
            if rest:
                return [(inst, pin)] + rest
    return None


def read_chains(layout, report):
    """Each chain's flops in order, and for each flop the pin on its QN net
    that takes the chain on, where that pin is the next stage's own SI or
    the scan-out gate (no repeater between)."""
    lines = [line.split() for line in open(report) if line.strip()]
    header, rows = lines[0], lines[1:]
    if header[:3] != ["chain", "domain", "flops"]:
        raise Stop(f"{report}: not a stitch record")
    chains = {}
    next_hop = {}
    for row in rows:
        index = int(row[0])
        net = layout.ports.get(f"scan_in[{index}]")
        flops = []
        while True:
            path = chain_step(layout, net, index)
            if path is None:
                break
            inst, pin = path[-1]
            if flops and len(path) == 1:
                next_hop[flops[-1]] = (inst, pin)
            if pin == "A":
                break
            flops.append(inst)
            net = layout.pin_net.get((inst, "QN"))
        if len(flops) != int(row[2]):
            raise Stop(f"chain {index}: traced {len(flops)} flops where the stitch record has {row[2]}")
        chains[index] = {"domain": row[1], "flops": flops}
    return chains, next_hop


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Mapper:
    def __init__(self, layout, reach, used_before):
        self.layout = layout
        self.reach = reach
        self.free = {}
        self.cluster_ties = {}
        for name, cell in layout.cells.items():
            m = SPARE.match(name)
            if m and name not in used_before:
                self.free.setdefault(m.group(2), []).append(name)
        for name in layout.cells:
            m = re.match(r"^spare_(c\d+)_(TIELO|TIEHI)$", name)
            if m:
                self.cluster_ties.setdefault(m.group(1), {})[m.group(2)] = \
                    f"spare_{m.group(1)}_{m.group(2).lower()}"
        if not self.free:
            raise Stop(f"{layout.path}: no free spare cells")
        self.taken = []

    def nearest(self, kind, point):
        best = None
        for name in self.free.get(kind, []):
            d = distance(self.layout.location(name), point)
            if d <= self.reach and (best is None or d < best[0]):
                best = (d, name)
        return best

    def take(self, kind, point):
        found = self.nearest(kind, point)
        if found is None:
            return None
        self.free[kind].remove(found[1])
        self.taken.append(found[1])
        return found

    def give_back(self, names):
        for name in names:
            kind = SPARE.match(name).group(2)
            self.free[kind].append(name)
            self.taken.remove(name)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--patch", required=True)
    ap.add_argument("--chains", required=True)
    ap.add_argument("--reach", type=float, required=True, help="microns, Manhattan")
    ap.add_argument("--used", help="spares that an earlier patch used")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        run(args)
    except Stop as stop:
        print(f"metal-only ECO stopped: {stop}")
        with open(os.path.join(args.out, "stop.txt"), "w") as stream:
            stream.write(f"{stop}\n")
        sys.exit(2)


def run(args):
    os.makedirs(args.out, exist_ok=True)
    for name in ("stop.txt", "edits.tcl"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    patch = json.load(open(args.patch))
    layout = Layout(args.def_file)
    used_before = set()
    if args.used:
        used_before = {line.strip() for line in open(args.used) if line.strip()}
    mapper = Mapper(layout, args.reach, used_before)
    chains, next_hop = read_chains(layout, args.chains)
    chain_of = {flop: index for index, chain in chains.items() for flop in chain["flops"]}

    edits = []
    changed = set()
    grown = set()
    leaves = []
    report = []
    output_net = {}
    placed_at = {}
    names = {cell["name"] for cell in patch["cells"]}

    def existing_pin(text):
        inst, _, pin = text.rpartition("/")
        if inst not in layout.cells:
            raise Stop(f"{text}: no cell {inst} in the base")
        net = layout.pin_net.get((inst, pin))
        if net is None:
            raise Stop(f"{text}: the pin has no net in the base")
        return inst, pin, net

    def source_point(source):
        if source.startswith("pin:") or source.startswith("leaf-of:"):
            inst = source.split(":", 1)[1].rpartition("/")[0] or source.split(":", 1)[1]
            if inst not in layout.cells:
                raise Stop(f"{source}: no cell {inst} in the base")
            return layout.location(inst)
        if source.startswith("cell:") and source[5:] in placed_at:
            return placed_at[source[5:]]
        return None

    # Anchor points: the pins each cell connects, the sinks it drives
    drives = {}
    for item in patch.get("connect", []):
        if item["to"].startswith("cell:"):
            drives.setdefault(item["to"][5:], []).append(item["pin"].rpartition("/")[0])
    for cell in patch["cells"]:
        for source in cell["pins"].values():
            if source.startswith("cell:"):
                drives.setdefault(source[5:], []).append(None)

    def anchor(cell):
        if cell.get("near"):
            if cell["near"] not in layout.cells:
                raise Stop(f"cell {cell['name']}: no cell {cell['near']} in the base to stand near")
            return layout.location(cell["near"])
        points = [p for p in (source_point(s) for s in cell["pins"].values()) if p]
        points += [layout.location(inst) for inst in drives.get(cell["name"], []) if inst in layout.cells]
        if not points:
            raise Stop(f"cell {cell['name']}: nothing in the base to place it by")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_of(source, cluster, pin):
        if source.startswith("pin:"):
            inst, pin_name, net = existing_pin(source[4:])
            grown.add(net)
            return net
        if source.startswith("cell:"):
            name = source[5:]
            if name not in names:
                raise Stop(f"{source}: no such cell in the patch")
            return f"meco_{patch['name']}_{name}"
        if source in ("tie0", "tie1"):
            if cluster is None:
                raise Stop(f"a moved pin cannot take {source}: name the tie cell's pin instead")
            net = mapper.cluster_ties[cluster]["TIELO" if source == "tie0" else "TIEHI"]
            grown.add(net)
            return net
        if source.startswith("leaf-of:"):
            inst = source[8:]
            net = layout.pin_net.get((inst, "CLK"))
            if net is None or layout.uses.get(net) != "CLOCK" and not net.startswith("clknet"):
                raise Stop(f"{source}: {inst}/CLK is on no clock leaf")
            if any(layout.cells[i]["master"].startswith("fakeregfile") for i, _ in layout.nets[net] if i != "PIN"):
                raise Stop(f"{source}: {net} clocks macros, and a spare flop never takes a macro clock")
            return net
        raise Stop(f"unread source {source}")

    def wire(spare, kind, cell_name, pins, out_net):
        cluster = SPARE.match(spare).group(1)
        ties = mapper.cluster_ties[cluster]
        for pin, source in pins.items():
            if pin not in INPUTS[kind]:
                raise Stop(f"cell {cell_name}: {kind} has no input {pin}")
            net = net_of(source, cluster, pin)
            edits.append(("connect", spare, pin, net))
            old = layout.pin_net.get((spare, pin))
            if old != net:
                changed.add(old)
        edits.append(("connect", spare, OUTPUT[kind], out_net))
        changed.add(out_net)

    for cell in patch["cells"]:
        kind = cell["type"]
        out_net = f"meco_{patch['name']}_{cell['name']}"
        point = anchor(cell)
        if kind in ("SDFF", "ARFF"):
            found = mapper.take(kind, point)
            if found is None:
                raise Stop(f"no free {kind} spare within {args.reach:g} um of {cell['name']} "
                           f"at ({point[0]:.1f}, {point[1]:.1f})")
            d, spare = found
            pins = dict(cell["pins"])
            role = cell.get("kind", "reg")
            leaf_source = pins.get("CLK", "")
            if not leaf_source.startswith("leaf-of:"):
                raise Stop(f"flop {cell['name']}: CLK must name a leaf (leaf-of:INSTANCE)")
            leaf = net_of(leaf_source, SPARE.match(spare).group(1), "CLK")
            leaves.append((leaf, spare))
            if role in ("reg", "sync2"):
                if kind != "SDFF":
                    raise Stop(f"flop {cell['name']}: an ordinary register takes a scan flop")
                here = layout.location(spare)
                mates = [i for i, p in layout.nets[leaf] if p == "CLK" and i in chain_of and i in next_hop]
                if not mates:
                    raise Stop(f"flop {cell['name']}: no chained flop on {leaf} to stand beside")
                mate = min(mates, key=lambda i: distance(layout.location(i), here))
                hop_inst, hop_pin = next_hop[mate]
                mate_out = layout.pin_net[(mate, "QN")]
                pins["SI"] = f"pin:{mate}/QN"
                pins["SE"] = f"pin:{mate}/SE"
                edits.append(("connect", hop_inst, hop_pin, out_net))
                changed.add(mate_out)
                index = chain_of[mate]
                position = chains[index]["flops"].index(mate)
                chains[index]["flops"].insert(position + 1, spare)
                report.append(f"  {cell['name']} joins chain {index} after {mate} "
                              f"(same leaf {leaf}), ahead of {hop_inst}/{hop_pin}")
            elif role in ("sync1", "reset"):
                for pin in ("SE", "SI"):
                    if pin in pins:
                        raise Stop(f"flop {cell['name']}: a {role} stage keeps {pin} tied low")
                if role == "reset" and kind != "ARFF":
                    raise Stop(f"flop {cell['name']}: a reset synchronizer stage takes the reset spare")
                if role == "sync1" and kind != "SDFF":
                    raise Stop(f"flop {cell['name']}: the reset spare serves reset synchronizers only")
                report.append(f"  {cell['name']} stays off every chain ({role}), SE and SI tied low")
            else:
                raise Stop(f"flop {cell['name']}: unknown kind {role}")
            pins.pop("CLK")
            edits.append(("connect", spare, "CLK", leaf))
            changed.add(layout.pin_net.get((spare, "CLK")))
            wire(spare, kind, cell["name"], pins, out_net)
            placed_at[cell["name"]] = layout.location(spare)
            report.append(f"{cell['name']:<14} {kind:<6} {spare:<26} {d:6.1f} um")
            continue

        found = mapper.take(kind, point)
        if found is None and kind in LVT:
            found = mapper.take(LVT[kind], point)
        if found is not None:
            d, spare = found
            wire(spare, kind, cell["name"], cell["pins"], out_net)
            placed_at[cell["name"]] = layout.location(spare)
            report.append(f"{cell['name']:<14} {kind:<6} {spare:<26} {d:6.1f} um")
            continue

        done = False
        for recipe in DECOMPOSE.get(kind, []):
            taken = []
            for part_kind, part_pins, part_out in recipe:
                found = mapper.take(part_kind, point)
                if found is None and part_kind in LVT:
                    found = mapper.take(LVT[part_kind], point)
                if found is None:
                    break
                taken.append((found, part_kind, part_pins, part_out))
            if len(taken) != len(recipe):
                mapper.give_back([t[0][1] for t in taken])
                continue
            for (d, spare), part_kind, part_pins, part_out in taken:
                pins = {}
                for pin, ref in part_pins.items():
                    if ref.startswith("$"):
                        pins[pin] = cell["pins"][ref[1:]]
                    else:
                        pins[pin] = f"cell:{cell['name']}{ref}"
                net = out_net if part_out == "Y" else f"meco_{patch['name']}_{cell['name']}{part_out}"
                names.add(f"{cell['name']}{part_out}")
                wire(spare, part_kind, cell["name"], pins, net)
                report.append(f"{cell['name']:<14} {kind:<6} {spare:<26} {d:6.1f} um  ({part_kind} of a decomposition)")
            placed_at[cell["name"]] = point
            done = True
            break
        if not done:
            free_here = {k: len([n for n in v if distance(layout.location(n), point) <= args.reach])
                         for k, v in mapper.free.items()}
            raise Stop(f"no free {kind} spare, LVT copy or decomposition within {args.reach:g} um of "
                       f"{cell['name']} at ({point[0]:.1f}, {point[1]:.1f}); free there: "
                       + ", ".join(f"{k} {v}" for k, v in sorted(free_here.items()) if v))

    # Sinks moved onto a new cell's output. A spare at a middle drive takes
    # at most FANOUT of them; beyond that each group of sinks, cut by
    # position, gets a spare buffer of its own beside it.
    by_source = {}
    for item in patch.get("connect", []):
        by_source.setdefault(item["to"], []).append(item)
    for source, items in by_source.items():
        groups = [items]
        if source.startswith("cell:") and len(items) > FANOUT:
            ordered = sorted(items, key=lambda i: tuple(reversed(layout.location(i["pin"].rpartition("/")[0]))))
            count = -(-len(ordered) // FANOUT)
            size = -(-len(ordered) // count)
            groups = [ordered[k:k + size] for k in range(0, len(ordered), size)]
        for number, group in enumerate(groups):
            target = source
            if len(groups) > 1:
                points = [layout.location(i["pin"].rpartition("/")[0]) for i in group]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                found = mapper.take("BUF", centre) or mapper.take("BUFL", centre)
                if found is None:
                    raise Stop(f"no free BUF spare within {args.reach:g} um of the sinks of {source[5:]} "
                               f"at ({centre[0]:.1f}, {centre[1]:.1f})")
                d, spare = found
                name = f"{source[5:]}_fanout{number}"
                names.add(name)
                wire(spare, "BUF", name, {"A": source}, f"meco_{patch['name']}_{name}")
                report.append(f"{name:<14} BUF    {spare:<26} {d:6.1f} um  (fanout: {len(group)} sinks)")
                target = f"cell:{name}"
            for item in group:
                inst, pin, old = existing_pin(item["pin"])
                net = net_of(target, None, pin)
                edits.append(("connect", inst, pin, net))
                changed.add(old)

    # Nets that only gain pins keep their wiring and get a branch; nets that
    # lose a pin are routed again. Clock leaves only ever gain one.
    changed.discard(None)
    lost = set(changed)
    branch = (grown | {leaf for leaf, _ in leaves}) - lost
    new_nets = {net for net in lost if net.startswith("meco_")}

    with open(os.path.join(args.out, "edits.tcl"), "w") as stream:
        stream.write(f"# generated by flow/meco/map.py from {args.patch}\n")
        stream.write("set meco_new_nets {\n" + "".join(f"  {{{n}}}\n" for n in sorted(new_nets)) + "}\n")
        stream.write("set meco_rerouted {\n" + "".join(f"  {{{n}}}\n" for n in sorted(lost - new_nets)) + "}\n")
        stream.write("set meco_edits {\n")
        for action, inst, pin, net in edits:
            stream.write(f"  {{{action} {{{layout.raw.get(inst, inst)}}} {pin} {{{layout.raw_nets.get(net, net)}}}}}\n")
        stream.write("}\n")
    with open(os.path.join(args.out, "route_nets.txt"), "w") as stream:
        for net in sorted(lost | branch):
            stream.write(layout.raw_nets.get(net, net) + "\n")
    with open(os.path.join(args.out, "branch_nets.txt"), "w") as stream:
        for net in sorted(branch):
            stream.write(layout.raw_nets.get(net, net) + "\n")
    with open(os.path.join(args.out, "clock_leaves.txt"), "w") as stream:
        for net, spare in sorted(leaves):
            stream.write(f"{layout.raw_nets.get(net, net)} {spare}\n")
    with open(os.path.join(args.out, "used_spares.txt"), "w") as stream:
        for name in sorted(used_before | set(mapper.taken)):
            stream.write(name + "\n")
    with open(os.path.join(args.out, "scan_chains.rpt"), "w") as stream:
        stream.write(f"{'chain':<5} {'domain':<6} {'flops':>6}  first / last\n")
        for index in sorted(chains):
            flops = chains[index]["flops"]
            stream.write(f"{index:<5d} {chains[index]['domain']:<6} {len(flops):>6d}  {flops[0]} / {flops[-1]}\n")
    types = {}
    for name in mapper.taken:
        kind = SPARE.match(name).group(2)
        types[kind] = types.get(kind, 0) + 1
    summary = (f"{patch['name']}: {len(mapper.taken)} spares used ("
               + ", ".join(f"{k} {v}" for k, v in sorted(types.items()))
               + f"), {len(lost)} nets routed again, {len(branch)} nets keep their wiring and gain a branch"
               + f" ({len({leaf for leaf, _ in leaves})} clock leaves, {len(leaves)} spare flops on them)")
    with open(os.path.join(args.out, "map.rpt"), "w") as stream:
        stream.write(summary + "\n\n")
        stream.write("\n".join(report) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
