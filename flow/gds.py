# GDS of the routed block: the DEF's wiring with the cells' and SRAMs' own layout
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# The technology's LEF list counts from the DEF's folder, and a DEF read from
# elsewhere then loses its vias without an error, so every LEF is named here.
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)

# Cell and SRAM layout
# Reading the GDS into the same layout replaces the LEF abstracts of the
# cells by their full layout, name by name.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"), merge)
for name in macros:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"), merge)

# Every cell that the DEF places must now hold layout of its own.
top = layout.cell(design)
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA"):
        empty.append(child.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(target)
