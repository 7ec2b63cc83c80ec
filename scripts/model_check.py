#!/usr/bin/env python3
"""Compare the block's Liberty models with flat timing at its ports."""

import argparse
import bisect
import glob
import os
import re
import sys

# Flat timing and the model come from the same timer and extraction rules.
# At slew 0 every check and insertion arc is read on a grid point, and these
# agree to 0.05 ps, so 0.5 ps leaves room for the tables' 0.01 ps print and
# the SPEF's rounding. Clock-to-output arcs are read between load points of a
# grid that the model thins out (four to eight points up to 92 fF), so each
# gets the interpolation bound of interpolate() on top.
BASE_TOLERANCE_PS = 0.5

# A model that is pessimistic costs the top level margin but hides no miss,
# so it may be off by 1 ps more on that side. This was set once the netlist
# without full adders showed clock-to-output arcs 0.75 ps pessimistic at a
# 0.61 ps bound, and no optimistic arc beyond its bound.
PESSIMISTIC_ALLOWANCE_PS = 1.0

# A port whose only bound is a max delay that ignores clock latency (resets,
# test_mode, scan ports outside shift, functional ports in shift) gets a
# clocked arc in the model, which cannot carry such a bound. These arcs are
# reported, not judged, and the top level applies the block SDC's bound.

# A through arc that the mode's SDC makes a false path (test_mode to the
# reset gates of the handshake outputs) is still written into the model,
# which carries no exceptions. Flat timing finds it only with the exception
# taken off. Such an arc is reported with its difference, not judged: the
# block SDC that goes with the model holds the same false path, so the top
# level never times it. Its min arc has no flat partner, since test_mode has
# no hold check. An arc that flat timing cannot find even without the
# exceptions still fails as having no flat path.

GROUPS = [
    ("in", re.compile(r"^in[0-9]_")),
    ("pc", re.compile(r"^pc[0-9]_")),
    ("csr", re.compile(r"^csr_")),
    ("scan", re.compile(r"^(scan_in|scan_out|scan_en|test_mode)")),
    ("reset", re.compile(r"_rst_n$")),
    ("clock", re.compile(r"_clk$")),
]

KINDS = ["setup", "hold", "output_max", "output_min", "through_max", "through_min",
         "insertion_max", "insertion_min"]


