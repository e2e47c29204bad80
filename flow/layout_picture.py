import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
COLORS = {20: 0x4060FF, 30: 0x30C030, 40: 0xE04040, 50: 0xE0A020, 60: 0x20C0C0, 70: 0xC040C0}
MACRO_LAYER = db.LayerInfo(1000, 0, "macros")


def macro_size(lef_path):
    with open(lef_path) as handle:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()
    return float(width), float(height)


def main(top, gds_path, picture_path):
    kit = os.environ["KIT"]
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(gds_path, False)
    layout = view.cellview(index).layout()
    cell = layout.cell(top)

    # The SRAM has no layout in the kit, so its outline is drawn from the LEF, in the picture only.
    width, height = macro_size(f"{kit}/lef/fakeram_256x128.lef")
    macro_layer = layout.layer(MACRO_LAYER)
    for instance in cell.each_inst():
        if instance.cell.name == "fakeram_256x128":
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            cell.shapes(macro_layer).insert(outline)

    view.load_layer_props(f"{kit}/KLayout/asap7.lyp")
    view.add_missing_layers()
    for layer in view.each_layer():
        number, datatype = layer.source_layer, layer.source_datatype
        if number == MACRO_LAYER.layer:
            layer.fill_color = layer.frame_color = 0xB0B0B0
            layer.dither_pattern = 1
            layer.visible = True
        else:
            layer.visible = number in COLORS and datatype == 0
            if layer.visible:
                layer.fill_color = layer.frame_color = COLORS[number]
    view.max_hier()
    view.zoom_fit()

    box = cell.dbbox()
    picture_height = round(WIDTH * box.height() / box.width())
    os.makedirs(os.path.dirname(os.path.abspath(picture_path)), exist_ok=True)
    view.save_image_with_options(picture_path, WIDTH, picture_height, 0, 0, 0, db.DBox(), False)
    print(f"wrote {picture_path}: {WIDTH} x {picture_height}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
