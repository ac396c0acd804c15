# Stream the final DEF to GDS with the platform's layer map and the cells' own layouts
#
# klayout -zz -r flow/gds.py -rd def=DEF -rd gds=OUT -rd platform=DIR

import glob
import os
import sys

import pya

platform = platform  # noqa: F821, given by -rd
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "SL")]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_2048x39", "fakeram_256x64")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "SL")]

# The technology's LEF paths count from the DEF's folder, so they are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds
config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.top_cell()

# Every standard cell must come from its GDS; only the macros, which ship no
# layout, keep their LEF view.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() and not name.startswith("fakeram"):
        missing.append(name)
if missing:
    print("cells without layout: " + " ".join(missing))
    sys.exit(1)

options_out = pya.SaveLayoutOptions()
options_out.format = "GDS2"
layout.write(gds, options_out)  # noqa: F821
print(f"wrote {gds}: top cell {top.name}, {len(placed)} cells and vias placed in it")  # noqa: F821
