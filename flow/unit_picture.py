import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

WIDTHS = {"": 1400, "_small": 700}
MARGIN = 3.0
OVERSAMPLING = 3

UNIT_STYLE = {
    "stream": ("Stream inputs, tracker", 0xF08C1A),
    "history0": ("History group 0", 0x1F3F99),
    "history1": ("History group 1", 0x3B7BE0),
    "history2": ("History group 2", 0x27B3D9),
    "history3": ("History group 3", 0x8A66D6),
    "update": ("History update", 0x14A38B),
    "coef": ("Coefficient store", 0xD9B310),
    "lanes": ("Lanes (16)", 0xD93A3A),
    "output": ("Output queue", 0x6DBB2E),
    "apb": ("APB, bridge, registers", 0xC0409E),
    "spare": ("Spare cells", 0x101010),
    "other": ("Clock tree, repair, other", 0xB4B4B4),
}

# Blue to red over 0 to 80% of the free tracks. The top colour also takes everything above.
HEAT_TOP = 0.8
HEAT_STEPS = 40
HEAT_COLOURS = [(0.0, 0x2C3E91), (0.25, 0x2F9FD8), (0.5, 0x4CBF5C), (0.7, 0xF2D335), (0.85, 0xF28B2D),
                (1.0, 0xC9231E)]

FONT = db.TextGenerator.default_generator()


def short_name(name):
    # Macro labels drop the wrapper levels of the instance name.
    kept = [part for part in name.split(".") if part not in ("u_history", "u_group", "u_sram", "u_macro")]
    return ".".join(kept)


