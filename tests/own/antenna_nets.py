# klayout -b -r tests/own/antenna_nets.py -rd out=DIR
import os
import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def net(cell, layout, driver_on_metal1):
    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))

    # receiving gate of 0.13 um2, its poly taken to a contact on the field
    box(ACTIV, 0, 0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.6)
    box(GATPOLY, 0.35, 1.3, 0.65, 1.6)
    box(CONT, 0.42, 1.37, 0.58, 1.53)

    # 32 um2 of Metal1, a ratio of 246
    box(METAL1, 0.4, 1.3, 160.4, 1.5)

    # driver drain of 3 um2
    box(ACTIV, 159.5, 10.0, 161.0, 12.0)
    box(CONT, 160.12, 11.0, 160.28, 11.16)
    box(METAL1, 160.0, 10.9, 160.4, 11.5)
    if driver_on_metal1:
        box(METAL1, 160.0, 1.3, 160.4, 11.5)
    else:
        box(VIA1, 160.1, 1.31, 160.29, 1.5)
        box(VIA1, 160.1, 11.2, 160.29, 11.39)
        box(METAL2, 160.0, 1.3, 160.4, 11.5)


for name, driver_on_metal1 in (("late_driver", False), ("metal1_driver", True)):
    layout = pya.Layout()
    layout.dbu = 0.001
    net(layout.create_cell("TOP"), layout, driver_on_metal1)
    layout.write(os.path.join(out, name + ".gds"))
