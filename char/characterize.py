#!/usr/bin/env python3
"""Metastability tau and T0 of the synchronizer flops, from the kit's extracted cell netlists."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

KIT = "/opt/pdk/asap7"
MODELS = f"{KIT}/models/ngspice"
OSDI = f"{KIT}/models/osdi/bsimcmg.osdi"
NETLISTS = f"{KIT}/netlist"
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

VARIANTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = {
    "DFFHQNx1": ["VSS", "VDD", "CLK", "D", "QN"],
    "SDFHx1": ["VSS", "VDD", "CLK", "SE", "D", "SI", "QN"],
    "DFFASRHQNx1": ["VSS", "VDD", "CLK", "D", "RESETN", "SETN", "QN"],
}
CELLS = [f"{family}_ASAP7_75t_{variant}" for variant in VARIANTS for family in FAMILIES]

# TT runs at 27 C because the compact model finds no operating point at 24 to 26 C
CORNERS = {
    "SS": {"model": "7nm_SS.pm", "vdd": 0.63, "temp": 100.0, "liberty": "SS"},
    "TT": {"model": "7nm_TT.pm", "vdd": 0.70, "temp": 27.0, "liberty": "TT"},
}

PROBES = ["MH", "MS", "SH", "SS", "CLKN", "CLKB"]
TABLE_COLUMNS = ["cell", "corner", "event", "tau_ps", "t0_ps", "points", "fit_from_ps",
                 "fit_to_ps", "nominal_ps", "calibration_pct"]

CALIBRATION_SLEW = 20e-12
CALIBRATION_LOAD = 1.44e-15
CALIBRATION_LIMIT = 5.0


class CharError(Exception):
    pass


def family_of(cell):
    return cell.split("_")[0]


def variant_of(cell):
    return cell.rsplit("_", 1)[1]


def check_setup():
    missing = []
    if shutil.which("ngspice") is None:
        missing.append("ngspice on PATH")
    for path in [OSDI] + [f"{MODELS}/{c['model']}" for c in CORNERS.values()]:
        if not os.path.isfile(path):
            missing.append(path)
    for variant in VARIANTS:
        for suffix in ("sp", "cdl"):
            path = f"{NETLISTS}/asap7sc7p5t_28_{variant}.{suffix}"
            if not os.path.isfile(path):
                missing.append(path)
    if missing:
        raise CharError("missing: " + ", ".join(missing))


# Netlist copy

def joined_lines(path):
    lines = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:].strip()
            else:
                lines.append(line)
    return lines


def subckt_blocks(lines, keep):
    blocks = {}
    name = None
    for line in lines:
        match = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if match:
            name = match.group(1) if keep(match.group(1)) else None
            if name:
                blocks[name] = []
        if name:
            blocks[name].append(line)
        if re.match(r"\.ends", line, re.I):
            name = None
    return blocks


def clean_line(line):
    line = re.sub(r"\s\$\S+", "", line)
    if re.match(r"M\w+\s", line):
        line = "N" + re.sub(r"\sW=\S+", "", line)
    return line.rstrip()


class Device:
    def __init__(self, name, drain, gate, source, model, nfin):
        self.name, self.drain, self.gate, self.source = name, drain, gate, source
        self.model, self.nfin = model.lower(), int(nfin)

    def nets(self):
        return [self.drain, self.gate, self.source]


def device_from(fields):
    params = dict(f.split("=", 1) for f in fields[6:] if "=" in f)
    return Device(fields[0], fields[1], fields[2], fields[3], fields[5],
                  float(params.get("nfin", params.get("NFIN", 1))))


def extracted_circuit(block, pins):
    """Transistors of a kit cell with each terminal replaced by its electrical net."""
    pin_names = {pin.upper() for pin in pins}
    net_of = {pin: pin for pin in pin_names}
    devices = []
    for line in block:
        fields = line.split()
        if not fields:
            continue
        if re.match(r"M\d+$", fields[0]):
            devices.append(device_from(fields))
        elif fields[0].lower().startswith("x_pm_"):
            suffix = fields[-1].split("%", 1)[1].upper()
            net = suffix if suffix in pin_names else "N" + suffix
            for node in fields[2:-1]:
                if re.match(r"N_M\d+_[dgs]$", node, re.I):
                    net_of[node.upper()] = net
    terminals = {}
    for device in devices:
        for role in ("drain", "gate", "source"):
            node = getattr(device, role)
            net = net_of.get(node.upper(), node.upper())
            terminals.setdefault(net, []).append((device.name, role, node))
            setattr(device, role, net)
    return devices, terminals


def cdl_circuit(path, cell):
    lines = joined_lines(path)
    block = subckt_blocks(lines, lambda name: name.upper() == cell.upper())[cell]
    devices = []
    for line in block:
        fields = line.split()
        if fields and re.match(r"M\w+$", fields[0], re.I):
            device = device_from(fields)
            device.drain, device.gate, device.source = (n.upper() for n in device.nets())
            devices.append(device)
    return devices


def merge_parallel(devices):
    merged = {}
    for device in devices:
        key = (device.model, device.gate, tuple(sorted((device.drain, device.source))))
        if key in merged:
            merged[key].nfin += device.nfin
        else:
            merged[key] = Device(device.name, device.drain, device.gate, device.source,
                                 device.model, device.nfin)
    return list(merged.values())


def match_circuits(extracted, schematic, pins):
    """Net map from the extracted cell to the schematic, by transistor terminals."""
    extracted, schematic = merge_parallel(extracted), merge_parallel(schematic)
    fixed = {pin.upper(): pin.upper() for pin in pins}
    by_kind = {}
    for device in schematic:
        by_kind.setdefault((device.model, device.nfin), []).append(device)
    if sorted((d.model, d.nfin) for d in extracted) != sorted((d.model, d.nfin) for d in schematic):
        raise CharError("extracted and schematic transistors differ")

    def degree(devices):
        count = {}
        for device in devices:
            for role, net in (("g", device.gate), ("sd", device.drain), ("sd", device.source)):
                count.setdefault(net, {}).setdefault(role, 0)
                count[net][role] += 1
        return count

    extracted_degree, schematic_degree = degree(extracted), degree(schematic)
    order = sorted(extracted, key=lambda d: (len(by_kind[(d.model, d.nfin)]), d.name))
    used = set()

    def bind(mapping, reverse, a, b):
        if a in mapping:
            return mapping[a] == b
        if b in reverse or extracted_degree[a] != schematic_degree.get(b):
            return False
        if (a in fixed or b in fixed) and fixed.get(a) != b:
            return False
        mapping[a] = b
        reverse[b] = a
        return True

    def search(index, mapping, reverse):
        if index == len(order):
            return mapping
        device = order[index]
        for candidate in by_kind[(device.model, device.nfin)]:
            if candidate.name in used:
                continue
            for drain, source in ((candidate.drain, candidate.source), (candidate.source, candidate.drain)):
                trial, back = dict(mapping), dict(reverse)
                if all(bind(trial, back, a, b) for a, b in
                       ((device.gate, candidate.gate), (device.drain, drain), (device.source, source))):
                    used.add(candidate.name)
                    found = search(index + 1, trial, back)
                    if found:
                        return found
                    used.discard(candidate.name)
        return None

    found = search(0, {}, {})
    if not found:
        raise CharError("no terminal match between the extracted cell and its schematic")
    return found


def probe_nodes(cell, block, pins):
    variant = variant_of(cell)
    devices, terminals = extracted_circuit(block, pins)
    schematic = cdl_circuit(f"{NETLISTS}/asap7sc7p5t_28_{variant}.cdl", cell)
    mapping = match_circuits(devices, schematic, pins)
    named = {b: a for a, b in mapping.items()}
    nodes = {}
    for probe in PROBES:
        if probe not in named:
            raise CharError(f"{cell}: schematic net {probe} not found")
        choices = sorted(terminals[named[probe]], key=lambda t: (t[1] != "gate", t[0]))
        nodes[probe] = (named[probe], choices[0][2])
    return nodes


def write_netlist(cell, folder):
    """Run-time copy of the cell with its latch and clock nets brought out as ports."""
    variant = variant_of(cell)
    lines = joined_lines(f"{NETLISTS}/asap7sc7p5t_28_{variant}.sp")
    blocks = subckt_blocks(lines, lambda name: name == cell or name.startswith(f"PM_{cell}%"))
    if cell not in blocks:
        raise CharError(f"{cell} is not in the kit netlist")
    pins = FAMILIES[family_of(cell)]
    header = blocks[cell][0].split()
    if [p.upper() for p in header[2:]] != pins:
        raise CharError(f"{cell}: pin order {header[2:]} is not {pins}")
    nodes = probe_nodes(cell, blocks[cell], pins)
    path = os.path.join(folder, f"{cell}.sp")
    with open(path, "w") as stream:
        stream.write(f"* run-time copy of {cell} from the kit netlist, probes "
                     + " ".join(f"{p}={nodes[p][0]}:{nodes[p][1]}" for p in PROBES) + "\n")
        for name, block in blocks.items():
            for line in block:
                if name == cell and line is block[0]:
                    line = " ".join(header[:2] + pins + [nodes[p][1] for p in PROBES])
                    line = line.replace(f".subckt {cell} ", f".subckt {cell}_char ", 1)
                stream.write(clean_line(line) + "\n")
    return path, nodes


def write_schematic_netlist(cell, folder):
    """Run-time copy of the cell's schematic (no parasitics), for the calibration comparison only.

    The schematic names the latch and clock nets as the probes do, so they
    are brought out as ports under those names.
    """
    variant = variant_of(cell)
    lines = joined_lines(f"{NETLISTS}/asap7sc7p5t_28_{variant}.cdl")
    blocks = subckt_blocks(lines, lambda name: name.upper() == cell.upper())
    if cell not in blocks:
        raise CharError(f"{cell} is not in the kit schematic")
    pins = FAMILIES[family_of(cell)]
    block = blocks[cell]
    header = [p.upper() for p in block[0].split()[2:]]
    if sorted(header) != sorted(pins):
        raise CharError(f"{cell}: schematic pins {header} are not {pins}")
    devices = [line for line in block[1:] if re.match(r"M\w+\s", line, re.I)]
    nets = {net.upper() for line in devices for net in line.split()[1:5]}
    missing = [probe for probe in PROBES if probe not in nets]
    if missing:
        raise CharError(f"{cell}: schematic has no net {' '.join(missing)}")
    path = os.path.join(folder, f"{cell}.schematic.sp")
    with open(path, "w") as stream:
        stream.write(f"* run-time copy of {cell} from the kit schematic, for calibration only\n")
        stream.write(" ".join([".subckt", f"{cell}_char"] + pins + PROBES) + "\n")
        for line in devices:
            fields = line.split()
            params = [f for f in fields[6:] if not f.lower().startswith("w=")]
            stream.write(" ".join(["N" + fields[0]] + fields[1:6] + params) + "\n")
        stream.write(f".ends {cell}_char\n")
    return path


# Liberty reference

def liberty_block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise CharError("unbalanced Liberty group")


def liberty_table(group, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", group)
    if not match:
        raise CharError(f"no {name} table")
    table = liberty_block(group, match.start())
    axes = [[float(v) for v in re.search(rf'index_{n}\s*\("([^"]*)"\)', table).group(1).split(",")]
            for n in (1, 2)]
    rows = re.search(r"values\s*\((.*?)\);", table, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return axes, values


def liberty_path(cell, corner):
    threshold = VARIANTS[variant_of(cell)]
    return os.path.join(LIBERTY_DIR, f"asap7sc7p5t_SEQ_{threshold}_{CORNERS[corner]['liberty']}_nldm_220123.lib")


def liberty_clock_to_q(cell, corner, slew, load):
    """Clock-to-QN delays (rise, fall) in seconds at an index point of the kit's Liberty."""
    path = liberty_path(cell, corner)
    if not os.path.isfile(path):
        raise CharError(f"missing Liberty {path}")
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text)
    if not match:
        raise CharError(f"{cell} is not in {path}")
    cell_group = liberty_block(text, match.start())
    pin = liberty_block(cell_group, re.search(r"pin\s*\(\s*QN\s*\)", cell_group).start())
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        group = liberty_block(pin, timing.start())
        if re.search(r'related_pin\s*:\s*"CLK"', group) and re.search(r"timing_type\s*:\s*rising_edge", group):
            delays = {}
            for edge in ("rise", "fall"):
                (slews, loads), values = liberty_table(group, f"cell_{edge}")
                slew_ps, load_ff = round(slew * 1e12, 6), round(load * 1e15, 6)
                if slew_ps not in slews or load_ff not in loads:
                    raise CharError(f"slew {slew_ps} ps and load {load_ff} fF are not a Liberty index point")
                delays[edge] = values[slews.index(slew_ps)][loads.index(load_ff)] * 1e-12
            return delays
    raise CharError(f"{cell}: no rising_edge arc from CLK to QN in {path}")


