import os
import sys

import klayout.db as db

# The kit ships no layout of its SRAM, so the macro stays an empty cell and sign-off takes it as a black
# box by its LEF pins.
ABSTRACTS = {"fakeram_256x128"}


def main(top, def_path, gds_path):
    kit = os.environ["KIT"]
    technology = db.Technology()
    technology.load(f"{kit}/KLayout/asap7.lyt")
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from anywhere else
    # would lose its vias with only a warning. Every LEF is therefore given by its full path.
    options.lefdef_config.lef_files = [
        f"{kit}/lef/asap7_tech_1x_201209.lef",
        *(f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")),
        f"{kit}/lef/fakeram_256x128.lef",
    ]
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top).cell_index()

    # Cells from the LEF are cleared and filled again from the kit's GDS. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in ("L", "SL", "R"):
        layout.read(f"{kit}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

    # Only the top cell's tree goes out, which drops the libraries' unused cells.
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    errors = []
    for cell in final.each_cell():
        if cell.is_empty() and cell.name not in ABSTRACTS:
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        return 1

    # KLayout stamps the library and every cell with the time of writing unless told not to, and two
    # builds of one layout then differ in those bytes alone.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    final.write(gds_path, save)
    print(f"wrote {gds_path}: {sum(1 for _ in final.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
