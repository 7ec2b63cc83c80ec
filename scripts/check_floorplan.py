#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
CHAIN_COUNT = 8
TOP_SIGNAL_LAYER = "M7"
MIN_CHANNEL_ROWS = 14.0
FROZEN_DIE = (0.0, 0.0, 213.408, 144.180)
FROZEN_CORE = (2.16, 2.16, 211.248, 142.020)
OUTLINE_TOLERANCE = 0.001
EGRESS_ORDER = ["valid", "data", "mask", "addr", "credit"]
INGRESS_ORDER = ["awvalid", "awready", "awid", "awaddr", "awlen", "awsize", "awburst",
                 "wvalid", "wready", "wdata", "wstrb", "wlast", "bvalid", "bready", "bid", "bresp"]


def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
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


def statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.replace("\\", "").split())
            if words and words[-1] == ";":
                yield words[:-1]
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    scale = 1.0 / design["dbu"]
    design["die"] = [value * scale for value in design["die"]]
    design["rows"] = [(x * scale, y * scale, count * step * scale)
                      for x, y, count, step in design["rows"]]

    for words in statements(path, "COMPONENTS"):
        component = {"master": words[2], "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                component["location"] = (float(words[index + 2]) * scale, float(words[index + 3]) * scale)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [float(value) * scale for value in words[index + 1:index + 5]]
        design["components"][words[1]] = component

    for words in statements(path, "PINS"):
        pin = {"layers": set(), "location": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]) * scale, float(words[index + 3]) * scale)
        design["pins"][words[1]] = pin

    # A routed layout's wiring follows the connections after a "+"
    for words in statements(path, "NETS"):
        terminals = []
        if "+" in words:
            words = words[:words.index("+")]
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terminals.append((words[index + 1], words[index + 2]))
        design["nets"][words[1]] = terminals

    for words in statements(path, "BLOCKAGES"):
        if words[1] != "PLACEMENT" or "RECT" not in words:
            continue
        owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
        at = words.index("RECT")
        rect = [float(words[at + offset]) * scale for offset in (2, 3, 6, 7)]
        design["blockages"].append((owner, rect))
    return design


def bbox(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def core_box(design):
    rows = design["rows"]
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27]


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items()
            if masters[c["master"]]["class"].startswith("BLOCK")}


