# Stream a routed DEF to GDS
import fnmatch
import sys

import pya

# Read the DEF with the technology's layer map and every LEF named in full,
# since the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream_gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Empty the cells that the GDS files hold, and those that may stay empty,
# keeping the vias that the DEF reader made
allowed = empty_cells.split()
given = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    given.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in given or any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)
    print(f"stream_gds: merged {path}")

# Stop on a cell that no GDS filled, unless it may stay empty
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty():
        if any(fnmatch.fnmatch(child.name, pattern) for pattern in allowed):
            print(f"stream_gds: {child.name} stays empty")
        else:
            missing.append(child.name)
if missing:
    print(f"stream_gds: no GDS for {len(missing)} cells, such as {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Drop the library cells that the design does not use, then write it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Write no time stamps, so that a rebuild from the same sources gives the same
# bytes, and a level's sign-off run still judges the GDS that its parent holds
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"stream_gds: wrote {out_file}")
