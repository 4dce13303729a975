# ==============================================================================
# check_topmetal2.py : TopMetal2 shapes and the TM2.bR spacing
# ==============================================================================

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 line that runs
# beside them for more than 50 um.
LAYER_NAME = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def give_up(message):
    print(f"FAIL {message}")
    print("check_topmetal2: FAIL (cannot run)")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for name in ("GDS", "LAYER_MAP"):
    if not os.environ.get(name):
        give_up(f"{name} is not set")
gds_path = os.environ["GDS"]
map_path = os.environ["LAYER_MAP"]
for path in (gds_path, map_path):
    if not os.access(path, os.R_OK):
        give_up(f"cannot read {path}")

# The kit's layer map gives the GDS layer number on each line that names
# the layer, with its purposes and datatype.
numbers = set()
with open(map_path) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) >= 4 and fields[0] != "NAME" and fields[0] == LAYER_NAME:
            if not fields[2].isdigit():
                give_up(f"{map_path} has an unreadable line for {LAYER_NAME}: {line.strip()}")
            numbers.add(int(fields[2]))
if len(numbers) != 1:
    give_up(f"{map_path} gives {len(numbers)} layer numbers for {LAYER_NAME}, expected one")
layer_number = numbers.pop()

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    give_up(f"cannot read {gds_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    give_up(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]

# ------------------------------------------------------------------------------
# Shapes on TopMetal2
# ------------------------------------------------------------------------------

failures = 0
metal = db.Region()
shape_count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != layer_number:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape_count += 1
        shapes.next()
    metal.insert(top.begin_shapes_rec(index))
metal.merge()
print(f"{LAYER_NAME} ({layer_number}/*) in {top.name}: {shape_count} shapes")
if shape_count > 0:
    failures += 1
    box = metal.bbox()
    print(f"FAIL {shape_count} shapes on {LAYER_NAME}, which belongs to the chip, "
          f"within ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")

# ------------------------------------------------------------------------------
# TM2.bR
# ------------------------------------------------------------------------------

# The wide parts are what survives shrinking by half the width and growing
# back. Each spacing pair with a long enough common run is kept when a wide
# part touches the gap between its edges.
half = int(round(WIDE_UM / 2 / layout.dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
pairs = metal.space_check(int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection,
                          None, int(round(RUN_UM / layout.dbu)) + 1)
violations = []
for pair in pairs.each():
    gap = db.Region(pair.bbox().enlarged(1, 1))
    if not wide.interacting(gap).is_empty():
        violations.append(pair)
print(f"TM2.bR: {len(violations)} violations (under {SPACE_UM:g} um beside a line wider than "
      f"{WIDE_UM:g} um, over {RUN_UM:g} um)")
for pair in violations[:10]:
    box = pair.bbox()
    failures += 1
    print(f"FAIL TM2.bR: {pair.distance() * layout.dbu:.2f} um gap at ({box.left * layout.dbu:.2f}, "
          f"{box.bottom * layout.dbu:.2f}) to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
if len(violations) > 10:
    failures += 1
    print(f"FAIL TM2.bR: {len(violations) - 10} more violations")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if failures:
    print(f"check_topmetal2: FAIL ({failures} failures)")
    sys.exit(1)
print("check_topmetal2: PASS")
