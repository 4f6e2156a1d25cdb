# ============================================================================
# gds.py : routed DEF streamed to GDS with the kit's cells
# ============================================================================
# Runs in klayout -zz with -rd top, routed, out, lefs, lyt and cells.

import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (68, 69, 70, 71, 72)

# Layer map from the platform's technology, LEF files by full path. The
# .lyt names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(routed, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Kit cells and macros, from one or more GDS files
placeholders = {cell.name for cell in layout.each_cell()
                if cell.cell_index() != design.cell_index() and cell.is_ghost_cell()}
for library in cells.split():
    layout.read(library)
missing = sorted(name for name in placeholders
                 if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout in {cells}: {missing[:5]}")

# Only the design's tree is kept
for other in [cell for cell in layout.top_cells() if cell.cell_index() != design.cell_index()]:
    layout.prune_cell(other.cell_index(), -1)

# Pin shapes are drawn metal too, or the top's wires stop short of them
copied = 0
for metal in METAL_LAYERS:
    pins = layout.find_layer(metal, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(metal, DRAWING_DATATYPE)
    for shape in design.shapes(pins).each():
        design.shapes(drawn).insert(shape)
        copied += 1

# No time stamp, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {top} with {len(placeholders)} kit cells, {copied} pin shapes drawn, written to {out}")