def heat_colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(HEAT_COLOURS, HEAT_COLOURS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            channels = [round(((low_colour >> shift) & 255) * (1 - weight) + ((high_colour >> shift) & 255) * weight)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return HEAT_COLOURS[-1][1]


def inside(points, x, y):
    # Even-odd rule on the polygon's vertical edges, for points given as arrays
    count = np.zeros(np.broadcast(x, y).shape, dtype=int)
    for (x0, y0), (x1, y1) in zip(points, np.roll(points, -1, axis=0)):
        if x0 == x1:
            count += (x < x0) & (y >= min(y0, y1)) & (y < max(y0, y1))
    return count % 2 == 1


class Canvas:
    def __init__(self, die):
        self.die = die
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "false")
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.view.select_cell(self.cell.cell_index(), index)
        self.layers = {}

    def layer(self, key, fill, frame=None, width=1, hollow=False):
        if key not in self.layers:
            number = len(self.layers) + 1
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = fill
            props.frame_color = fill if frame is None else frame
            props.width = width
            props.dither_pattern = 1 if hollow else 0
            self.view.insert_layer(self.view.end_layers(), props)
            self.layers[key] = self.layout.layer(number, 0)
        return self.layers[key]

    def shapes(self, key):
        return self.cell.shapes(self.layers[key])

    def text(self, string, x, y, height, align="left", vertical=False):
        # KLayout's standard font has a cell 0.8 um high, so the magnification sets the height in um.
        region = FONT.text(string, self.layout.dbu, height / 0.8)
        box = region.bbox()
        shift = box.width() / 2 if align == "centre" else 0
        placed = db.Trans(-round(shift), -box.height() // 2)
        if vertical:
            placed = db.Trans(db.Trans.R90) * placed
        self.cell.shapes(self.layer("text", 0x000000)).insert(
            region.transformed(db.Trans(round(x / self.layout.dbu), round(y / self.layout.dbu)) * placed))

    def outline(self, key, points, colour, width):
        self.layer(key, colour, colour, width, hollow=True)
        self.shapes(key).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def save(self, path, width):
        box = db.DBox(-MARGIN, -MARGIN, self.die[:, 0].max() + MARGIN, self.die[:, 1].max() + MARGIN)
        height = round(width * box.height() / box.width())
        self.view.max_hier()
        self.view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, box, False)
        print(f"wrote {path}: {width} x {height}")


# NOTCH PANEL
# Legend and scale go into the notch of the L, whose corners are the die's two inner vertices.
def notch(die):
    right, top = die[:, 0].max(), die[:, 1].max()
    inner = [(x, y) for x, y in die if 0 < x < right and 0 < y < top]
    if not inner:
        sys.exit("ERROR: the die has no notch to hold the legend")
    return min(x for x, _ in inner), min(y for _, y in inner), right, top


def draw_units(data, path, width, title):
    die = data["die"]
    canvas = Canvas(die)
    scale = width / (die[:, 0].max() + 2 * MARGIN)
    units = [str(unit) for unit in data["units"]]
    missing = [unit for unit in units if unit not in UNIT_STYLE]
    if missing:
        sys.exit(f"ERROR: no colour for units {missing}")

    # CELLS
    # Grey goes first, so the units are drawn over it.
    order = ["other"] + [unit for unit in units if unit != "other"]
    for unit in order:
        canvas.layer(unit, UNIT_STYLE[unit][1])
    for (x0, y0, x1, y1), unit in zip(data["cell_boxes"], data["cell_units"]):
        canvas.shapes(units[unit]).insert(db.DBox(x0, y0, x1, y1))

    # MACROS
    canvas.outline("die", die, 0x606060, 1)
    label = 14 / scale if width > 1000 else 11 / scale
    for (x0, y0, x1, y1), name in zip(data["macro_boxes"], data["macro_names"]):
        canvas.outline("macros", [(x0, y0), (x0, y1), (x1, y1), (x1, y0)], 0x000000, 2)
        canvas.text(short_name(str(name)), (x0 + x1) / 2, (y0 + y1) / 2, label, "centre", vertical=True)

    # LEGEND
    # The small picture gives the four history groups one line and leaves out the counts.
    left, bottom, right, top = notch(die)
    large = width > 1000
    line = (24 if large else 16) / scale
    size = (15 if large else 10) / scale
    x = left + 2 * MARGIN
    y = top - line
    canvas.text(f"{title}, cells by unit", x, y, size)
    y -= 1.4 * line
    counts = np.bincount(data["cell_units"], minlength=len(units))
    groups = [unit for unit in units if re.fullmatch(r"history\d+", unit)]
    entries = []
    for unit in [unit for unit in units if unit != "other"] + ["other"]:
        name = UNIT_STYLE[unit][0]
        if large:
            entries.append(([unit], f"{name}  {counts[units.index(unit)]:,}"))
        elif groups and unit == groups[0]:
            entries.append((groups, f"History groups 0 to {len(groups) - 1}"))
        elif unit not in groups:
            entries.append(([unit], name))
    for swatches, text in entries:
        for place, unit in enumerate(swatches):
            low = x + place * 1.2 * line / len(swatches)
            canvas.shapes(unit).insert(db.DBox(low, y - 0.4 * line, low + 1.2 * line / len(swatches), y + 0.4 * line))
        canvas.text(text, x + 1.6 * line, y, size)
        y -= line
    if large:
        canvas.text("Logic goes with the registers it feeds", x, y - 0.2 * line, 0.8 * size)
        y -= line
    if y + 0.5 * line < bottom:
        sys.exit(f"ERROR: the legend runs {bottom - y - 0.5 * line:.1f} um past the notch")
    canvas.save(path, width)


# SHARE OF FREE TRACKS
# Gcells outside the die and gcells without a free track get no value.
def track_share(data):
    free = np.maximum(data["capacity"] - data["blockage"], 0.0).sum(axis=0)
    used = data["usage"].sum(axis=0)
    share = np.divide(used, free, out=np.full(used.shape, np.nan), where=free > 0)
    centre_x = (data["edges_x"][:-1] + data["edges_x"][1:]) / 2
    centre_y = (data["edges_y"][:-1] + data["edges_y"][1:]) / 2
    share[~inside(data["die"], centre_x[None, :], centre_y[:, None])] = np.nan

    ranked = np.nan_to_num(share, nan=-1.0)
    row, column = np.unravel_index(np.argmax(ranked), ranked.shape)
    print(f"highest share {share[row, column]:.1%} at ({centre_x[column]:.1f}, {centre_y[row]:.1f}) um")
    for limit in (0.3, 0.5, 0.7):
        print(f"gcells above {limit:.0%}: {np.count_nonzero(ranked > limit)} of {np.count_nonzero(ranked >= 0)}")
    return share


def draw_congestion(data, path, width, title):
    die = data["die"]
    canvas = Canvas(die)
    scale = width / (die[:, 0].max() + 2 * MARGIN)
    edges_x, edges_y = data["edges_x"], data["edges_y"]

    # HEAT MAP
    share = data["share"]
    step = np.clip(np.floor(share / HEAT_TOP * HEAT_STEPS), 0, HEAT_STEPS - 1)

    for level in range(HEAT_STEPS):
        canvas.layer(("heat", level), heat_colour((level + 0.5) / HEAT_STEPS))
    rows, columns = np.nonzero(~np.isnan(share))
    for row, column in zip(rows, columns):
        canvas.shapes(("heat", int(step[row, column]))).insert(
            db.DBox(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]))

    # MACROS
    canvas.outline("die", die, 0x606060, 1)
    for x0, y0, x1, y1 in data["macro_boxes"]:
        canvas.outline("macros", [(x0, y0), (x0, y1), (x1, y1), (x1, y0)], 0xFFFFFF, 2)

    # SCALE
    left, bottom, right, top = notch(die)
    large = width > 1000
    line = (24 if large else 15) / scale
    size = (15 if large else 10) / scale
    x = left + 2 * MARGIN
    y = top - line
    for text in (title, "Routed wire over free tracks,", "M2 to M7, per gcell"):
        canvas.text(text, x, y, size)
        y -= line
    bar = right - 2 * MARGIN - x
    y -= 0.6 * line
    for level in range(HEAT_STEPS):
        canvas.shapes(("heat", level)).insert(
            db.DBox(x + bar * level / HEAT_STEPS, y, x + bar * (level + 1) / HEAT_STEPS, y + line))
    for percent in range(0, round(HEAT_TOP * 100) + 1, 20):
        text = f"{percent}%" if percent < HEAT_TOP * 100 else f">{percent}%"
        canvas.text(text, x + bar * percent / (HEAT_TOP * 100), y - 0.7 * line, size, "centre")
    canvas.save(path, width)


def main(kind, data_path, picture_path, title):
    if not picture_path.endswith(".png"):
        sys.exit(f"ERROR: {picture_path} is not a PNG file name")
    data = dict(np.load(data_path))
    draw = {"units": draw_units, "congestion": draw_congestion}[kind]
    if kind == "congestion":
        data["share"] = track_share(data)
    os.makedirs(os.path.dirname(os.path.abspath(picture_path)), exist_ok=True)
    for suffix, width in WIDTHS.items():
        draw(data, re.sub(r"\.png$", f"{suffix}.png", picture_path), width, title)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
