# Usage: BUILD_DIR=build/kakapo_iwu klayout -b -zz -r flow/scripts/gds.py
import os
import re
import sys

import pya

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
]
top_name = "kakapo_iwu"

# READ THE ROUTED DEF
# The LEF paths are given absolute, because the technology file would look
# for them beside the DEF and lose the signal vias without an error.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The cells' LEF abstracts are cleared and replaced by their layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
# The SRAM bit-cell kit has a few cells without shapes, as the platform
# allows; every other empty cell is a missing layout.
errors = []
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append("cell %s is an orphan" % cell.name)

# TopMetal2 (134) belongs to the chip.
for info in merged.layer_infos():
    if info.layer == 134:
        shapes = top.begin_shapes_rec(merged.layer(info))
        if not shapes.at_end():
            errors.append("TopMetal2 %d/%d holds shapes" % (info.layer, info.datatype))

# Supply pins are the TopMetal1 straps (126/2 with their labels on 126/25).
labels = set()
text_layer = merged.find_layer(126, 25)
if text_layer is not None:
    for shape in top.shapes(text_layer).each():
        if shape.is_text():
            labels.add(shape.text.string)
for net in ("VDD", "VSS"):
    if net not in labels:
        errors.append("no %s label on TopMetal1" % net)

for error in errors:
    print("[ERROR] " + error)
if errors:
    sys.exit(1)

merged.write(os.path.join(build, "final.gds"))
print("[INFO] wrote %s with %d cells" % (os.path.join(build, "final.gds"), merged.cells()))
