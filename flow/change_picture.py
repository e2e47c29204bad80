import os
import re
import sys

import klayout.db as db
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import WIDTHS, Canvas, notch  # noqa: E402

# Wires and vias that a metal-only change may touch, as GDS layer numbers (M1 to M7, V1 to V6)
CHANGE_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
                 55: "V5", 60: "M6", 65: "V6", 70: "M7"}
# Changed shapes are grown so that a short wire still shows at the picture's scale
GROW = 0.4


def changed_metal(base_path, revision_path):
    base = db.Layout()
    base.read(base_path)
    revision = db.Layout()
    revision.read(revision_path)
    changed = db.Region()
    counts = {}
    for number, name in CHANGE_LAYERS.items():
        regions = []
        for layout in (base, revision):
            index = layout.find_layer(number, 0)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        counts[name] = difference.count()
        changed += difference
    print("changed shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return changed.merged(), revision.dbu


def main(data_path, base_gds, revision_gds, picture_path, title):
    if not picture_path.endswith(".png"):
        sys.exit(f"ERROR: {picture_path} is not a PNG file name")
    data = dict(np.load(data_path))
    changed, dbu = changed_metal(base_gds, revision_gds)
    if changed.is_empty():
        sys.exit("ERROR: the two layouts have the same metal on M1 to M7")
    units = [str(unit) for unit in data["units"]]
    spare = units.index("spare")
    die = data["die"]

    for suffix, width in WIDTHS.items():
        canvas = Canvas(die)
        scale = width / (die[:, 0].max() + 6.0)

        # CELLS AND MACROS
        canvas.layer("cells", 0xDDDDDD)
        canvas.layer("spares", 0x606060)
        for (x0, y0, x1, y1), unit in zip(data["cell_boxes"], data["cell_units"]):
            canvas.shapes("spares" if unit == spare else "cells").insert(db.DBox(x0, y0, x1, y1))
        canvas.outline("die", die, 0x606060, 1)
        for x0, y0, x1, y1 in data["macro_boxes"]:
            canvas.outline("macros", [(x0, y0), (x0, y1), (x1, y1), (x1, y0)], 0x000000, 2)

        # CHANGED METAL
        canvas.layer("changed", 0xD01010)
        grown = changed.sized(round(GROW * 1400 / width / dbu))
        for polygon in grown.each():
            canvas.shapes("changed").insert(polygon.to_dtype(dbu))

        # LEGEND
        left, bottom, right, top = notch(die)
        line = (24 if width > 1000 else 16) / scale
        size = (15 if width > 1000 else 10) / scale
        x = left + 6.0
        y = top - line
        canvas.text(title, x, y, size)
        y -= 1.4 * line
        for key, text in (("changed", "Wires and vias changed"), ("spares", "Spare cells"), ("cells", "Other cells")):
            canvas.shapes(key).insert(db.DBox(x, y - 0.4 * line, x + 1.2 * line, y + 0.4 * line))
            canvas.text(text, x + 1.6 * line, y, size)
            y -= line
        canvas.save(re.sub(r"\.png$", f"{suffix}.png", picture_path), width)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
