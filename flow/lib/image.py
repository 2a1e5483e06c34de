# Picture of a placed block, drawn by klayout from the DEF and the LEF views
import os
import pya

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
stage = os.environ.get("IMAGE_STAGE", "3_place")

lefs = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
]
for name in sorted(os.listdir(os.path.join(sram_dir, "lef"))):
    if name.endswith(".lef"):
        lefs.append(os.path.join(sram_dir, "lef", name))
lefs += [path for path in os.environ.get("EXTRA_LEFS", "").split() if path]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.join(build_dir, stage + ".def"), options, True)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "true")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.path.join(build_dir, stage + ".png"), 2400, 640)
