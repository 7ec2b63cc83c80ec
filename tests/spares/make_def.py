#!/usr/bin/env python3
"""Small placed DEF with two spare clusters beside a few clocked flops, good or with one planted fault."""

import argparse
import sys

GATES = ["INV", "BUF", "NAND2", "NOR2", "AND2", "OR2", "AOI21", "OAI21", "AO22", "AOI22", "XOR2", "XNOR2",
         "INVL", "BUFL", "NAND2L", "NOR2L", "AO22L"]
MASTERS = {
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
FAULTS = ("none", "setn-low", "output-load", "design-on-tie", "other-cluster", "no-tiehi", "used", "unparsed",
          "no-spares", "floating")


def build(fault):
    components = []
    nets = {}
    x = 1080

    def place(name, master, row):
        nonlocal x
        components.append(f"- {name} {master} + PLACED ( {x} {270 * row} ) {'N' if row % 2 == 0 else 'FS'} ;")
        x += 1404

    # Design logic: a clock buffer and three flops on one leaf, and an inverter
    place("clock_buffer", "BUFx2_ASAP7_75t_R", 0)
    nets["clk"] = [("PIN", "clk"), ("clock_buffer", "A")]
    nets["clock_leaf"] = [("clock_buffer", "Y")]
    for index in range(3):
        place(f"state_{index}", "SDFHx1_ASAP7_75t_R", 0)
        nets["clock_leaf"].append((f"state_{index}", "CLK"))
        nets[f"state_{index}_q"] = [(f"state_{index}", "QN")]
    place("state_inverter", "INVx2_ASAP7_75t_R", 0)
    nets["state_0_q"].append(("state_inverter", "A"))
    nets["state_inverter_y"] = [("state_inverter", "Y"), ("state_1", "D")]

    # Spare clusters
    clusters = [] if fault == "no-spares" else ["c000", "c001"]
    for row, cluster in enumerate(clusters, 1):
        x = 1080
        low, high = f"spare_{cluster}_tielo", f"spare_{cluster}_tiehi"
        place(f"spare_{cluster}_TIELO", "TIELOx1_ASAP7_75t_R", row)
        nets[low] = [(f"spare_{cluster}_TIELO", "L")]
        nets[high] = []
        if not (fault == "no-tiehi" and cluster == "c001"):
            place(f"spare_{cluster}_TIEHI", "TIEHIx1_ASAP7_75t_R", row)
            nets[high].append((f"spare_{cluster}_TIEHI", "H"))
        for kind in GATES + ["SDFF", "ARFF"]:
            name = f"spare_{cluster}_{kind}_0"
            master, inputs, _ = MASTERS[kind]
            place(name, master, row)
            for pin in inputs:
                nets[high if kind == "ARFF" and pin == "SETN" else low].append((name, pin))

    def move(terminal, old, new):
        nets[old].remove(terminal)
        nets.setdefault(new, []).append(terminal)

    if fault == "setn-low":
        move(("spare_c001_ARFF_0", "SETN"), "spare_c001_tiehi", "spare_c001_tielo")
    elif fault == "output-load":
        nets["spare_c000_NAND2_0_y"] = [("spare_c000_NAND2_0", "Y"), ("state_2", "D")]
    elif fault == "design-on-tie":
        nets["spare_c000_tielo"].append(("state_2", "SE"))
    elif fault == "other-cluster":
        move(("spare_c001_AO22_0", "B2"), "spare_c001_tielo", "spare_c000_tielo")
    elif fault == "floating":
        nets["spare_c000_tielo"].remove(("spare_c000_XOR2_0", "B"))
    elif fault == "used":
        # An inverter made of a NAND2 with B held high, into a spare flop on the leaf
        move(("spare_c000_NAND2_0", "A"), "spare_c000_tielo", "state_2_q")
        move(("spare_c000_NAND2_0", "B"), "spare_c000_tielo", "spare_c000_tiehi")
        nets["spare_c000_NAND2_0_y"] = [("spare_c000_NAND2_0", "Y")]
        move(("spare_c000_SDFF_0", "D"), "spare_c000_tielo", "spare_c000_NAND2_0_y")
        move(("spare_c000_SDFF_0", "CLK"), "spare_c000_tielo", "clock_leaf")
        nets["spare_c000_SDFF_0_q"] = [("spare_c000_SDFF_0", "QN"), ("state_2", "SI")]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_test ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 2000 ) ;"]
    for row in range(4):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {270 * row} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO 600 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    {line}" for line in components]
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 0 500 ) E ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, terminals in nets.items():
        # Four connections a line, as OpenROAD folds long nets
        text = [f"    - {name}"]
        for start in range(0, len(terminals), 4):
            text.append("      " + " ".join(f"( {comp} {pin} )" for comp, pin in terminals[start:start + 4]))
        if fault == "unparsed" and name == "spare_c000_tiehi":
            text.append("      MUSTJOIN ( spare_c000_ARFF_0 SETN )")
        text.append("      + USE SIGNAL ;")
        lines += text
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as stream:
        stream.write(build(args.fault))
    return 0


if __name__ == "__main__":
    sys.exit(main())