# Simulator runs

class Runner:
    def __init__(self, jobs, timeout):
        self.slots = threading.Semaphore(jobs)
        self.timeout = timeout
        self.lock = threading.Lock()
        self.runs = 0
        self.failures = 0
        self.seconds = 0.0

    def run(self, path, text):
        folder = os.path.dirname(path)
        with open(path, "w") as stream:
            stream.write(text)
        with self.slots:
            begin = time.time()
            try:
                result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=folder,
                                        capture_output=True, text=True, timeout=self.timeout)
                log = result.stdout + result.stderr
                status = "" if result.returncode == 0 else f"exit {result.returncode}"
            except subprocess.TimeoutExpired as expired:
                log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                    else (expired.stdout or "")
                status = f"timeout after {self.timeout} s"
            elapsed = time.time() - begin
        for marker in ("Timestep too small", "simulation(s) aborted", "Transient op failed",
                       "no simulations run", "singular matrix"):
            if not status and marker in log:
                status = marker
        values = {}
        for name, value in re.findall(r"^(\w+)\s+=\s+([-+0-9.eE]+)\s*$", log, re.M):
            values[name] = float(value)
        if not status and "end" not in values:
            status = "no final value"
        with open(path[:-3] + ".log", "w") as stream:
            stream.write(log)
            stream.write(f"\n* status: {status or 'ok'}, {elapsed:.1f} s\n")
        with self.lock:
            self.runs += 1
            self.seconds += elapsed
            self.failures += bool(status)
        return values, status


