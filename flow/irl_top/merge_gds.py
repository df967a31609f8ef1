import glob
import os
import sys

import klayout.db as db

# INPUTS
platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
partition_lef = os.environ["PARTITION_LEF"]
partition_gds = os.environ["PARTITION_GDS"]
top = "irl_top"
partition = "irl_pipe"

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [partition_lef]
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
cell_gds = [path for path in cell_gds if "SRAM" not in path]

# TOP FROM DEF
# The platform's technology file gives the layer map. Its own LEF path counts from the DEF's folder,
# so the LEFs are named here with full paths. Kit cells take their drawn layout from the cell
# libraries, and the partition stays an empty cell until its own GDS is read in below.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0
lefdef.produce_lef_pins = True
lefdef.produce_obstructions = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None or len(layout.top_cells()) != 1:
    sys.exit(f"merge_gds: expected one top cell {top} in {def_file}")
partition_cell = layout.cell(partition)
if partition_cell is None:
    sys.exit(f"merge_gds: {def_file} places no {partition}")

# PARTITION
# The partition's GDS is read into a layout of its own and copied in whole. Cells that both layouts
# hold, the kit's cells, must be drawn alike, and the top keeps one copy of each.
partition_layout = db.Layout()
partition_layout.read(partition_gds)
source = partition_layout.cell(partition)
if source is None:
    sys.exit(f"merge_gds: {partition_gds} holds no cell {partition}")
if abs(partition_layout.dbu - layout.dbu) > 1e-12:
    sys.exit(f"merge_gds: database units differ, {partition_layout.dbu} and {layout.dbu}")

partition_cell.clear()
mapping = db.CellMapping()
mapping.for_single_cell_full(layout, partition_cell.cell_index(), partition_layout, source.cell_index())
layer_mapping = db.LayerMapping()
layer_mapping.create_full(layout, partition_layout)
partition_cell.copy_tree_shapes(source, mapping, layer_mapping)

# One copy of every kit cell: a cell the copy added under a taken name is replaced by the top's own.
merged = 0
for cell in list(layout.each_cell()):
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None:
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [inst for inst in parent.each_inst() if inst.cell_index == cell.cell_index()]:
            instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1

# CHECKS
empty = []
for cell in layout.each_cell():
    if cell.name.startswith("VIA") or cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and cell.name not in ("fakeregfile_128x64", "fakeram7_64x28"):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    sys.exit(f"merge_gds: cells left under new names, such as {', '.join(renamed[:5])}")

# OUTPUT
# Without the write date in the library and structure headers, two writes of one DEF are equal.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with {layout.cells()} cells, {merged} kit cells joined, dbu {layout.dbu} um")
