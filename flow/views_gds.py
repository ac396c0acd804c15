# Reads the hand-off GDS back and holds its top cell to the abstract's outline
#
# klayout -zz -r flow/views_gds.py -rd gds=GDS -rd lef=LEF -rd design=NAME -rd report=FILE

import re
import sys

import pya

gds_file = gds  # noqa: F821, given by -rd
lef_file = lef  # noqa: F821
report_file = report  # noqa: F821
design_name = design  # noqa: F821

with open(lef_file) as lef_text:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text.read())
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else pya.DBox()

# The outline must match the abstract to the database unit.
matches = tops == [design_name] and box.left == 0 and box.bottom == 0 \
    and abs(box.right - width) <= layout.dbu and abs(box.top - height) <= layout.dbu
verdict = "PASS" if matches else "FAIL"
line = f"{verdict} gds_outline top cells {' '.join(tops)}, {box.width():.3f} x {box.height():.3f} um against the LEF's {width:.3f} x {height:.3f}"
with open(report_file, "w") as output:
    output.write(line + "\n")
print(line)
sys.exit(0 if matches else 1)