def spiceinit(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as stream:
        stream.write(f"osdi {OSDI}\n")


def pwl(points):
    return "PWL(" + " ".join(f"{t!r} {v!r}" for t, v in points) + ")"


def clock_points(vdd, ramp, edges):
    level = 0.0
    points = [(0.0, level)]
    for start in edges:
        level_after = 0.0 if level else vdd
        points += [(start, level), (start + ramp, level_after)]
        level = level_after
    return points


class Setup:
    """Deck conditions shared by every event."""

    def __init__(self, args):
        self.period = args.period * 1e-12
        self.clock_ramp = args.clock_slew * 1e-12 / 0.8
        self.data_ramp = args.data_slew * 1e-12 / 0.8
        self.reset_ramp = args.reset_slew * 1e-12 / 0.8
        self.load = args.load * 1e-15
        self.build = args.build


SUPPLY_RAMP = 20e-12
FIRST_EDGE = 100e-12
STRETCH = 400e-12
SETTLE_FROM = 100e-12
JITTER = 0.037e-12
ATTEMPTS = 3
OPTIONS = ".options method=gear vntol=1e-9 chgtol=1e-17"


def deck_text(title, cell, corner, netlist, sources, connections, load, tstop, measures):
    condition = CORNERS[corner]
    vdd = condition["vdd"]
    pins = FAMILIES[family_of(cell)]
    nets = " ".join(connections.get(pin, pin.lower()) for pin in pins)
    lines = [f"* {title}",
             f".include {MODELS}/{condition['model']}",
             f".include {netlist}",
             f".temp {condition['temp']}",
             OPTIONS,
             f"VDD vdd 0 {pwl([(0, 0), (SUPPLY_RAMP, vdd)])}",
             "VSS vss 0 0"]
    lines += sources
    lines += [f"X1 {nets} mh ms sh ss clkn clkb {cell}_char",
              f"CL qn 0 {load!r}",
              f".tran 2p {tstop + 1e-12!r} uic",
              ".control"]
    lines += measures if "run" in measures else ["run"] + measures
    lines += [".endc", ".end", ""]
    return "\n".join(lines)


def crossing_measures(plus, minus, vdd, settled_after):
    """Latch and QN crossings, and the last values of both.

    The run stops once the latch is within 5% of its rails and QN has followed,
    after settled_after. The simulator crawls on some cells' floating stack
    nodes once the latch has resolved, and nothing after that point is used.
    """
    half, rail, low = vdd / 2, 0.95 * vdd, 0.05 * vdd
    settled = (f"(time > {settled_after!r}) * ((v({plus})-v({minus}) > {rail!r}) * (v(qn) < {low!r})"
               f" + (v({plus})-v({minus}) < {-rail!r}) * (v(qn) > {rail!r}))")
    return [f"Bsettled settled 0 V={settled}"], [
        "stop when v(settled) > 0.5",
        "run",
        f"let diff = v({plus})-v({minus})",
        f"meas tran tpos when diff={half!r} cross=last",
        f"meas tran tneg when diff={-half!r} cross=last",
        f"meas tran tq when v(qn)={half!r} cross=last",
        "let qend = v(qn)[length(diff)-1]",
        "let end = diff[length(diff)-1]",
        "print qend end"]


def outcome_of(values, threshold):
    """Side the latch resolved to (+1, -1) and when it last crossed, or 0 if it had not resolved by the end."""
    final = values["end"]
    if final > threshold:
        return 1, values.get("tpos")
    if final < -threshold:
        return -1, values.get("tneg")
    return 0, None


class Point:
    def __init__(self, offset, values, status, threshold):
        self.offset = offset
        self.status = status
        self.side, self.resolved = (0, None) if status else outcome_of(values, threshold)
        self.q_time = values.get("tq")
        self.values = values


def narrow(run, low, high, low_side, width):
    """Bracket search with three decks a round, run side by side.

    run(x) returns the point and the x it was run at. The search returns the
    balance, the width of the bracket left, and stops early on a deck that had
    not resolved by its end.
    """
    while high - low > width:
        trials = [low + (high - low) * k / 4 for k in (1, 2, 3)]
        with ThreadPoolExecutor(len(trials)) as pool:
            results = list(pool.map(run, trials))
        for point, x in results:
            if point.side == 0:
                return x, high - low
        bracket = [low, high]
        for point, x in results:
            if point.side != low_side:
                bracket[1] = x
                break
            bracket[0] = x
        low, high = bracket
    return (low + high) / 2, high - low


# Edge sweep (master and recovery)

class EdgeSweep:
    """A data or reset edge moved against the rising clock edge of a real clock."""

    def __init__(self, runner, setup, cell, corner, event, direction, netlist, attempt=0):
        self.runner, self.setup = runner, setup
        self.cell, self.corner, self.event, self.direction = cell, corner, event, direction
        self.netlist = netlist
        self.attempt = attempt
        self.vdd = CORNERS[corner]["vdd"]
        self.threshold = self.vdd / 2
        self.folder = os.path.join(setup.build, cell, corner, f"{event}_{direction}"
                                   + (f"_attempt{attempt + 1}" if attempt else ""))
        spiceinit(self.folder)
        self.count = 0
        self.lock = threading.Lock()
        ramp = setup.clock_ramp
        half = setup.period / 2
        self.edges = [FIRST_EDGE, FIRST_EDGE + half, FIRST_EDGE + 2 * half, FIRST_EDGE + 3 * half]
        self.clock_mid = self.edges[2] + ramp / 2
        self.end = self.edges[3]
        self.ramp = setup.reset_ramp if event == "recovery" else setup.data_ramp

    def name(self, label):
        with self.lock:
            self.count += 1
            return os.path.join(self.folder, f"{self.count:03d}_{label}.sp")

    def moving_source(self, name, node, offset, shift, fine):
        """Edge with its 50% point at offset + shift from the clock's.

        An offset moves the PWL corners. A fine deck keeps the corners where they
        are and subtracts the ramp's slope times the shift during the ramp,
        because the simulator's breakpoints move with the corners and their noise
        hides the sub-femtosecond steps near balance. Every deck near balance is
        fine, a shift of zero included, so that all take the same breakpoints.
        Shifts are kept within 1 ps, so the waveform differs from a moved ramp by
        under 3% of VDD at its corners.
        """
        vdd, ramp = self.vdd, self.ramp
        start = self.clock_mid + offset - ramp / 2
        if self.direction == "rise":
            points, slope = [(0, 0), (start, 0), (start + ramp, vdd)], vdd / ramp
        else:
            points, slope = [(0, 0), (SUPPLY_RAMP, vdd), (start, vdd), (start + ramp, 0)], -vdd / ramp
        if not fine:
            return [f"V{name} {node} 0 {pwl(points)}"]
        window = [(0, 0), (start, 0), (start + 1e-15, 1), (start + ramp, 1), (start + ramp + 1e-15, 0)]
        return [f"V{name}R {node}_ramp 0 {pwl(points)}",
                f"V{name}W {node}_window 0 {pwl(window)}",
                f"B{name} {node} 0 V=v({node}_ramp)-({slope * shift!r})*v({node}_window)"]

    def deck(self, offset, shift, label, locate=False, fine=True):
        """Deck ending where the clock starts to fall.

        Decks that locate the balance hold the clock high for STRETCH longer
        and end there. Up to the real falling edge they run the same circuit,
        and the latch has that much longer to show which side it took.
        """
        setup = self.setup
        edges, end = self.edges, self.end
        points = clock_points(self.vdd, setup.clock_ramp, edges)
        if locate:
            # The held clock keeps a corner where the real one starts to fall, so
            # that both decks take the same time steps up to there.
            end = self.end + STRETCH
            points = points[:-2] + [(self.edges[3], self.vdd), (self.edges[3] + STRETCH, self.vdd),
                                    (self.edges[3] + STRETCH + setup.clock_ramp, 0.0)]
        clock = f"VCLK clk 0 {pwl(points)}"
        if self.event == "recovery":
            sources = [clock] + self.moving_source("SET", "setn", offset, shift, fine)
            connections = {"D": "vss", "RESETN": "vdd", "SETN": "setn"}
        else:
            sources = [clock] + self.moving_source("D", "d", offset, shift, fine)
            connections = {"SE": "vss", "SI": "vss", "RESETN": "vdd", "SETN": "vdd"}
        monitor, measures = crossing_measures("ms", "mh", self.vdd, self.clock_mid + SETTLE_FROM)
        sources += monitor
        title = (f"{self.cell} {self.corner} {self.event} {self.direction}, edge at "
                 f"{(offset + shift) * 1e12:+.6f} ps from the clock ({offset!r} + {shift!r} s)"
                 + (", clock held high to locate the balance" if locate else ""))
        return self.name(label), deck_text(title, self.cell, self.corner, self.netlist, sources,
                                            connections, setup.load, end, measures)

    def evaluate(self, offset, shift, label, locate=False, fine=True):
        path, text = self.deck(offset, shift, label, locate, fine)
        values, status = self.runner.run(path, text)
        return Point(offset + shift, values, status, self.threshold)

    def require(self, point, what):
        if point.status:
            raise CharError(f"{self.cell} {self.corner} {self.event} {self.direction}: {what} failed "
                            f"({point.status})")
        return point

    def decide(self, offset, shift, label, fine, nudge):
        """A locating deck, moved by a nudge and run again if the simulator fails on it."""
        for attempt in range(3):
            moved = attempt * nudge
            point = self.evaluate(offset + (0 if fine else moved), shift + (moved if fine else 0), label, True, fine)
            if not point.status:
                return point, offset + (0 if fine else moved), shift + (moved if fine else 0)
        raise CharError(f"{self.cell} {self.corner} {self.event} {self.direction}: {label} deck failed "
                        f"three times ({point.status})")

    def balance(self):
        """Offset and shift of the balance point, and the width of the bracket left."""
        early, low, _ = self.decide(-150e-12, 0, "early", False, 5e-12)
        late, high, _ = self.decide(150e-12, 0, "late", False, -5e-12)
        if not early.side or not late.side or early.side == late.side:
            raise CharError(f"{self.cell} {self.corner} {self.event} {self.direction}: the edge at "
                            f"-150 and +150 ps does not change the outcome")
        self.capture = early.side

        def coarse(x):
            point, offset, _ = self.decide(x, 0, "coarse", False, (high - low) * 1e-3)
            return point, offset

        reference, _ = narrow(coarse, low, high, self.capture, 0.2e-12)
        reference += self.attempt * JITTER
        low, high = -0.5e-12, 0.5e-12
        for end, expected in ((low, self.capture), (high, -self.capture)):
            point, _, _ = self.decide(reference, end, "fine_end", True, -end / 50)
            if point.side != expected:
                raise CharError(f"{self.cell} {self.corner} {self.event}: fine bracket lost at {end!r}")

        def fine(x):
            point, _, shift = self.decide(reference, x, "fine", True, 1e-22)
            return point, shift

        shift, width = narrow(fine, low, high, self.capture, 1e-20)
        return reference, shift, width

    def sweep(self, exponents):
        reference, shift, self.bracket = self.balance()
        nominal = self.require(self.evaluate(-200e-12, 0, "nominal", False, False), "nominal deck")
        if nominal.side != self.capture or nominal.q_time is None:
            raise CharError(f"{self.cell} {self.corner} {self.event} {self.direction}: "
                            f"no output edge at a large offset")
        self.nominal_q = nominal.q_time - self.clock_mid
        jobs = []
        for sign, side in ((-1, "before"), (1, "after")):
            for exponent in exponents:
                delta = 10.0 ** -exponent
                if delta > 1.001e-12:
                    args = (reference + shift + sign * delta, 0.0, False)
                else:
                    args = (reference, shift + sign * delta, True)
                jobs.append((side, exponent, delta, args))
        with ThreadPoolExecutor(len(jobs)) as pool:
            points = list(pool.map(lambda job: self.evaluate(job[3][0], job[3][1], f"{job[0]}_{job[1]:g}",
                                                             False, job[3][2]), jobs))
        series = {"before": [], "after": []}
        for (side, exponent, delta, _), point in zip(jobs, points):
            expected = self.capture if side == "before" else -self.capture
            series[side].append(Sample(exponent, delta, point, expected, self.clock_mid, self.bracket))
        return series


class Sample:
    def __init__(self, exponent, delta, point, expected, origin, bracket):
        self.exponent, self.delta, self.point = exponent, delta, point
        self.close = delta < 10 * bracket
        self.failed = bool(point.status)
        self.right_side = point.side == expected
        self.unresolved = point.side == 0 and not self.failed
        self.quiet = self.right_side and point.resolved is None
        self.time = None if point.resolved is None else point.resolved - origin
        self.q_time = None if point.q_time is None else point.q_time - origin
        self.excess = None
        self.note = ""


# Slave latch

class SlaveSweep:
    """Slave storage node forced to a start voltage with the clock held low, then released."""

    RELEASE = 60e-12
    LENGTH = 1.2e-9

    def __init__(self, runner, setup, cell, corner, netlist):
        self.runner, self.setup, self.cell, self.corner, self.netlist = runner, setup, cell, corner, netlist
        self.vdd = CORNERS[corner]["vdd"]
        self.threshold = self.vdd / 2
        self.folder = os.path.join(setup.build, cell, corner, "slave")
        spiceinit(self.folder)
        self.count = 0
        self.lock = threading.Lock()
        self.end = self.RELEASE + self.LENGTH

    def evaluate(self, start, label):
        with self.lock:
            self.count += 1
            path = os.path.join(self.folder, f"{self.count:03d}_{label}.sp")
        sources = ["VCLK clk 0 0",
                   "VD d 0 0",
                   f"VF force 0 {start!r}",
                   f"VC hold 0 {pwl([(0, 1), (self.RELEASE, 1), (self.RELEASE + 1e-12, 0)])}",
                   "S1 force sh hold 0 release",
                   ".model release sw vt=0.5 vh=0 ron=10 roff=1e14"]
        connections = {"SE": "vss", "SI": "vss", "RESETN": "vdd", "SETN": "vdd"}
        monitor, measures = crossing_measures("sh", "ss", self.vdd, self.RELEASE + 20e-12)
        sources += monitor
        title = f"{self.cell} {self.corner} slave, start {start!r} V"
        values, status = self.runner.run(path, deck_text(title, self.cell, self.corner, self.netlist, sources,
                                                         connections, self.setup.load, self.end, measures))
        return Point(start, values, status, self.threshold)

    def decide(self, start, label, nudge):
        for attempt in range(3):
            point = self.evaluate(start + attempt * nudge, label)
            if not point.status:
                return point, start + attempt * nudge
        raise CharError(f"{self.cell} {self.corner} slave: {label} deck failed three times ({point.status})")

    def balance(self):
        low, high = 0.15 * self.vdd, 0.85 * self.vdd
        bottom, low = self.decide(low, "low", 0.01 * self.vdd)
        top, high = self.decide(high, "high", -0.01 * self.vdd)
        if bottom.side != -1 or top.side != 1:
            raise CharError(f"{self.cell} {self.corner} slave: starts at 15% and 85% of VDD do not resolve apart")
        return narrow(lambda x: self.decide(x, "bisect", 1e-14), low, high, -1, 1e-12)

    def sweep(self, exponents):
        centre, self.bracket = self.balance()
        self.balance_voltage = centre
        jobs = []
        for sign, side in ((-1, "below"), (1, "above")):
            for exponent in exponents:
                delta = 10.0 ** -exponent
                jobs.append((side, exponent, delta, centre + sign * delta))
        with ThreadPoolExecutor(len(jobs)) as pool:
            points = list(pool.map(lambda job: self.evaluate(job[3], f"{job[0]}_{job[1]:g}"), jobs))
        series = {"below": [], "above": []}
        for (side, exponent, delta, _), point in zip(jobs, points):
            series[side].append(Sample(exponent, delta, point, -1 if side == "below" else 1, self.RELEASE,
                                       self.bracket))
        return series


# Fits

class FitError(CharError):
    pass


def usable(samples):
    """Samples in order of shrinking offset, up to the first that leaves the trend.

    A quiet sample (the latch never left its start) stays in the list with no
    excess. The series ends at a sample that resolved to the wrong side, had
    not resolved by the end of the deck, or resolved no later than the one
    before it, because below that offset the sweep is at the simulator's
    numerical floor or past the clock's falling edge. A single such sample
    whose next one is back on the trend is dropped instead, since the
    simulator makes isolated jumps of that size.
    """
    kept = []
    last = None
    ordered = sorted(samples, key=lambda s: s.exponent)
    for index, sample in enumerate(ordered):
        if sample.failed:
            sample.note = f"failed run ({sample.point.status})"
            continue
        reason = ""
        if sample.close:
            reason = "within ten times the balance bracket"
        elif sample.unresolved:
            reason = "unresolved at the end of the deck"
        elif not sample.right_side:
            reason = "resolved to the wrong side"
        elif sample.quiet:
            sample.note = "quiet"
            kept.append(sample)
            continue
        elif last is not None and sample.time <= last:
            reason = "no later than the offset before it"
        following = ordered[index + 1] if index + 1 < len(ordered) else None
        if reason and not sample.close and not sample.unresolved and following is not None \
                and not following.failed and following.right_side and following.time is not None \
                and (last is None or following.time > last):
            sample.note = f"dropped, {reason} between two on the trend"
            continue
        if reason:
            sample.note = reason
            for rest in ordered[index + 1:]:
                rest.note = rest.note or f"after the end of the series ({reason})"
            break
        kept.append(sample)
        last = sample.time
    return kept


def shared_slope(series):
    numerator = denominator = 0.0
    for points in series.values():
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        numerator += sum((x - mean_x) * (y - mean_y) for x, y in points)
        denominator += sum((x - mean_x) ** 2 for x, _ in points)
    if denominator <= 0:
        raise FitError("the offsets of a side do not differ")
    return numerator / denominator


class Fit:
    pass


def fit_window(series, start_taus=3.0, min_points=4, min_decades=1.5, bend=0.3):
    """Shared tau and one intercept per side of excess = tau * ln(a / delta).

    series maps a side to (delta, excess) pairs in seconds. Points are used from
    start_taus * tau of excess on, with tau found by iteration. A side's deepest
    points are dropped while the slope from the point before differs from tau
    by more than the bend fraction, which is where the sweep bends away from the
    law near the simulator's floor.
    """
    data = {name: sorted((-math.log(delta), excess) for delta, excess in points if excess is not None)
            for name, points in series.items()}
    limit = {name: len(points) for name, points in data.items()}

    def selection(floor):
        chosen = {name: [(x, y) for x, y in points[:limit[name]] if y > floor] for name, points in data.items()}
        for name, points in chosen.items():
            decades = (points[-1][0] - points[0][0]) / math.log(10) if points else 0.0
            if len(points) < min_points or decades < min_decades - 1e-9:
                raise FitError(f"side {name}: {len(points)} points over {decades:.1f} decades of offset with "
                               f"excess above {floor * 1e12:.1f} ps, fewer than {min_points} over "
                               f"{min_decades:g} decades, so the sweep never enters the metastable window")
        return chosen

    chosen = selection(0.0)
    tau = shared_slope(chosen)
    for _ in range(100):
        if not tau > 0:
            raise FitError(f"excess does not grow as the offset shrinks (slope {tau * 1e12:.2f} ps), "
                           f"so the sweep never enters the metastable window")
        trimmed = False
        for name, points in chosen.items():
            (x0, y0), (x1, y1) = points[-2], points[-1]
            if abs((y1 - y0) / (x1 - x0) - tau) > bend * tau:
                limit[name] = data[name].index((x1, y1))
                trimmed = True
        updated = selection(start_taus * tau * (1 - 1e-9))
        if updated == chosen and not trimmed:
            break
        chosen = updated
        tau = shared_slope(chosen)
    else:
        raise FitError("the fit range does not settle")
    fit = Fit()
    fit.tau = tau
    fit.intercepts = {}
    residuals = []
    spread = 0.0
    for name, points in chosen.items():
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        fit.intercepts[name] = math.exp((mean_y - tau * mean_x) / tau)
        residuals += [y - (mean_y + tau * (x - mean_x)) for x, y in points]
        spread += sum((x - mean_x) ** 2 for x, _ in points)
    count = len(residuals)
    freedom = count - 1 - len(chosen)
    fit.rms = math.sqrt(sum(r * r for r in residuals) / count)
    fit.tau_error = math.sqrt(sum(r * r for r in residuals) / freedom / spread) if freedom > 0 else float("nan")
    fit.points = count
    fit.fit_from = min(y for points in chosen.values() for _, y in points)
    fit.fit_to = max(y for points in chosen.values() for _, y in points)
    return fit


def output_offset(samples, nominal):
    """Time from the latch crossing half VDD to QN's last crossing, from the three deepest samples.

    While the latch hovers, QN sits near but not at half VDD, on a side that
    depends on the cell. Only the side where QN crosses after the latch has
    resolved shows this time, so both sides are searched.
    """
    deep = [s for s in samples if s.time is not None and s.q_time is not None
            and s.q_time > max(s.time, nominal)]
    deep = sorted(deep, key=lambda s: s.exponent)[-3:]
    if not deep:
        raise FitError("no sample has a delayed output, so the sweep never enters the metastable window")
    gaps = sorted(s.q_time - s.time for s in deep)
    return gaps[len(gaps) // 2]


def analyse_edges(sweeps):
    """Fit of each direction's two sides with one tau; the direction with the larger tau stands for the event."""
    fits = {}
    for sweep, samples in sweeps:
        capture = usable(samples["before"])
        other = usable(samples["after"])
        offset = output_offset(capture + other, sweep.nominal_q)
        for kept in (capture, other):
            for sample in kept:
                if sample.time is not None:
                    sample.excess = sample.time + offset - sweep.nominal_q
        fit = fit_window({side: [(s.delta, s.excess) for s in kept]
                          for side, kept in (("before", capture), ("after", other))})
        fit.t0 = fit.intercepts["before"] + fit.intercepts["after"]
        fit.nominal = sweep.nominal_q
        fit.offset = offset
        fit.direction = sweep.direction
        fits[sweep.direction] = fit
    chosen = max(fits.values(), key=lambda f: f.tau)
    chosen.directions = fits
    return chosen


def analyse_slave(samples):
    series = {}
    references = []
    for side in ("below", "above"):
        kept = [s for s in usable(samples[side]) if s.time is not None]
        started = [s for s in kept if s.time > 0]
        if not started:
            raise FitError(f"side {side}: no start resolves, so the sweep never enters the metastable window")
        reference = started[0].time
        references.append(reference)
        for sample in started:
            sample.excess = sample.time - reference
        series[side] = [(s.delta, s.excess) for s in started]
    fit = fit_window(series)
    fit.t0 = None
    fit.nominal = sum(references) / len(references)
    return fit


def write_points(folder, series_by_name):
    with open(os.path.join(folder, "points.csv"), "w") as stream:
        stream.write("series,exponent,offset,latch_ps,qn_ps,excess_ps,note\n")
        for name, samples in series_by_name.items():
            for s in sorted(samples, key=lambda s: s.exponent):
                cells = [name, f"{s.exponent:g}", f"{s.delta:.3e}",
                         "" if s.time is None else f"{s.time * 1e12:.3f}",
                         "" if s.q_time is None else f"{s.q_time * 1e12:.3f}",
                         "" if s.excess is None else f"{s.excess * 1e12:.3f}", s.note]
                stream.write(",".join(cells) + "\n")


# Calibration against the Liberty

def calibrate(runner, setup, cell, corner, netlist):
    vdd = CORNERS[corner]["vdd"]
    folder = os.path.join(setup.build, cell, corner, "calibration")
    spiceinit(folder)
    ramp = CALIBRATION_SLEW / 0.8
    half = setup.period / 2
    edges = [FIRST_EDGE + n * half for n in range(5)]
    middles = [edge + ramp / 2 for edge in edges]
    rise_at, fall_at = middles[2] - 200e-12, middles[4] - 200e-12
    data = [(0, 0), (rise_at - ramp / 2, 0), (rise_at + ramp / 2, vdd),
            (fall_at - ramp / 2, vdd), (fall_at + ramp / 2, 0)]
    sources = [f"VCLK clk 0 {pwl(clock_points(vdd, ramp, edges))}", f"VD d 0 {pwl(data)}"]
    connections = {"SE": "vss", "SI": "vss", "RESETN": "vdd", "SETN": "vdd"}
    end = middles[4] + 300e-12
    measures = [f"meas tran tfall when v(qn)={vdd / 2!r} fall=1 td={edges[2]!r}",
                f"meas tran trise when v(qn)={vdd / 2!r} rise=1 td={edges[4]!r}",
                f"meas tran end find v(qn) at={end!r}"]
    title = f"{cell} {corner} calibration, clock slew 20 ps, load 1.44 fF, data 200 ps before the edge"
    text = deck_text(title, cell, corner, netlist, sources, connections, CALIBRATION_LOAD, end, measures)
    values, status = runner.run(os.path.join(folder, "calibration.sp"), text)
    if status or "tfall" not in values or "trise" not in values:
        raise CharError(f"{cell} {corner} calibration deck failed ({status or 'no output edge'})")
    liberty = liberty_clock_to_q(cell, corner, CALIBRATION_SLEW, CALIBRATION_LOAD)
    result = {}
    for edge, measured in (("fall", values["tfall"] - middles[2]), ("rise", values["trise"] - middles[4])):
        result[edge] = (measured, liberty[edge], 100.0 * (measured / liberty[edge] - 1))
    return result


def worse_edge(calibration):
    return max((error for _, _, error in calibration.values()), key=abs)


# Run

MASTER_EXPONENTS = [11.5 + 0.5 * n for n in range(16)]
FAR_EXPONENTS = [10 + 0.25 * n for n in range(5)]
SLAVE_EXPONENTS = [1.5 + 0.5 * n for n in range(18)]


def format_ps(value, digits=2):
    return f"{value * 1e12:.{digits}f}"


def table_header(args, calibrations):
    rerun = "make char" + (" CHAR_OPTIONS=--accept-calibration" if args.accept_calibration else "")
    lines = [
        f"# Generated by char/characterize.py. Rerun with '{rerun}' (outside CI, about half an hour).",
        "# Circuit simulator ngspice 45 with the kit's BSIM-CMG cards through OSDI; "
        "SS 7nm_SS.pm 0.63 V 100 C, TT 7nm_TT.pm 0.70 V 27 C.",
        "# TT runs at 27 C, not the TT Liberty's 25 C, because the installed compact model finds no "
        "operating point at 24 to 26 C.",
        f"# Clock {args.period:g} ps period, 50% duty, {args.clock_slew:g} ps 10-90% slew; data slew "
        f"{args.data_slew:g} ps; SETN release slew {args.reset_slew:g} ps; QN load {args.load:g} fF.",
        "# master: D edge against the rising clock edge; recovery: SETN release against it with D=0 "
        "and RESETN=1; slave: clock low, slave node started off balance.",
        "# Excess is fitted as tau*ln(a/offset) from 3 tau on, the master only up to the falling clock edge. "
        "t0_ps is a_before + a_after of the D direction with the larger tau.",
        "# nominal_ps: clock-to-QN at a 200 ps offset (master, recovery), or the slave's first resolution "
        "time after release that the fit measures from (slave).",
        f"# calibration_pct: worse edge of clock-to-QN against the kit's Liberty at 20 ps and 1.44 fF, "
        f"limit {CALIBRATION_LIMIT:g}%.",
    ]
    missed = sorted(f"{cell} {corner}" for (cell, corner), c in calibrations.items()
                    if abs(worse_edge(c)) > CALIBRATION_LIMIT)
    if missed:
        lines.append(f"# Calibration outside {CALIBRATION_LIMIT:g}%, recorded with --accept-calibration: "
                     + ", ".join(missed) + ".")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--events", nargs="+", default=["master", "slave", "recovery"],
                        choices=["master", "slave", "recovery"])
    parser.add_argument("--jobs", type=int, default=6, help="simulator processes at a time, at most 8")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per simulator run")
    parser.add_argument("--period", type=float, default=800.0, help="clock period, ps")
    parser.add_argument("--clock-slew", type=float, default=30.0, help="10-90%% clock slew, ps")
    parser.add_argument("--data-slew", type=float, default=30.0, help="10-90%% data slew, ps")
    parser.add_argument("--reset-slew", type=float, default=40.0, help="10-90%% SETN release slew, ps")
    parser.add_argument("--load", type=float, default=2.0, help="QN load, fF")
    parser.add_argument("--build", default="build/char")
    parser.add_argument("--table", default="char/tau_table.csv")
    parser.add_argument("--accept-calibration", action="store_true",
                        help="record a calibration outside the limit instead of stopping")
    parser.add_argument("--netlist", choices=["extracted", "schematic"], default="extracted",
                        help="the cell netlist; the schematic serves only --calibration-only")
    parser.add_argument("--calibration-only", action="store_true",
                        help="run the calibration decks alone, report each against the Liberty and stop")
    parser.add_argument("--far", action="store_true",
                        help="sweep offsets of 10 to 100 ps from balance only (the fit must refuse)")
    args = parser.parse_args(argv)
    if not 1 <= args.jobs <= 8:
        parser.error("--jobs is 1 to 8")
    if args.netlist == "schematic" and not args.calibration_only:
        parser.error("the schematic netlist serves only --calibration-only")
    for cell in args.cells:
        if cell not in CELLS:
            parser.error(f"unknown cell {cell}")

    try:
        check_setup()
    except CharError as error:
        print(f"FAIL setup: {error}")
        return 1

    setup = Setup(args)
    runner = Runner(args.jobs, args.timeout)
    netlist_folder = os.path.abspath(os.path.join(args.build, "netlist"))
    os.makedirs(netlist_folder, exist_ok=True)
    setup.build = os.path.abspath(args.build)
    failures = []
    netlists = {}
    for cell in args.cells:
        try:
            if args.netlist == "schematic":
                netlists[cell] = write_schematic_netlist(cell, netlist_folder)
                print(f"netlist {cell}: schematic", flush=True)
            else:
                netlists[cell], probes = write_netlist(cell, netlist_folder)
                print(f"netlist {cell}: " + " ".join(f"{p}={probes[p][0]}" for p in PROBES), flush=True)
        except CharError as error:
            failures.append(f"{cell} netlist: {error}")

    pairs = [(cell, corner) for corner in args.corners for cell in args.cells if cell in netlists]
    calibrations = {}
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {pair: pool.submit(calibrate, runner, setup, pair[0], pair[1], netlists[pair[0]])
                   for pair in pairs}
        for pair, future in futures.items():
            try:
                calibrations[pair] = future.result()
            except CharError as error:
                failures.append(f"{pair[0]} {pair[1]} calibration: {error}")
    cleared = []
    for pair in pairs:
        if pair not in calibrations:
            continue
        calibration = calibrations[pair]
        text = ", ".join(f"{edge} {m * 1e12:.1f} ps against {l * 1e12:.1f} ps ({e:+.1f}%)"
                         for edge, (m, l, e) in calibration.items())
        inside = abs(worse_edge(calibration)) <= CALIBRATION_LIMIT
        print(f"{'PASS' if inside else 'FAIL'} calibration {pair[0]} {pair[1]}: {text}", flush=True)
        if inside or args.accept_calibration:
            cleared.append(pair)
        else:
            failures.append(f"{pair[0]} {pair[1]} calibration outside {CALIBRATION_LIMIT:g}%")

    if args.calibration_only:
        for failure in failures:
            if "calibration outside" not in failure:
                print(f"FAIL {failure}")
        return 1 if any("calibration outside" not in f for f in failures) or len(calibrations) < len(pairs) else 0

    tasks = []
    for cell, corner in cleared:
        family = family_of(cell)
        if "master" in args.events:
            for direction in ("rise", "fall"):
                tasks.append((cell, corner, "master", direction))
        if "slave" in args.events and not args.far:
            tasks.append((cell, corner, "slave", None))
        if "recovery" in args.events and family == "DFFASRHQNx1" and not args.far:
            tasks.append((cell, corner, "recovery", "rise"))

    def perform(task):
        cell, corner, event, direction = task
        if event == "slave":
            sweep = SlaveSweep(runner, setup, cell, corner, netlists[cell])
            return sweep, sweep.sweep(SLAVE_EXPONENTS)
        if args.far:
            sweep = EdgeSweep(runner, setup, cell, corner, event, direction, netlists[cell])
            return sweep, sweep.sweep(FAR_EXPONENTS)

        # A sweep whose balance sits on one of the simulator's small jumps
        # ends early. It is run again from a reference moved by a fraction of
        # a picosecond, which moves the jumps, and its own sides must fit.
        for attempt in range(ATTEMPTS):
            sweep = EdgeSweep(runner, setup, cell, corner, event, direction, netlists[cell], attempt)
            samples = sweep.sweep(MASTER_EXPONENTS)
            try:
                analyse_edges([(sweep, samples)])
                return sweep, samples
            except FitError as error:
                write_points(sweep.folder, samples)
                print(f"retry {cell} {corner} {event} {direction}: attempt {attempt + 1}: {error}", flush=True)
        return sweep, samples

    results = {}
    with ThreadPoolExecutor(2 * args.jobs) as pool:
        futures = {task: pool.submit(perform, task) for task in tasks}
        for task, future in futures.items():
            try:
                results[task] = future.result()
                print(f"swept {' '.join(str(t) for t in task if t)}", flush=True)
            except CharError as error:
                failures.append(f"{' '.join(str(t) for t in task if t)}: {error}")

    rows = []
    summary = []
    for cell, corner in cleared:
        for event in ("master", "slave", "recovery"):
            keys = [t for t in tasks if t[:3] == (cell, corner, event)]
            if not keys:
                continue
            if any(key not in results for key in keys):
                continue
            try:
                if event == "slave":
                    sweep, samples = results[keys[0]]
                    fit = analyse_slave(samples)
                    write_points(sweep.folder, samples)
                else:
                    sweeps = [results[key] for key in keys]
                    try:
                        fit = analyse_edges(sweeps)
                    finally:
                        for sweep, samples in sweeps:
                            write_points(sweep.folder, samples)
            except FitError as error:
                failures.append(f"{cell} {corner} {event}: fit refused: {error}")
                print(f"FAIL fit {cell} {corner} {event}: {error}", flush=True)
                continue
            rows.append([cell, corner, event, format_ps(fit.tau), "" if fit.t0 is None else format_ps(fit.t0, 3),
                         str(fit.points), format_ps(fit.fit_from, 1), format_ps(fit.fit_to, 1),
                         format_ps(fit.nominal, 1), f"{worse_edge(calibrations[(cell, corner)]):+.1f}"])
            for part in getattr(fit, "directions", {"": fit}).values():
                label = f"{event} {part.direction}" if event != "slave" else event
                detail = (f"{cell} {corner} {label}: tau {part.tau * 1e12:.2f} +/- {part.tau_error * 1e12:.2f} ps, "
                          f"rms {part.rms * 1e12:.2f} ps, {part.points} points, excess "
                          f"{part.fit_from * 1e12:.1f} to {part.fit_to * 1e12:.1f} ps")
                if part.t0 is not None:
                    detail += (", a " + " ".join(f"{n} {v * 1e12:.4g} ps" for n, v in part.intercepts.items())
                               + f", T0 {part.t0 * 1e12:.4g} ps, nominal {part.nominal * 1e12:.1f} ps"
                               + f", latch to QN {part.offset * 1e12:.1f} ps"
                               + (" (in the table)" if part is fit and event == "master" else ""))
                summary.append(detail)
                print(detail, flush=True)

    os.makedirs(setup.build, exist_ok=True)
    with open(os.path.join(setup.build, "fits.txt"), "w") as stream:
        stream.write("\n".join(summary + [f"FAIL {f}" for f in failures]) + "\n")
    print(f"simulator: {runner.runs} runs, {runner.failures} failed, {runner.seconds / 60:.1f} process-minutes",
          flush=True)

    complete = not failures and len(rows) == sum(1 for t in tasks if t[3] != "fall")
    target = args.table if complete else os.path.join(setup.build, "tau_table.partial.csv")
    with open(target, "w") as stream:
        for line in table_header(args, {p: calibrations[p] for p in cleared}):
            stream.write(line + "\n")
        stream.write(",".join(TABLE_COLUMNS) + "\n")
        for row in rows:
            stream.write(",".join(row) + "\n")
    print(f"table {target}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
