# ============================================================================
# merge_gds.py : final DEF and cell GDS merged into one stream
# ============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd design_def=... -rd out=... -rd layer_map=...
#         -rd lefs="..." -rd gds="..."
# The SRAM and register file macros have no GDS in the platform, so they stay
# as their LEF views.

import sys

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in gds.split():
    layout.read(stream, merge)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith(("fakeram", "fakeregfile"))]
if empty:
    print(f"merge_gds: {len(empty)} cells without geometry, such as {empty[:5]}")
    sys.exit(1)

# The stream carries no write date and its own library name, so that one DEF
# always gives the same bytes. The reader would otherwise pass on the name of
# the last cell library read.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.gds2_libname = top.name
layout.write(out, save)
print(f"merge_gds: wrote {out} with top cell {top.name}")
