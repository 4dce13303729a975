# ==============================================================================
# plant_topmetal2.py : small layouts for the TopMetal2 check's self-test
# ==============================================================================

import os
import sys

import klayout.db as db

folder = os.environ["FAULT_DIR"]
layer = int(os.environ["TOPMETAL2_LAYER"])


def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kannur_gtd")
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(0, 0, 200, 10))
    metal = layout.layer(layer, 0)
    for box in boxes:
        top.shapes(metal).insert(db.DBox(*box))
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"planted {len(boxes)} TopMetal2 shapes in {path}")


# Without TopMetal2, then three pairs over 100 um: 10 um straps 3 um apart,
# 10 um straps 6 um apart and 2 um lines 3 um apart. Only the first pair
# breaks TM2.bR.
write("topmetal2_none.gds", [])
write("topmetal2_straps.gds", [(0, 20, 100, 30), (0, 33, 100, 43),
                               (0, 80, 100, 90), (0, 96, 100, 106),
                               (0, 130, 100, 132), (0, 135, 100, 137)])
sys.exit(0)
