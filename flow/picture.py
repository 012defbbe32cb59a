"""Small picture of the final layout."""

import os
import re
import sys

import pya

TOP = "kalemie_sce"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
MACROS = ("fakeram7_256x34", "fakeregfile_32x46")
HEIGHT = 800

# Signal routing from M4 up, the macros and the outline. The supply mesh and the cells are left out,
# because at this scale they cover everything and make the file several times larger.
MACRO_LAYER = (1000, 0)
OUTLINE_LAYER = (1001, 0)
COLOURS = {
    MACRO_LAYER: 0x808080,
    OUTLINE_LAYER: 0x000000,
    (40, 0): 0x2060ff,
    (50, 0): 0xe02020,
    (60, 0): 0x20a020,
    (70, 0): 0xf0b000,
}


def macro_sizes():
    sizes = {}
    for name in MACROS:
        with open(os.path.join(LEF_DIR, name + ".lef")) as lef:
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
        sizes[name] = pya.DBox(0, 0, width, height)
    return sizes


def main(def_file, png_file):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] + \
        [os.path.join(LEF_DIR, name + ".lef") for name in MACROS]
    lefdef.read_lef_with_def = False
    lefdef.produce_special_routing = False

    view = pya.LayoutView()
    cellview = view.cellview(view.load_layout(def_file, options, True))
    layout = cellview.layout()
    top = cellview.cell
    if top is None or top.name != TOP:
        print("picture: the DEF has no cell %s" % TOP)
        return 1

    # The macros have no drawn view, so their outlines are added from the LEF sizes
    sizes = macro_sizes()
    macro_shapes = top.shapes(layout.layer(*MACRO_LAYER))
    for inst in top.each_inst():
        if inst.cell.name in sizes:
            macro_shapes.insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))
    die = top.bbox()
    top.shapes(layout.layer(*OUTLINE_LAYER)).insert(die)
    view.add_missing_layers()

    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in COLOURS
        if key in COLOURS:
            properties.frame_color = COLOURS[key]
            properties.fill_color = COLOURS[key]
            properties.dither_pattern = 1 if key == OUTLINE_LAYER else 0
        view.set_layer_properties(layers, properties)
        layers.next()

    width = int(round(HEIGHT * die.width() / die.height()))
    view.save_image_with_options(png_file, width, HEIGHT, 0, 1, 0, die.to_dtype(layout.dbu), False)
    print("picture: wrote %s, %d x %d pixels" % (png_file, width, HEIGHT))
    return 0


# def_file and png_file are set by klayout -rd
sys.exit(main(def_file, png_file))  # noqa: F821
