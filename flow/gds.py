# ----------------------------------------------------------------
# gds.py  Stream the finished DEF and merge the cells' GDS
# ----------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------
PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT_REF_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The layout was made with the platform's LEFs, so the DEF's vias and
# sites are read from those. The cells' drawn views come from the kit.
LEF_FILES = [
    os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT_REF_DIR, "sg13g2_sram", "lef", SRAM_MASTER + ".lef"),
]
CELL_GDS_FILES = [
    os.path.join(KIT_REF_DIR, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT_REF_DIR, "sg13g2_sram", "gds", SRAM_MASTER + ".gds"),
]
# The platform's map puts pin shapes on datatype 2 and their labels on
# datatype 25, which is where the kit's DRC and LVS decks read them.
LAYER_MAP = os.path.join(PLATFORM_DIR, "sg13g2.map")

PIN_DATATYPE = 2
LABEL_DATATYPE = 25
PIN_LAYERS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def def_pin_count(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                return int(line.split()[1])
    fail(f"{def_path} has no PINS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ddmc")
    args = parser.parse_args()

    for path in LEF_FILES + CELL_GDS_FILES + [LAYER_MAP, args.def_path]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # ----------------------------------------------------------------
    # Read the DEF
    # ----------------------------------------------------------------
    # Every path is absolute, because the reader otherwise looks for the
    # LEFs beside the DEF and drops the signal vias with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = LAYER_MAP
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = CELL_GDS_FILES

    layout = db.Layout()
    layout.read(args.def_path, options)

    # ----------------------------------------------------------------
    # Top cell
    # ----------------------------------------------------------------
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"top cells {[cell.name for cell in tops]}, expected {args.top} alone")
    top = tops[0]

    # ----------------------------------------------------------------
    # Cell views
    # ----------------------------------------------------------------
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout, for example {empty[:5]}")

    # ----------------------------------------------------------------
    # Vias, pins and labels
    # ----------------------------------------------------------------
    # The DEF's vias arrive as cells of their own, placed in the top cell
    via_counts = dict.fromkeys(VIA_LAYERS, 0)
    layer_index = {name: layout.find_layer(number, 0) for name, number in VIA_LAYERS.items()}
    for inst in top.each_inst():
        cell = inst.cell
        if not cell.name.startswith(config.via_cellname_prefix):
            continue
        copies = inst.na * inst.nb if inst.is_regular_array() else 1
        for name, index in layer_index.items():
            if index is not None and not cell.shapes(index).is_empty():
                via_counts[name] += copies
    for name, count in via_counts.items():
        if count == 0:
            fail(f"no {name} vias in the top cell, so the signal vias were lost")
        print(f"GDS {name:<8} {count:>9} vias")

    pin_shapes = 0
    labels = set()
    for number in PIN_LAYERS.values():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            pin_shapes += top.shapes(index).size()
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    pin_count = def_pin_count(args.def_path)
    if len(labels) != pin_count:
        fail(f"{len(labels)} pin labels for {pin_count} DEF pins")
    print(f"GDS pins     {pin_count:>9} labelled, {pin_shapes} shapes on datatype {PIN_DATATYPE}")

    # ----------------------------------------------------------------
    # Write
    # ----------------------------------------------------------------
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds, save)
    print(f"GDS wrote {args.gds}, top cell {top.name}, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
