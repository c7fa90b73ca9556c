# klayout -b -r tests/own/tm2_lines.py -rd out=DIR
# writes three TopMetal2 layouts for scripts/tm2_wide_space.py, each two lines 200 um long side by side:
# 10 um lines 3.33 um apart (close.gds, which breaks TM2.bR of the SG13G2 Layout Rules), 10 um lines
# 10 um apart (spaced.gds) and 4 um lines 3.33 um apart (narrow.gds, which the rule does not judge), the last
# with a 10 um line 20 um above them, so that the check has a wide part to judge
import os
import pya

TOPMETAL2 = (134, 0)
os.makedirs(out, exist_ok=True)

for name, width, space in (("close", 10.0, 3.33), ("spaced", 10.0, 10.0), ("narrow", 4.0, 3.33)):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    shapes = cell.shapes(layout.layer(*TOPMETAL2))
    shapes.insert(pya.DBox(0.0, 0.0, 200.0, width))
    shapes.insert(pya.DBox(0.0, width + space, 200.0, 2 * width + space))
    if name == "narrow":
        shapes.insert(pya.DBox(0.0, 2 * width + space + 20.0, 200.0, 2 * width + space + 30.0))
    layout.write(os.path.join(out, name + ".gds"))
