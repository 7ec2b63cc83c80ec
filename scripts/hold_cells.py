#!/usr/bin/env python3
"""Hold delay cells of a final DEF, classed by what they finally drive."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["macro", "scan", "port", "data"]
TITLES = {
    "macro": "macro inputs",
    "scan": "scan inputs (SI)",
    "port": "output ports",
    "data": "other data paths",
}

# The hold repair names the buffers it inserts hold<N>. It can also resize an
# existing buffer (a port buffer, say) to an HB cell, which keeps its name.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")
BUFFER_MASTER = re.compile(r"(BUF|HB)")


class DefError(Exception):
    pass


def read_lef(directory):
    paths = sorted(os.path.join(directory, name) for name in os.listdir(directory)
                   if name.endswith(".lef"))
    if not paths:
        raise DefError(f"no LEF files in {directory}")
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def section_lines(stream, section, declared):
    """Yield the lines of a DEF section after its header, checking its end."""
    for line in stream:
        if line.startswith("END " + section):
            return
        yield line
    raise DefError(f"{section} has no END {section} (of {declared} declared)")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS"):
                if len(words) != 3 or not words[1].isdigit():
                    raise DefError(f"bad section header: {line.strip()}")
                declared = int(words[1])
                if head == "COMPONENTS":
                    read_components(section_lines(stream, head, declared), components)
                    found = len(components)
                elif head == "PINS":
                    read_pins(section_lines(stream, head, declared), ports)
                    found = len(ports)
                else:
                    read_nets(section_lines(stream, head, declared), nets)
                    found = len(nets)
                if found != declared:
                    raise DefError(f"{head} declares {declared} and holds {found}")
            elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    for name, section in (("COMPONENTS", components), ("NETS", nets)):
        if not section:
            raise DefError(f"no {name} section")
    return components, ports, nets


def read_components(lines, components):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            if statement[0] != "-" or len(statement) < 4:
                raise DefError(f"bad component: {' '.join(statement)}")
            components[statement[1]] = statement[2]
            statement = []
    if statement:
        raise DefError(f"unfinished component: {' '.join(statement[:6])}")


def read_pins(lines, ports):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            if statement[0] != "-":
                raise DefError(f"bad pin: {' '.join(statement[:8])}")
            direction = None
            if "DIRECTION" in statement:
                direction = statement[statement.index("DIRECTION") + 1]
            ports[statement[1]] = direction
            statement = []
    if statement:
        raise DefError(f"unfinished pin: {' '.join(statement[:6])}")


def read_nets(lines, nets):
    """Connections of each net. Routing after the first + is skipped."""
    name = None
    terminals = []
    routing = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"bad net: {line.strip()[:80]}")
            name = words[1]
            words = words[2:]
        if not routing:
            index = 0
            while index < len(words):
                word = words[index]
                if word.startswith("+") or word == ";":
                    routing = True
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise DefError(f"bad connection in net {name}: {' '.join(words[index:index + 4])}")
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
        if line.rstrip().endswith(";"):
            nets[name] = terminals
            name = None
            terminals = []
            routing = False
    if name is not None:
        raise DefError(f"net {name} is not finished")


def build_graph(components, ports, nets, masters):
    """Driver and loads of every net, by LEF pin direction."""
    unknown = {master for master in components.values() if master not in masters}
    if unknown:
        raise DefError(f"masters missing from the LEFs: {', '.join(sorted(unknown)[:5])}")
    output_nets = defaultdict(list)
    input_nets = defaultdict(list)
    drivers = {}
    loads = {}
    for net, terminals in nets.items():
        sinks = []
        for inst, pin in terminals:
            if inst == "PIN":
                if ports.get(pin) == "OUTPUT":
                    sinks.append(("PIN", pin))
                elif ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if inst not in components:
                raise DefError(f"net {net} names no component {inst}")
            direction = masters[components[inst]]["pins"].get(pin)
            if direction is None:
                raise DefError(f"{components[inst]} has no pin {pin} (net {net})")
            if direction == "OUTPUT":
                output_nets[inst].append(net)
                drivers[net] = (inst, pin)
            elif direction in ("INPUT", "INOUT"):
                sinks.append((inst, pin))
                input_nets[inst].append(net)
        loads[net] = sinks
    return output_nets, input_nets, drivers, loads


def end_class(inst, pin, components, masters):
    if inst == "PIN":
        return "port"
    master = components[inst]
    if masters[master]["class"] == "BLOCK":
        return "macro"
    if pin == "SI" and master.startswith("SDFH"):
        return "scan"
    return "data"


def is_buffer(inst, components, masters):
    master = components[inst]
    return bool(BUFFER_MASTER.match(master)) and masters[master]["class"] == "CORE"


def source(cell, components, masters, input_nets, drivers):
    """What starts the path into a cell: an input port or a cell other than a buffer."""
    inst = cell
    for _ in range(64):
        nets = input_nets.get(inst, [])
        if len(nets) != 1 or nets[0] not in drivers:
            return "open"
        inst, pin = drivers[nets[0]]
        if inst == "PIN":
            return "input port"
        if not is_buffer(inst, components, masters):
            master = components[inst]
            if masters[master]["class"] == "BLOCK":
                return "macro"
            return "register" if re.match(r"(S?DF|DHL|DLL)", master) else "logic"
    return "open"


def is_sequential(master, masters):
    return masters[master]["class"] == "BLOCK" or "CLK" in masters[master]["pins"]


class Cone:
    """Timing end pins behind a net: register and macro inputs and output ports."""

    def __init__(self, components, masters, output_nets, loads):
        self.components = components
        self.masters = masters
        self.output_nets = output_nets
        self.loads = loads
        self.memo = {}

    def ends(self, root):
        # Depth first without recursion, since logic cones can be deep
        stack = [(root, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            behind = []
            for inst, pin in self.loads[net]:
                if inst != "PIN" and not is_sequential(self.components[inst], self.masters):
                    behind.extend(self.output_nets.get(inst, []))
            if not expanded:
                if net in active:
                    raise DefError(f"combinational loop through net {net}")
                active.add(net)
                stack.append((net, True))
                stack.extend((other, False) for other in behind if other not in self.memo)
                continue
            found = set()
            for inst, pin in self.loads[net]:
                if inst == "PIN" or is_sequential(self.components[inst], self.masters):
                    found.add((inst, pin))
            for other in behind:
                found |= self.memo.get(other, frozenset())
            self.memo[net] = frozenset(found)
            active.discard(net)
        return self.memo[root]


def classify(cells, components, masters, output_nets, loads):
    """Class each cell by the end pins behind it, and count the buffers in series."""
    cone = Cone(components, masters, output_nets, loads)
    results = {}
    for cell in cells:
        ends = set()
        for net in output_nets.get(cell, []):
            ends |= cone.ends(net)
        depth = 0
        front = [(cell, 1)]
        seen = {cell}
        while front:
            inst, hops = front.pop()
            depth = max(depth, hops)
            for net in output_nets.get(inst, []):
                for load, pin in loads[net]:
                    if load != "PIN" and load not in seen and is_buffer(load, components, masters):
                        seen.add(load)
                        front.append((load, hops + 1))
        classes = {end_class(inst, pin, components, masters) for inst, pin in ends}
        first = next((name for name in CLASSES if name in classes), "open")
        results[cell] = {"class": first, "classes": classes, "ends": ends, "depth": depth}
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--tsv", help="table by class as TSV")
    parser.add_argument("--cells", help="one TSV line per hold cell")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef_dir)
        components, ports, nets = read_def(args.def_file)
        output_nets, input_nets, drivers, loads = build_graph(components, ports, nets, masters)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL  {args.def_file}: {error}", file=sys.stderr)
        return 2

    inserted = sorted(name for name in components if HOLD_NAME.match(name))
    resized = sorted(name for name, master in components.items()
                     if HOLD_MASTER.match(master) and not HOLD_NAME.match(name))
    if not inserted:
        print(f"FAIL  {args.def_file}: no hold buffers (hold<N>) in the layout", file=sys.stderr)
        return 2
    results = classify(inserted + resized, components, masters, output_nets, loads)
    inserted_set = set(inserted)
    for cell in results:
        results[cell]["source"] = source(cell, components, masters, input_nets, drivers)

    # Table by class
    rows = []
    for name in CLASSES + ["open"]:
        group = [cell for cell in inserted if results[cell]["class"] == name]
        other = [cell for cell in resized if results[cell]["class"] == name]
        ends = {end for cell in group for end in results[cell]["ends"]
                if end_class(*end, components, masters) == name}
        hb = sum(1 for cell in group if HOLD_MASTER.match(components[cell]))
        if name == "open" and not group and not other:
            continue
        rows.append((name, len(group), hb, len(ends), len(other)))
    total = ("total", len(inserted),
             sum(row[2] for row in rows), sum(row[3] for row in rows), len(resized))

    print(f"hold cells in {args.def_file}")
    print(f"{'class':<20} {'hold buffers':>12} {'HB masters':>10} {'end pins':>9} {'other HB':>9}")
    for name, count, hb, ends, other in rows + [total]:
        print(f"{TITLES.get(name, name):<20} {count:>12} {hb:>10} {ends:>9} {other:>9}")
    mixed = sum(1 for cell in inserted if len(results[cell]["classes"]) > 1)
    masters_used = Counter(components[cell] for cell in inserted)
    print(f"{mixed} hold buffers reach more than one class and are counted in the first "
          f"of {', '.join(CLASSES)}")
    print("masters: " + ", ".join(f"{name} {count}" for name, count in sorted(masters_used.items())))
    print(f"other HB: HB cells not named hold<N> (buffers resized by the hold repair), "
          f"{len(resized)} of them")
    sources = Counter((results[cell]["class"], results[cell]["source"]) for cell in inserted)
    print("hold buffers by class and source: " + ", ".join(
        f"{name} from {start} {count}" for (name, start), count in sorted(sources.items())))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("class\thold_buffers\thb_masters\tend_pins\tother_hb\n")
            for row in rows + [total]:
                out.write("\t".join(str(value) for value in row) + "\n")
    if args.cells:
        with open(args.cells, "w") as out:
            out.write("cell\tmaster\tkind\tclass\tclasses\tsource\tdepth\tend_pins\tfirst_end\n")
            for cell in inserted + resized:
                result = results[cell]
                first = min(result["ends"], default=("-", "-"))
                out.write("\t".join([
                    cell, components[cell], "inserted" if cell in inserted_set else "resized",
                    result["class"], ",".join(sorted(result["classes"])) or "-",
                    result["source"], str(result["depth"]), str(len(result["ends"])), f"{first[0]}/{first[1]}",
                ]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
