# ============================================================================
# views_layout.py    GDS outline and pins against the LEF and database
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True, help="outline and pin dump of the database and the LEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Database and LEF
# ----------------------------------------------------------------------------

outlines = {}
pins = {"db": set(), "lef": set()}
try:
    with open(arguments.pins) as handle:
        lines = handle.readlines()
except OSError as error:
    sys.exit(f"views: no outline and pin dump: {error}")
for line in lines:
    words = line.split()
    if words[0] == "outline":
        outlines[words[1]] = tuple(int(word) for word in words[2:6])
    elif words[0] == "pin":
        pins[words[1]].add((words[2], words[3]) + tuple(int(word) for word in words[4:8]))
    elif words[0] != "port":
        sys.exit(f"views: unread line in {arguments.pins}: {line.strip()}")

# The LEF part is missing where OpenROAD could not read the abstract, and
# the GDS is still compared with the database.
faults = []
for source in ("db", "lef"):
    if source not in outlines or not pins[source]:
        faults.append(f"no outline or no pins of the {source} in {arguments.pins}")
if "db" not in outlines:
    sys.exit(f"views: {faults[0]}")

# ----------------------------------------------------------------------------
# GDS, as KLayout reads it
# ----------------------------------------------------------------------------

# Layer names by GDS layer and datatype, from the layer map of the platform
with open(arguments.lyt) as handle:
    technology = handle.read()
layer_names = {}
for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", technology):
    layer_names[(int(layer), int(datatype))] = name
if "DIEAREA" not in layer_names.values():
    sys.exit(f"views: no DIEAREA layer in the layer map of {arguments.lyt}")

layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"views: KLayout cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None or top.is_empty():
    sys.exit(f"views: {arguments.gds} has no cell {arguments.top} with content")

def nanometres(value):
    return round(value * layout.dbu * 1000)

gds_outline = None
pin_shapes = set()
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = layer_names.get((info.layer, info.datatype))
    if name is None:
        continue
    for shape in top.shapes(index).each():
        if name == "DIEAREA":
            box = shape.bbox()
            gds_outline = (nanometres(box.left), nanometres(box.bottom), nanometres(box.right), nanometres(box.top))
        elif name.endswith(".PIN") and not shape.is_text():
            box = shape.bbox()
            pin_shapes.add((name[:-4], nanometres(box.left), nanometres(box.bottom),
                            nanometres(box.right), nanometres(box.top)))
        elif name.endswith(".LABEL") and shape.is_text():
            text = shape.text
            labels.append((text.string, name[:-6], nanometres(text.x), nanometres(text.y)))
if gds_outline is None:
    sys.exit(f"views: {arguments.gds} has no DIEAREA shape")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if "lef" in outlines and outlines["db"] != outlines["lef"]:
    faults.append(f"outline of the LEF {outlines['lef']} differs from the database {outlines['db']}")
if gds_outline != outlines["db"]:
    faults.append(f"outline of the GDS {gds_outline} differs from the database {outlines['db']}")

if pins["lef"]:
    for pin in sorted(pins["db"] - pins["lef"]):
        faults.append(f"database pin {pin} is not in the LEF")
    for pin in sorted(pins["lef"] - pins["db"]):
        faults.append(f"LEF pin {pin} is not in the database")

# Every pin shape of the database must stand in the GDS, and every GDS
# label must lie on a shape of the pin that it names.
database_shapes = {pin[1:] for pin in pins["db"]}
for shape in sorted(database_shapes - pin_shapes):
    faults.append(f"database pin shape {shape} is not in the GDS")
for shape in sorted(pin_shapes - database_shapes):
    faults.append(f"GDS pin shape {shape} is not in the database")
labelled = set()
for text, layer, x, y in labels:
    matches = [pin for pin in pins["db"]
               if pin[0] == text and pin[1] == layer and pin[2] <= x <= pin[4] and pin[3] <= y <= pin[5]]
    if not matches:
        faults.append(f"GDS label {text} on {layer} at ({x}, {y}) lies on no shape of that pin")
    labelled.add(text)
for name in sorted({pin[0] for pin in pins["db"]} - labelled):
    faults.append(f"database pin {name} has no label in the GDS")

for fault in faults[:40]:
    print(f"views: {fault}")
names = len({pin[0] for pin in pins["db"]})
print(f"views: layout {len(faults)} faults; outline {outlines['db'][2] / 1000:.3f} x {outlines['db'][3] / 1000:.3f} um, "
      f"{names} pins with {len(pins['db'])} shapes in the database, LEF and GDS")
sys.exit(1 if faults else 0)
