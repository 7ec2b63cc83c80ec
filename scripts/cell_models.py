#!/usr/bin/env python3
"""Kit cell models for netlist simulation, in all three Vt flavours."""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.MULTILINE | re.DOTALL)
RVT_MODULE = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")


def read(path):
    with open(path) as stream:
        return stream.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="other model files, such as the macro's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit models its RVT cells only. LVT and SLVT cells have the same
    # function, so they get renamed copies, and the shared primitives are
    # written once.
    sources = sorted(glob.glob(os.path.join(args.kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"no RVT models in {args.kit_dir}")
        return 1
    texts = {path: read(path) for path in sources}
    primitives = {}
    for text in texts.values():
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for vt in ("R", "L", "SL"):
        for path, text in texts.items():
            parts.append(f"// {os.path.basename(path)}, {vt}")
            parts.append(RVT_MODULE.sub(rf"\1_ASAP7_75t_{vt}", PRIMITIVE.sub("", text)))

    # Taps and fillers have no model, and get an empty one
    defined = set(MODULE.findall("\n".join(parts)))
    for path in args.models:
        defined.update(MODULE.findall(read(path)))
    used = set()
    for path in args.netlist:
        text = read(path)
        defined.update(MODULE.findall(text))
        used.update(name for name in INSTANCE.findall(text) if name not in KEYWORDS)
    missing = sorted(used - defined)
    unknown = [name for name in missing if not PHYSICAL.match(name)]
    if unknown:
        print(f"no model for: {', '.join(unknown)}")
        return 1
    parts.extend(f"module {name};\nendmodule" for name in missing)

    with open(args.out, "w") as out:
        out.write("\n\n".join(parts) + "\n")
    print(f"models of {len(sources)} kit files in three flavours, {len(missing)} empty, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
