import glob
import os
import sys

import klayout.db as db

# INPUTS
platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top = os.environ.get("TOP", "irl_pipe")
macro_masters = os.environ.get("MACROS", "fakeregfile_128x64 fakeram7_64x28").split()

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, master + ".lef") for master in macro_masters]
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
cell_gds = [path for path in cell_gds if "SRAM" not in path]

# READER SETTINGS
# The technology file gives the layer map: wires on datatype 0, pins on 251 and labels on 2. Its own
# LEF path counts from the DEF's folder, so the LEFs are named here with full paths instead.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.produce_obstructions = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Kit cells take their drawn layout from the cell libraries. The SRAMs have none and stay empty, so
# that sign-off takes them as black boxes drawn as their LEF pins.
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0
layout = db.Layout()
layout.read(def_file, options)

# CHECKS
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")
if len(layout.top_cells()) != 1:
    sys.exit(f"merge_gds: {len(layout.top_cells())} top cells: {', '.join(cell.name for cell in layout.top_cells())}")

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.name not in macro_masters:
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# OUTPUT
# Without the write date in the library and structure headers, two writes of one DEF are equal.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with {layout.cells()} cells, dbu {layout.dbu} um")
