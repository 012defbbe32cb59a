"""Small picture of the final layout."""

import os
import re
import sys

import pya

TOP = "kalemie_sce"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
MACROS = ("fakeram7_256x34", "fakeregfile_32x46", "fakeregfile_64x64")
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

# With marked cells the routing is left out, and each cell is a square at its origin, big enough to
# show at this scale, because the standard cells have no drawn view here
ROUTING_LAYERS = (40, 50, 60, 70)
MARK_LAYER = 1100
MARK_SIZE = 1.2


def macro_sizes():
    sizes = {}
    for name in MACROS:
        with open(os.path.join(LEF_DIR, name + ".lef")) as lef:
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
        sizes[name] = pya.DBox(0, 0, width, height)
    return sizes


def main(def_file, png_file, marks):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] + \
        [os.path.join(LEF_DIR, name + ".lef") for name in MACROS]
    lefdef.read_lef_with_def = False
    lefdef.produce_special_routing = False
    lefdef.instance_property_name = "name"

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

    # Marked cells, drawn over the layout as filled boxes of their colour
    colours = dict(COLOURS)
    marked = 0
    if marks:
        shown = {}
        for index, mark in enumerate(marks.split(",")):
            prefix, colour = mark.split("=")
            key = (MARK_LAYER + index, 0)
            shown[prefix] = top.shapes(layout.layer(*key))
            colours[key] = int(colour, 16)
        for inst in top.each_inst():
            name = inst.property("name") or ""
            for prefix, shapes in shown.items():
                if name.startswith(prefix):
                    shapes.insert(pya.DBox(0, 0, MARK_SIZE, MARK_SIZE).moved(inst.dcplx_trans.disp))
                    marked += 1
        for key in list(colours):
            if key[0] in ROUTING_LAYERS:
                del colours[key]
    view.add_missing_layers()

    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in colours
        if key in colours:
            properties.frame_color = colours[key]
            properties.fill_color = colours[key]
            properties.dither_pattern = 1 if key == OUTLINE_LAYER else 0
        view.set_layer_properties(layers, properties)
        layers.next()

    width = int(round(HEIGHT * die.width() / die.height()))
    view.save_image_with_options(png_file, width, HEIGHT, 0, 1, 0, die.to_dtype(layout.dbu), False)
    print("picture: wrote %s, %d x %d pixels%s" % (png_file, width, HEIGHT, ", %d cells marked" % marked if marks else ""))
    return 0


# def_file, png_file and marks (PREFIX=RRGGBB,...) are set by klayout -rd
sys.exit(main(def_file, png_file, globals().get("marks", "")))  # noqa: F821
