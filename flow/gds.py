#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build_dir = os.environ.get("BUILD_DIR", f"build/{level}")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_masters = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
def_file = os.path.join(build_dir, "9_final.def")
gds_file = os.path.join(build_dir, "9_final.gds")

# views
lef_files = [f"{platform_dir}/lef/sg13g2_tech.lef", f"{platform_dir}/lef/sg13g2_stdcell.lef"]
lef_files += [f"{kit_dir}/sg13g2_sram/lef/{name}.lef" for name in sram_masters]
stream_files = [f"{kit_dir}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
stream_files += [f"{kit_dir}/sg13g2_sram/gds/{name}.gds" for name in sram_masters]
cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
if level == "eoc_top":
    partition_dir = os.environ.get("PARTITION_DIR", "build/eoc_partition")
    lef_files.append(f"{partition_dir}/abstract/eoc_partition.lef")
    stream_files.append(f"{partition_dir}/9_final.gds")
    cut_layers["TopVia1"] = (125, 0)
for path in [def_file, *lef_files, *stream_files]:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")

# The reader takes relative LEF paths from the DEF's folder and drops the vias of a LEF it can't
# find with only a warning, so every path is given absolute.
technology = db.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {level}")

# cells and macros
# Via cells take the level's name, so that the top's never meet the partition's of the same name.
# Every placeholder that the DEF made from a LEF view is emptied and left as a ghost cell, which
# the first stream that holds the cell fills. Cells already drawn are never added to again.
via_prefix = f"{level}_VIA_"
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = level + "_" + cell.name
    elif cell.cell_index() != top.cell_index():
        cell.clear()
        cell.ghost_cell = True
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in stream_files:
    layout.read(path, stream_options)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)
merged_top = merged.cell(level)

# checks
# The SRAM views hold empty bit-cell placeholders by design.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        errors.append(f"cell {cell.name} is empty")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Signal nets are routed with the technology LEF's vias, which a DEF read without that LEF loses.
with open(lef_files[0]) as channel:
    lef_vias = set(re.findall(r"^\s*VIA\s+(\w+)", channel.read(), re.M | re.I))
placed_vias = {}
for instance in merged_top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix) and name[len(via_prefix):] in lef_vias:
        placed_vias[name] = placed_vias.get(name, 0) + instance.cell_inst.size()
for name, (number, datatype) in cut_layers.items():
    index = merged.find_layer(number, datatype)
    count = 0
    for via, placed in placed_vias.items():
        if index is not None and not merged.cell(via).shapes(index).is_empty():
            count += placed
    print(f"gds: {count} {name} vias of the technology LEF")
    if count == 0:
        errors.append(f"no {name} via of the technology LEF in the routing")

merged.write(gds_file)
print(f"gds: {gds_file}, {merged.cells()} cells, {os.path.getsize(gds_file) / 1e6:.1f} MB")
for error in errors:
    print(f"gds: {error}")
sys.exit(1 if errors else 0)
