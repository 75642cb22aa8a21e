# =============================================================================
# gds.py  GDS of a routed level, merged with the cell layouts
# =============================================================================

import re
import sys

import pya

# Variables given on the command line (-rd NAME=VALUE)
design_name = globals()["design"]
def_file    = globals()["def_file"]
gds_file    = globals()["gds_file"]
tech_file   = globals()["tech_file"]
lef_files   = globals()["lef_files"].split()
cell_layouts = globals()["cell_layouts"].split()
allow_empty = re.compile(globals().get("allow_empty", "") or "(?!)")

# -----------------------------------------------------------------------------
# DEF with the kit's layer map
# -----------------------------------------------------------------------------

# The LEF files are named in full, so the result does not hang on the DEF's
# folder, and no other LEF beside the DEF is read. Fences and placement
# blockages guide the layout tool and are no mask shapes.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files                    = lef_files
options.lefdef_config.read_lef_with_def            = False
options.lefdef_config.produce_regions              = False
options.lefdef_config.produce_placement_blockages  = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# The DEF reader draws each cell from its LEF abstract. Those abstracts are
# emptied, the vias kept, and the cells' own layouts read in their place. A
# macro without a layout stays an empty cell of its name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# A hardened block's layout holds the kit's cells again: each read replaces
# the cells that it brings, which would otherwise get every shape twice
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, cell_options)

# Only the cells below the design's top cell are written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        faults += 1
    elif cell.is_empty():
        print(f"NOTE cell {cell.name} has no layout and stays empty")

result.write(gds_file)
print(f"wrote {gds_file} with {result.cells()} cells")
sys.exit(1 if faults else 0)
