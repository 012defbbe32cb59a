"""Final DEF to GDS, with the kit's cell layouts merged in."""

import glob
import os
import re
import sys

import pya

TOP = "kalemie_sce"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform ships LEF views only for the fake SRAMs, so their cells stay empty in the GDS.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")


def main(def_file, gds_file):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose
    # its vias with only a warning. Every LEF is given here by its full path instead.
    lef_dir = os.path.join(PLATFORM, "lef")
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] + \
        [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x34", "fakeregfile_32x46", "fakeregfile_64x64")]
    lefdef.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        print("stream: the DEF has no cell %s" % TOP)
        return 1

    # Cell views
    # The cells come out of the DEF with their LEF abstracts, which are cleared and then filled from
    # the kit's GDS. Vias made from the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for cell_gds in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(cell_gds)

    # Only what the top uses
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(top)

    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print("stream: %s has no layout in the kit and stays empty" % cell.name)
            else:
                print("stream: %s has no layout" % cell.name)
                faults += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print("stream: %s is not placed in %s" % (cell.name, TOP))
            faults += 1
    if faults:
        print("stream: %d faults, no GDS written" % faults)
        return 1

    # No time stamps, so that the same DEF always gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(gds_file, save_options)
    print("stream: wrote %s with %d cells" % (gds_file, merged.cells()))
    return 0


# def_file and gds_file are set by klayout -rd
sys.exit(main(def_file, gds_file))  # noqa: F821
