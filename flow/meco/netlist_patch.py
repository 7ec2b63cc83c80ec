#!/usr/bin/env python3
"""Apply a metal-only ECO patch (JSON) to a flat gate netlist, as text."""
import argparse
import json
import re
import sys

# Spare types and their masters
SPARES = {
    "INV": ("INVx2_ASAP7_75t_R", ["A"], "Y"),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"], "Y"),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "AND2": ("AND2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "OR2": ("OR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "AOI21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "XNOR2": ("XNOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "INVL": ("INVx2_ASAP7_75t_L", ["A"], "Y"),
    "BUFL": ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "NAND2L": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "NOR2L": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "AO22L": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    "SDFF": ("SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], "QN"),
    "ARFF": ("DFFASRHQNx1_ASAP7_75t_R", ["CLK", "D", "RESETN", "SETN"], "QN"),
}
FLOP_KINDS = {"SDFF": {"reg", "sync1", "sync2"}, "ARFF": {"reset"}}
TOP_KEYS = {"name", "reason", "rtl", "cells", "connect"}
CELL_KEYS = {"name", "type", "kind", "pins", "out", "near"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP_MASTER = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class PatchError(Exception):
    pass


def identifier(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in CONNECTION.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        instances[name.lstrip("\\").rstrip()] = (master, pins)
    return instances


def split_pin(reference):
    instance, slash, pin = reference.rpartition("/")
    if not slash or not instance or not pin:
        raise PatchError(f"'{reference}' is not INSTANCE/PIN")
    return instance, pin


def existing_pin(instances, reference):
    instance, pin = split_pin(reference)
    if instance not in instances:
        raise PatchError(f"no instance {instance} in the netlist")
    master, pins = instances[instance]
    if pin not in pins:
        raise PatchError(f"{instance} ({master}) has no connected pin {pin}")
    return pins[pin]


def check_patch(patch):
    unknown = set(patch) - TOP_KEYS
    missing = TOP_KEYS - set(patch)
    if unknown or missing:
        raise PatchError(f"top-level keys: unknown {sorted(unknown)}, missing {sorted(missing)}")
    if not isinstance(patch["reason"], str) or not patch["reason"].strip():
        raise PatchError("the patch gives no reason")
    names = set()
    for cell in patch["cells"]:
        if set(cell) - CELL_KEYS:
            raise PatchError(f"cell {cell.get('name')}: unknown keys {sorted(set(cell) - CELL_KEYS)}")
        name, kind = cell.get("name"), cell.get("type")
        if not name or name in names:
            raise PatchError(f"cell name '{name}' is empty or used twice")
        names.add(name)
        if kind not in SPARES:
            raise PatchError(f"cell {name}: no spare type {kind}")
        master, inputs, output = SPARES[kind]
        if cell.get("out") != output:
            raise PatchError(f"cell {name}: type {kind} drives {output}, not {cell.get('out')}")
        if kind in FLOP_KINDS:
            if cell.get("kind") not in FLOP_KINDS[kind]:
                raise PatchError(f"cell {name}: type {kind} needs kind in {sorted(FLOP_KINDS[kind])}")
            # Scan inputs stay tied here, because chains are stitched only in layout
            needed = [pin for pin in inputs if pin not in ("SE", "SI")]
            if kind == "SDFF" and ({"SE", "SI"} & set(cell["pins"])):
                raise PatchError(f"cell {name}: SE and SI come from the chain rules, not the patch")
            if not str(cell["pins"].get("CLK", "")).startswith("leaf-of:"):
                raise PatchError(f"cell {name}: CLK must be leaf-of:INSTANCE")
        else:
            if "kind" in cell:
                raise PatchError(f"cell {name}: kind is for flops only")
            needed = inputs
        given = set(cell["pins"])
        if given != set(needed):
            raise PatchError(f"cell {name}: pins {sorted(given)}, type {kind} takes {needed}")
        for pin, source in cell["pins"].items():
            if source.startswith("leaf-of:") and pin != "CLK":
                raise PatchError(f"cell {name}: leaf-of only drives CLK")
    pins_moved = set()
    for edit in patch["connect"]:
        if set(edit) != {"pin", "to"}:
            raise PatchError(f"connect entry {edit}: keys must be pin and to")
        if edit["pin"] in pins_moved:
            raise PatchError(f"{edit['pin']} is moved twice")
        pins_moved.add(edit["pin"])


def check_loops(patch):
    graph = {}
    for cell in patch["cells"]:
        if cell["type"] in FLOP_KINDS:
            continue
        graph[cell["name"]] = [source[5:] for source in cell["pins"].values() if source.startswith("cell:")]
    state = {}

    def visit(name, path):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            raise PatchError("combinational loop through " + " -> ".join(path + [name]))
        state[name] = "open"
        for source in graph.get(name, []):
            visit(source, path + [name])
        state[name] = "done"

    for name in graph:
        visit(name, [])


def apply_patch(text, patch, instance_names=None):
    instance_names = instance_names or {}
    check_patch(patch)
    check_loops(patch)
    instances = read_instances(text)
    cells = {cell["name"]: cell for cell in patch["cells"]}
    for name, instance in instance_names.items():
        if name not in cells:
            raise PatchError(f"--instance names no cell {name}")
        if instance in instances:
            raise PatchError(f"--instance {instance} is already in the netlist")
    for cell in patch["cells"]:
        if "near" in cell and cell["near"] not in instances:
            raise PatchError(f"cell {cell['name']}: near names no instance {cell['near']}")

    def net_of(source, consumer):
        if source == "tie0":
            return "1'b0"
        if source == "tie1":
            return "1'b1"
        if source.startswith("cell:"):
            name = source[5:]
            if name not in cells:
                raise PatchError(f"{consumer}: no new cell {name}")
            return identifier("meco_" + name)
        if source.startswith("pin:"):
            return existing_pin(instances, source[4:])[0]
        if source.startswith("leaf-of:"):
            instance = source[8:]
            if instance not in instances or not FLOP_MASTER.match(instances[instance][0]):
                raise PatchError(f"{consumer}: {instance} is no flip-flop in the netlist")
            return instances[instance][1]["CLK"][0]
        raise PatchError(f"{consumer}: source '{source}' is not pin:, cell:, leaf-of:, tie0 or tie1")

    # Connect edits, as text replacements from the end of the file backwards
    replacements = []
    for edit in patch["connect"]:
        instance, pin = split_pin(edit["pin"])
        old_net, start, end = existing_pin(instances, edit["pin"])
        if pin in OUTPUT_PINS:
            raise PatchError(f"{edit['pin']} is an output; connect moves sink pins only")
        if edit["to"].startswith("leaf-of:"):
            raise PatchError(f"{edit['pin']}: a clock leaf drives only a new flop's CLK")
        if instances[instance][0].startswith("DFF") and pin == "CLK":
            raise PatchError(f"{edit['pin']}: a clock pin is not moved by this patch format")
        new_net = net_of(edit["to"], edit["pin"])
        replacements.append((start, end, new_net.rstrip() + (" " if new_net.startswith("\\") else "")))
    for start, end, net in sorted(replacements, reverse=True):
        text = text[:start] + net + text[end:]

    # New nets and cells
    wires = []
    lines = []
    for cell in patch["cells"]:
        master, inputs, output = SPARES[cell["type"]]
        net = identifier("meco_" + cell["name"])
        wires.append(f"  wire {net};")
        connections = []
        for pin in inputs:
            if pin in ("SE", "SI"):
                source = "1'b0"
            else:
                source = net_of(cell["pins"][pin], cell["name"])
            connections.append(f"    .{pin}({source})")
        connections.append(f"    .{output}({net})")
        instance = instance_names.get(cell["name"], "spare_eco_" + cell["name"])
        lines.append(f"  {master} {identifier(instance)} (\n" + ",\n".join(connections) + "\n  );")

    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    end = text.rfind("endmodule")
    if not first_wire or end < 0:
        raise PatchError("the netlist has no wire declarations or no endmodule")
    text = text[:end] + "\n".join(lines) + ("\n" if lines else "") + text[end:]
    text = text[:first_wire.start()] + "\n".join(wires) + ("\n" if wires else "") + text[first_wire.start():]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch JSON")
    parser.add_argument("netlist", help="base netlist (Verilog)")
    parser.add_argument("output", help="patched netlist")
    # The equivalence checker pairs a new flop with its RTL register far
    # sooner when the two share a name, so a proof run may name them alike.
    parser.add_argument("--instance", action="append", default=[], metavar="CELL=NAME",
                        help="instance name for a new cell in place of spare_eco_CELL")
    arguments = parser.parse_args()
    instance_names = {}
    for item in arguments.instance:
        cell, equals, instance = item.partition("=")
        if not equals or not cell or not instance:
            parser.error(f"--instance {item}: expected CELL=NAME")
        instance_names[cell] = instance

    with open(arguments.patch) as stream:
        patch = json.load(stream)
    with open(arguments.netlist) as stream:
        text = stream.read()
    try:
        text = apply_patch(text, patch, instance_names)
    except PatchError as error:
        sys.exit(f"netlist_patch.py: {patch.get('name', arguments.patch)}: {error}")
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"{patch['name']}: {len(patch['cells'])} cells, {len(patch['connect'])} pins moved")


if __name__ == "__main__":
    main()