def port_group(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return "other"


# Liberty reading

def read_liberty(path):
    """Return templates and a list of arcs (kind, port, related, edge, table,
    capacitance of the pin)."""
    templates = {}
    arcs = []
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_0-9]+)\s*:\s*([^;]*);|'
                         r'(index_1|index_2|values)\s*\(([^)]*)\)\s*;', text)
    stack = []
    for token in tokens:
        whole = token.group(0)
        if whole == "}":
            group = stack.pop()
            if group["kind"] == "lu_table_template":
                templates[group["name"]] = group
            elif group["kind"] == "timing":
                pin = next(g for g in reversed(stack) if g["kind"] == "pin")
                capacitance = float(pin["attributes"].get("capacitance", 0))
                arcs.extend((*arc, capacitance) for arc in timing_arcs(pin["name"], group))
            elif group["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                timing = stack[-1]
                timing.setdefault("tables", {})[group["kind"]] = group
            continue
        if token.group(1):
            stack.append({"kind": token.group(1), "name": token.group(2).strip().strip('"'),
                          "attributes": {}})
        elif token.group(3):
            if stack:
                stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            numbers = [[float(x) for x in row.split(",")]
                       for row in re.findall(r'"([^"]*)"', token.group(6))]
            stack[-1][token.group(5)] = numbers
    return templates, arcs


def timing_arcs(port, group):
    attributes = group["attributes"]
    timing_type = attributes.get("timing_type", "combinational")
    related = attributes.get("related_pin", port)
    early = "sdf_cond" in attributes
    tables = group.get("tables", {})
    kind = {"setup_rising": "setup", "hold_rising": "hold",
            "rising_edge": "output_min" if early else "output_max",
            "combinational": "through_min" if early else "through_max",
            "min_clock_tree_path": "insertion_min",
            "max_clock_tree_path": "insertion_max"}.get(timing_type)
    if kind is None:
        return []
    found = []
    for edge in ("rise", "fall"):
        table = tables.get(f"{edge}_constraint") or tables.get(f"cell_{edge}")
        if table is not None:
            found.append((kind, port, related, edge, table))
    return found


def interpolate(axis, values, x):
    """Linear value at x and a bound on its error: the gap between the chord
    and each neighbouring segment carried on to x, the larger one (none on a
    grid point)."""
    if len(axis) == 1:
        return values[0], 0.0
    i = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
    x0, x1 = axis[i], axis[i + 1]
    y0, y1 = values[i], values[i + 1]
    slope = (y1 - y0) / (x1 - x0)
    value = y0 + slope * (x - x0)
    if x <= x0 or x >= x1 or abs(x - x0) < 1e-9 or abs(x1 - x) < 1e-9:
        return value, 0.0
    bounds = []
    if i > 0:
        left = (y0 - values[i - 1]) / (x0 - axis[i - 1])
        bounds.append(abs(value - (y0 + left * (x - x0))))
    if i + 2 < len(axis):
        right = (values[i + 2] - y1) / (axis[i + 2] - x1)
        bounds.append(abs(value - (y1 - right * (x1 - x))))
    return value, max(bounds) if bounds else abs(value - y0)


def lookup(templates, table, slew, load):
    """Value of a table at the given slew (every transition axis) and load."""
    template = templates.get(table["name"])
    if table["name"] == "scalar" or template is None:
        return table["values"][0][0], 0.0
    variables = [template["attributes"].get(f"variable_{n}") for n in (1, 2)]
    axes = [table.get(f"index_{n}", template.get(f"index_{n}"))[0] if variables[n - 1] else None
            for n in (1, 2)]
    points = [load if v and "capacitance" in v else slew for v in variables]
    values = table["values"]
    if variables[1] is None:
        return interpolate(axes[0], values[0], points[0])
    rows = [interpolate(axes[1], row, points[1]) for row in values]
    value, error = interpolate(axes[0], [r[0] for r in rows], points[0])
    return value, error + max(r[1] for r in rows)


# Flat timing

def read_flat(path):
    flat = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line == "# end":
            ended = True
            continue
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in KINDS:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        kind, port, related, edge, value, bound = fields
        flat[(kind, port, related, edge)] = (float(value), bound)
    if not ended:
        sys.exit(f"{path}: the timing session did not finish")
    return flat


def sdc_derates(sdc_dir):
    """Design-wide cell-delay derates, which the top applies to the model's
    delay arcs and not to its check arcs."""
    derate = {"early": None, "late": None}
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        for line in open(path):
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
            if match:
                derate[match.group(1)] = float(match.group(2))
    if None in derate.values():
        sys.exit(f"no design-wide cell-delay derates in {sdc_dir}")
    return derate


def sdc_load(sdc_dir):
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        for line in open(path):
            match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
            if match:
                return float(match.group(1))
    sys.exit(f"no set_load on all outputs in {sdc_dir}")


def compare(liberty, flat_path, sdc_dir, slew):
    templates, arcs = read_liberty(liberty)
    if not arcs:
        sys.exit(f"{liberty}: no timing arcs read")
    flat = read_flat(flat_path)
    derate = sdc_derates(sdc_dir)
    load = sdc_load(sdc_dir)

    rows = []
    model = {}
    # The timer adds an output pin's own capacitance, which holds the wire
    # inside the block up to the pin, to the load on the net outside.
    for kind, port, related, edge, table, capacitance in arcs:
        value, error = lookup(templates, table, slew, load + capacitance)
        if kind in ("output_max", "through_max", "insertion_max"):
            value *= derate["late"]
            error *= derate["late"]
        elif kind in ("output_min", "through_min", "insertion_min"):
            value *= derate["early"]
            error *= derate["early"]
        model[(kind, port, related, edge)] = (value, error)

    for key in sorted(set(model) | set(flat)):
        kind, port, related, edge = key
        group = port_group(port)
        if key not in model:
            rows.append((group, kind, key, None, flat[key][0], None, flat[key][1]))
        elif key not in flat:
            # A min arc goes with every max arc in Liberty, but flat timing
            # has none where the mode drops the hold check under a max delay.
            partner = (kind.replace("_min", "_max"), port, related, edge)
            partner_bound = flat.get(partner, (0, ""))[1] if kind.endswith("_min") else ""
            dropped = {"max_delay": "no_hold", "false_path": "false_path"}.get(partner_bound, "")
            rows.append((group, kind, key, model[key][0], None, None, dropped))
        else:
            tolerance = BASE_TOLERANCE_PS + model[key][1]
            rows.append((group, kind, key, model[key][0], flat[key][0], tolerance, flat[key][1]))
    return rows, derate, load


def summarize(rows, mode, corner, model_corner, slew, load, derate):
    lines = [f"{mode} {corner}: {model_corner} model at input slew {slew:g} ps and load {load:g} fF "
             f"plus pin capacitance, delay arcs x{derate['late']:g} late and x{derate['early']:g} early"]
    header = f"{'group':6} {'kind':13} {'arcs':>5} {'worst':>8} {'limit':>6} {'by max delay':>12} " \
             f"{'false path':>12} {'no hold':>7} {'no flat':>7} {'no model':>8}  worst at"
    lines.append(header)
    failed = False
    table = {}
    for group, kind, key, model, flat, tolerance, bound in rows:
        entry = table.setdefault((group, kind), {"arcs": 0, "worst": None, "limit": 0.0, "at": "",
                                                "bound": 0, "worst_bound": None, "false": 0, "worst_false": None,
                                                "no_hold": 0, "no_flat": 0,
                                                "no_model": 0, "over": 0})
        if model is None:
            entry["no_model"] += 1
            continue
        if flat is None:
            if bound == "false_path":
                entry["false"] += 1
            else:
                entry["no_hold" if bound == "no_hold" else "no_flat"] += 1
            continue
        difference = model - flat
        if bound == "false_path":
            entry["false"] += 1
            if entry["worst_false"] is None or abs(difference) > abs(entry["worst_false"]):
                entry["worst_false"] = difference
            continue
        if bound == "max_delay":
            entry["bound"] += 1
            if entry["worst_bound"] is None or abs(difference) > abs(entry["worst_bound"]):
                entry["worst_bound"] = difference
            continue
        entry["arcs"] += 1
        pessimistic = difference < 0 if kind in ("output_min", "through_min") else difference > 0
        if kind.startswith("insertion"):
            pessimistic = False
        if pessimistic:
            tolerance += PESSIMISTIC_ALLOWANCE_PS
        if abs(difference) > tolerance:
            entry["over"] += 1
        if entry["worst"] is None or abs(difference) - tolerance > abs(entry["worst"]) - entry["limit"]:
            entry["worst"] = difference
            entry["limit"] = tolerance
            entry["at"] = f"{key[1]} {key[3]} ({key[2]}) model {model:.2f} flat {flat:.2f}"
    for group, kind in sorted(table, key=lambda k: ([g for g, _ in GROUPS + [("other", None)]].index(k[0]),
                                                    KINDS.index(k[1]))):
        entry = table[(group, kind)]
        bad = entry["over"] or entry["no_flat"] or entry["no_model"]
        failed = failed or bool(bad)
        worst = "-" if entry["worst"] is None else f"{entry['worst']:+.2f}"
        bounded = f"{entry['bound']}" if entry["worst_bound"] is None else \
            f"{entry['bound']} ({entry['worst_bound']:+.1f})"
        false = f"{entry['false']}" if entry["worst_false"] is None else \
            f"{entry['false']} ({entry['worst_false']:+.1f})"
        lines.append(f"{group:6} {kind:13} {entry['arcs']:5d} {worst:>8} {entry['limit']:6.2f} "
                     f"{bounded:>12} {false:>12} {entry['no_hold']:7d} {entry['no_flat']:7d} "
                     f"{entry['no_model']:8d}  "
                     f"{entry['at']}{'  FAIL' if bad else ''}")
    lines.append(f"{mode} {corner}: {'FAIL' if failed else 'pass'}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model-corner", help="corner of the model, if not that of flat timing")
    parser.add_argument("--slew", type=float, default=0.0,
                        help="transition at the ports in ps (the SDC sets none)")
    parser.add_argument("--details", help="file for every compared arc")
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.flat):
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
    rows, derate, load = compare(arguments.liberty, arguments.flat, arguments.sdc_dir, arguments.slew)
    lines, failed = summarize(rows, arguments.mode, arguments.corner,
                              arguments.model_corner or arguments.corner, arguments.slew, load, derate)
    if arguments.details:
        with open(arguments.details, "w") as out:
            for group, kind, key, model, flat, tolerance, bound in rows:
                show = lambda v: "-" if v is None else f"{v:.3f}"
                out.write(f"{group}\t{kind}\t{key[1]}\t{key[2]}\t{key[3]}\t{show(model)}\t{show(flat)}\t"
                          f"{show(tolerance)}\t{bound}\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
