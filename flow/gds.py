# Routed DEF and the kit's cell layouts merged into one GDS (run in klayout -zz)
#
# KLayout ends a script that calls sys.exit with status 0, so every fault
# is raised as an exception, which ends it with 1.

import os
import re

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
def_file = os.path.abspath(os.environ["GDS_DEF"])
gds_out = os.path.abspath(os.environ["GDS_OUT"])

# Cells allowed without a layout: the register file macro ships none
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", r"^fakeregfile_.*$"))

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# The kit's technology file gives the layer map and the DEF reader's
# settings. Its LEF path counts from the DEF's folder, so every LEF is
# named here with its full path, or the vias would be lost.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    raise RuntimeError(f"expected one top cell in {def_file}, found {len(top_cells)}")
top = top_cells[0]

# Macros named in the LEFs are the cells whose layouts come from the kit
macro_names = set()
for lef in lef_files:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro_names.add(words[1])

library = pya.Layout()
for gds in cell_gds:
    library.read(gds)
if library.dbu != layout.dbu:
    raise RuntimeError(f"cell GDS database unit {library.dbu} differs from the DEF's {layout.dbu}")

replaced = 0
empty = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macro_names:
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif allow_empty.match(cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)))

layout.write(gds_out)
print(f"{top.name}: {replaced} cells from the kit's GDS, left empty: {' '.join(sorted(empty)) or 'none'}")
print(f"wrote {gds_out}")