class Checker:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def check_utilization(checker, design, masters, settings):
    core = core_box(design)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100.0 * (cell_area + macro_area) / core_area
    checker.item("starting utilization", abs(measured - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{measured:.2f} % ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                 f"over {core_area:.0f} um2 of core), target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    setting = settings.get("utilization")
    checker.item("utilization setting", setting is not None and abs(setting * 100 - UTILIZATION_TARGET) < 0.01,
                 f"floorplan stage sizes for {setting}")


def check_outline(checker, stage, design, settings):
    core = core_box(design)
    die = design["die"]
    faults = [f"{label} {name} {value:.3f} um, frozen {frozen:.3f} um"
              for label, box, frozen_box in (("die", die, FROZEN_DIE), ("core", core, FROZEN_CORE))
              for name, value, frozen in zip(("x0", "y0", "x1", "y1"), box, frozen_box)
              if abs(value - frozen) > OUTLINE_TOLERANCE]
    for key, frozen in (("frozen_core_width", FROZEN_CORE[2] - FROZEN_CORE[0]),
                        ("frozen_core_height", FROZEN_CORE[3] - FROZEN_CORE[1])):
        value = settings.get(key)
        if value is None or abs(value - frozen) > OUTLINE_TOLERANCE:
            faults.append(f"floorplan stage sets {key} to {value}, frozen {frozen:.3f}")
    checker.item(f"frozen outline, {stage}", not faults,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                 f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"
                 + ("; " + "; ".join(faults) if faults else ""))


def check_keepouts(checker, design, masters):
    macros = macros_of(design, masters)
    core = core_box(design)
    blocked = defaultdict(list)
    for owner, rect in design["blockages"]:
        blocked[owner].append(rect)
    missing = []
    for name, component in macros.items():
        halo = component["halo"]
        if not halo or min(halo) <= 0.0:
            missing.append(f"{name} has no halo")
            continue
        box = bbox(component, masters)
        want = [max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                min(box[2] + halo[2], core[2]), min(box[3] + halo[3], core[3])]
        if not any(r[0] <= want[0] + 0.01 and r[1] <= want[1] + 0.01 and
                   r[2] >= want[2] - 0.01 and r[3] >= want[3] - 0.01 for r in blocked[name]):
            missing.append(f"{name} has no placement blockage over macro and halo")
    checker.item("macro halos and keep-outs", len(macros) == 20 and not missing,
                 f"{len(macros)} macros" + ("; " + "; ".join(missing[:5]) if missing else ", all covered"))


def check_pairs(checker, design, masters):
    macros = macros_of(design, masters)
    faults = []
    boxes = {name: bbox(c, masters) for name, c in macros.items()}
    for name, component in macros.items():
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} is {component['orient']}")
    pairs = []
    for name, component in macros.items():
        if component["orient"] != "FN":
            continue
        box = boxes[name]
        east = sorted((boxes[other][0], other) for other in macros
                      if other != name and abs(boxes[other][1] - box[1]) < 0.01 and boxes[other][0] > box[2])
        if not east or macros[east[0][1]]["orient"] != "N":
            faults.append(f"{name} faces no mirrored partner")
            continue
        pairs.append((name, east[0][1], east[0][0] - box[2]))
    partners = [p[1] for p in pairs]
    if len(set(partners)) != len(partners) or len(pairs) * 2 != len(macros):
        faults.append(f"{len(pairs)} pairs for {len(macros)} macros")

    taps = defaultdict(list)
    for component in design["components"].values():
        if "WELLTAP" in masters[component["master"]]["class"] and component["location"]:
            x, y = component["location"]
            taps[round(y, 3)].append(x)
    untapped = 0
    for west, east, channel in pairs:
        left, right = boxes[west][2], boxes[east][0]
        rows = [(x, y, length) for x, y, length in design["rows"]
                if x >= left - 0.01 and x + length <= right + 0.01
                and boxes[west][1] - 1.0 <= y <= boxes[west][3] + 1.0]
        widest = max((length for _, _, length in rows), default=0.0)
        if widest < MIN_CHANNEL_ROWS:
            faults.append(f"channel between {west} and {east} has {widest:.2f} um of rows")
        for x, y, length in rows:
            if not any(x - 0.01 <= tap_x <= x + length for tap_x in taps[round(y, 3)]):
                untapped += 1
    if untapped:
        faults.append(f"{untapped} channel rows without a tap")
    widths = sorted(p[2] for p in pairs)
    detail = f"{len(pairs)} pairs, channels {widths[0]:.2f} to {widths[-1]:.2f} um" if widths else "no pairs"
    checker.item("macros mirrored in pairs", not faults, detail + ("; " + "; ".join(faults[:5]) if faults else ""))


def interface_of(name):
    if re.match(r"in[0-3]_", name):
        return "north", {"M5", "M7"}
    if re.match(r"pc[0-3]_", name):
        return "south", {"M5", "M7"}
    if name in ("VDD", "VSS"):
        return None, {"M9"}
    return "west", {"M4", "M6"}


def split_name(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(checker, design):
    x0, y0, x1, y1 = design["die"]
    core = core_box(design)
    quarter = (core[2] - core[0]) / 4.0
    faults = []
    ordered = defaultdict(list)
    for name, pin in design["pins"].items():
        edge_wanted, layers = interface_of(name)
        if not pin["layers"] <= layers:
            faults.append(f"{name} on {sorted(pin['layers'])}")
        if edge_wanted is None:
            continue
        if pin["location"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        edge = ("north" if y >= y1 - 1.0 else "south" if y <= y0 + 1.0 else
                "west" if x <= x0 + 1.0 else "east" if x >= x1 - 1.0 else "inside")
        if edge != edge_wanted:
            faults.append(f"{name} on the {edge} edge")
            continue
        if edge in ("north", "south"):
            port = int(name[2])
            if not core[0] + port * quarter <= x <= core[0] + (port + 1) * quarter:
                faults.append(f"{name} is outside the stretch of its slice")
            base, bit = split_name(name)
            signal = base.split("_", 1)[1]
            order = EGRESS_ORDER if edge == "south" else INGRESS_ORDER
            if signal in order:
                ordered[name[:4]].append(((order.index(signal), bit), x, name))
    for port, pins in ordered.items():
        pins.sort()
        for (_, x_a, name_a), (_, x_b, name_b) in zip(pins, pins[1:]):
            if x_b <= x_a:
                faults.append(f"{name_b} is not east of {name_a}")
                break
    checker.item("pins by interface", not faults,
                 f"{len(design['pins'])} pins" + ("; " + "; ".join(faults[:6]) if faults else
                                                  ", ingress north, egress south in order, the rest west"))


def check_chains(checker, design, masters):
    terminal_net = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            terminal_net[terminal] = net
    components = design["components"]

    def driver(net):
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                if pin.startswith(("core_clk", "chan_clk", "reg_clk", "scan_clk")):
                    return comp, pin
                continue
            if masters[components[comp]["master"]]["pins"].get(pin) == "OUTPUT":
                return comp, pin
        return None

    def domain(flop):
        net = terminal_net.get((flop, "CLK"))
        for _ in range(40):
            found = driver(net) if net else None
            if not found or found[0] == "PIN":
                return None
            match = re.match(r"u_(core|chan|reg)_occ\.", found[0])
            if match:
                return match.group(1)
            source = found[0]
            pins = masters[components[source]["master"]]["pins"]
            net = terminal_net.get((source, "CLK" if "CLK" in pins else "A"))
        return None

    def repeater_output(comp):
        """Output pin of a buffer or inverter that repair put on a chain, else None."""
        pins = masters[components[comp]["master"]]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not components[comp]["master"].startswith(("SDF", "DFF")):
            return outputs[0]
        return None

    def next_stage(net, end_pin):
        """Scan inputs and the chain's scan output reached from a net through repeaters."""
        inputs, reached, pending, visited = [], False, [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN":
                    reached = reached or pin == end_pin
                elif pin == "SI":
                    inputs.append(comp)
                elif comp.startswith("scan_out_gate_") and pin == "A":
                    pending.append(terminal_net.get((comp, "Y")))
                else:
                    output = repeater_output(comp)
                    if output:
                        pending.append(terminal_net.get((comp, output)))
        return inputs, reached

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    seen = set()
    faults = []
    summary = []
    for index in range(CHAIN_COUNT):
        net = terminal_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        complete = False
        while net is not None and len(members) <= len(scan_flops):
            inputs, reached = next_stage(net, f"scan_out[{index}]")
            if reached and not inputs:
                complete = True
                break
            if len(inputs) != 1 or inputs[0] in seen:
                break
            members.append(inputs[0])
            seen.add(inputs[0])
            net = terminal_net.get((inputs[0], "QN"))
        if not complete or not members:
            faults.append(f"chain {index} does not run from scan_in to scan_out")
            continue
        domains = {domain(flop) for flop in members}
        plain = [flop for flop in members if flop not in scan_flops]
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} mixes domains {sorted(map(str, domains))}")
        if plain:
            faults.append(f"chain {index} holds a plain flop {plain[0]}")
        summary.append(f"{index}:{domains.pop() if len(domains) == 1 else '?'}/{len(members)}")
    # Spare flops sit on no chain until an ECO stitches one in
    left_out = {flop for flop in scan_flops - seen if not flop.startswith("spare_")}
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain")
    checker.item(f"{CHAIN_COUNT} scan chains, one domain each", not faults,
                 " ".join(summary) + ("; " + "; ".join(faults[:5]) if faults else ""))


def check_layers(checker, design, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        if not value.endswith("-" + TOP_SIGNAL_LAYER):
            faults.append(f"{key} is '{value}'")
    for name, pin in design["pins"].items():
        if name not in ("VDD", "VSS") and any(int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:])
                                              for layer in pin["layers"]):
            faults.append(f"{name} above {TOP_SIGNAL_LAYER}")
    checker.item("routing layers", not faults,
                 f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}"
                 + ("; " + "; ".join(faults[:5]) if faults else ""))


def read_settings(flow_dir):
    settings = {}
    patterns = {
        "utilization": ("floorplan.tcl", r"^set utilization ([0-9.]+)", float),
        "frozen_core_width": ("floorplan.tcl", r"^set frozen_core_width ([0-9.]+)", float),
        "frozen_core_height": ("floorplan.tcl", r"^set frozen_core_height ([0-9.]+)", float),
        "signal_layers": ("setup.tcl", r"^set signal_layers (\S+)", str),
        "clock_layers": ("setup.tcl", r"^set clock_layers (\S+)", str),
    }
    for key, (file_name, pattern, kind) in patterns.items():
        with open(os.path.join(flow_dir, file_name)) as stream:
            match = re.search(pattern, stream.read(), re.MULTILINE)
        if match:
            settings[key] = kind(match.group(1))
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    pnr = os.path.join(REPO, "build", "pnr")
    parser.add_argument("placed", nargs="?", default=os.path.join(pnr, "2_place.def"),
                        help="placed DEF")
    parser.add_argument("--start", help="DEF before placement, for the starting utilization; "
                        "by default 1_3_scan.def beside the placed DEF")
    parser.add_argument("--flow", default=os.path.join(REPO, "flow"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    if args.start is None:
        args.start = os.path.join(os.path.dirname(os.path.abspath(args.placed)), "1_3_scan.def")

    lefs = [os.path.join(args.lef_dir, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
    for path in lefs + [args.placed, args.start]:
        if not os.path.isfile(path):
            print(f"FAIL  input: {path} is missing")
            return 2

    masters = read_lef(lefs)
    settings = read_settings(args.flow)
    placed = read_def(args.placed)
    start = read_def(args.start)
    unknown = {c["master"] for d in (placed, start) for c in d["components"].values()} - set(masters)
    if unknown:
        print(f"FAIL  input: masters without a LEF view: {sorted(unknown)[:5]}")
        return 2

    checker = Checker()
    check_outline(checker, "start", start, settings)
    check_outline(checker, "placed", placed, settings)
    check_utilization(checker, start, masters, settings)
    check_keepouts(checker, placed, masters)
    check_pairs(checker, placed, masters)
    check_pins(checker, placed)
    check_chains(checker, placed, masters)
    check_layers(checker, placed, settings)
    print(f"{checker.misses} items missed" if checker.misses else "all floorplan and scan targets met")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
