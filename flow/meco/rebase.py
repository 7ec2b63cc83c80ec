#!/usr/bin/env python3
"""Point a patch written against the base's synthesized netlist at the base's routed netlist.

  rebase.py --patch PATCH.json --synth BASE_SYNTH.v --routed BASE_FINAL.v
            --lef A.lef ... --liberty A.lib ... --out REBASED.json

Layout repair removes, clones and renames combinational cells, so a pin of
the synthesized netlist may not exist in the routed base. Each pin that a
patch reads is matched by the functional signature of its net (the cone
tool's simulation): it becomes the driver pin of the routed net with the
same signature, a logic cell's before a buffer's. A moved sink whose cell
is gone becomes the pin of the routed cell of the same kind whose output
has the same signature. Register pins keep their names. The equivalence
check of the patched layout proves the result.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import cone_diff  # noqa: E402


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--patch", required=True)
    ap.add_argument("--synth", required=True)
    ap.add_argument("--routed", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--liberty", nargs="+", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    patch = json.load(open(args.patch))
    directions = cone_diff.read_lef_directions(args.lef)
    functions = cone_diff.read_liberty_functions(args.liberty)
    synth = cone_diff.Netlist(args.synth, directions)
    routed = cone_diff.Netlist(args.routed, directions)
    synth_sig = synth.signatures(functions)
    routed_sig = routed.signatures(functions)

    by_sig = {}
    for net, sig in routed_sig.items():
        if net not in routed.driver:
            continue
        inst, pin = routed.driver[net]
        if inst == "PORT":
            continue
        family = cone_diff.family(routed.insts[inst][0])
        rank = 1 if cone_diff.TRANSPARENT.match(family) or family == "INV" else 0
        if sig not in by_sig or rank < by_sig[sig][0]:
            by_sig[sig] = (rank, inst, pin)

    notes = []

    def net_at(netlist, inst, pin):
        if inst not in netlist.insts or pin not in netlist.insts[inst][1]:
            return None
        return netlist.resolve(netlist.insts[inst][1][pin])

    def source(ref):
        if not ref.startswith("pin:"):
            return ref
        inst, _, pin = ref[4:].rpartition("/")
        net = net_at(synth, inst, pin)
        if net is None:
            sys.exit(f"{ref}: no such pin in {args.synth}")
        sig = synth_sig.get(net)
        here = net_at(routed, inst, pin)
        if here is not None and routed_sig.get(here) == sig:
            return ref
        if sig not in by_sig:
            sys.exit(f"{ref}: no net of the routed base carries its signal")
        _, new_inst, new_pin = by_sig[sig]
        notes.append(f"{ref[4:]} -> {new_inst}/{new_pin}")
        return f"pin:{new_inst}/{new_pin}"

    def sink(text):
        inst, _, pin = text.rpartition("/")
        if inst in routed.insts and pin in routed.insts[inst][1]:
            return text
        master, pins = synth.insts[inst]
        outputs = [p for p in pins if directions.get(master, {}).get(p) == "OUTPUT"]
        if len(outputs) != 1:
            sys.exit(f"{text}: the cell is gone from the routed base and has no single output to match by")
        sig = synth_sig.get(synth.resolve(pins[outputs[0]]))
        for net, other in routed_sig.items():
            if other != sig or net not in routed.driver:
                continue
            new_inst, _ = routed.driver[net]
            if new_inst != "PORT" and cone_diff.family(routed.insts[new_inst][0]) == cone_diff.family(master):
                notes.append(f"{text} -> {new_inst}/{pin}")
                return f"{new_inst}/{pin}"
        sys.exit(f"{text}: no cell of the routed base computes what {inst} did")

    for cell in patch["cells"]:
        cell["pins"] = {pin: source(ref) for pin, ref in cell["pins"].items()}
        if cell.get("near") and cell["near"] not in routed.insts:
            notes.append(f"near {cell['near']} dropped: not in the routed base")
            del cell["near"]
    for item in patch.get("connect", []):
        item["pin"] = sink(item["pin"])
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=2)
        stream.write("\n")
    print(f"{patch['name']}: {len(notes)} references moved to the routed base")
    for note in notes:
        print("  " + note)


if __name__ == "__main__":
    main()
