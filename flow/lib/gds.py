# GDS of a finished block: the DEF's own shapes, with the cell and macro layouts merged in
import os
import sys

import pya

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
design_top = os.environ["DESIGN_TOP"]
macro_masters = os.environ.get("MACRO_MASTERS", "").split()
block_views = os.environ.get("BLOCK_VIEWS", "").split()


def fail(message):
    # KLayout drops the text of sys.exit("...") and returns 0, so the
    # message is printed and the exit code given as a number.
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


lefs = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
        os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")]
gds_files = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for master in macro_masters:
    lefs.append(os.path.join(sram_dir, "lef", master + ".lef"))
    gds_files.append(os.path.join(sram_dir, "gds", master + ".gds"))
for lef, gds in zip(block_views[0::2], block_views[1::2]):
    lefs.append(lef)
    gds_files.append(gds)

missing = [path for path in lefs + gds_files if not os.path.exists(path)]
if missing:
    fail("missing %s" % " ".join(missing))

# The technology's LEF paths would count from the DEF's folder, so the
# absolute list goes straight into the reader's options.
tech = pya.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.map_file = os.path.join(platform_dir, "sg13g2.map")

layout = pya.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(design_top).cell_index()

# Cells from the LEF are only outlines; the real ones come from the GDS files.
# The DEF reader's own cells (vias and the metal fill, <top>_DEF_FILL) keep their shapes.
for cell in layout.each_cell():
    if (cell.cell_index() != top_index and not cell.name.startswith("VIA_")
            and cell.name != design_top + "_DEF_FILL"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_top)
top.copy_tree(layout.cell(design_top))

# Empty cells mean a layout was not found. The SRAMs' bit-cell kit cells are empty by design.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not cell.name.startswith(allowed_empty)]
if empty:
    fail("%d cells without layout: %s" % (len(empty), " ".join(sorted(empty)[:20])))

result.write(os.path.join(build_dir, "6_final.gds"))
print("gds: %s written, %d cells" % (os.path.join(build_dir, "6_final.gds"), result.cells()))
