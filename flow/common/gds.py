# ============================================================================
# gds.py
# GDS merge of a final DEF with its cell layouts
# ============================================================================

import os
import re
import subprocess
import sys

import klayout.db as db

flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
level = os.environ["LEVEL"]
blocks = os.environ.get("GDS_BLOCKS", "").split()

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The file names come from the same settings that the layout stages read.
query = f"""
source {flow_dir}/settings/kit.tcl
source {flow_dir}/settings/{level}.tcl
puts [join [concat $tech_lef $cell_lefs $macro_lefs $level_lefs] ,]
puts [join $cell_gds ,]
puts $gds_tech
puts $gds_empty
puts $design
"""
answer = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
if answer.returncode != 0:
    sys.exit(f"gds: settings not read: {answer.stderr.strip()}")
lefs, cell_gds, tech_file, allow_empty, design = answer.stdout.strip().split("\n")

# The DEF reader looks for a relative LEF beside the DEF and, failing that,
# places a dummy macro with no size, which mirrors a block about its origin
# instead of its outline. Every LEF is therefore named by its full path and
# must exist.
lefs = [os.path.abspath(path) for path in lefs.split(",")]
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: LEF not found: {', '.join(missing)}")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The kit's technology names its LEF relative to the DEF, so every LEF is
# named here in full. Macros come in as empty cells that the layouts fill,
# and the level's own vias get their own names, so that they never meet the
# vias of a block's GDS.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.via_cellname_prefix = f"VIA_{design}_"
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# A cell that is already drawn keeps its shapes: a block's GDS brings the
# kit's cells again, which must match those read before.
drawn = {cell.name: cell.bbox() for cell in layout.each_cell() if not cell.is_empty()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
errors = 0
for path in cell_gds.split(",") + blocks:
    print(f"gds: reading {path}")
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name in drawn and not cell.is_empty() and cell.bbox() != drawn[cell.name]:
            print(f"gds: ERROR {cell.name} of {path} differs from the one read before")
            errors += 1
    layout.read(path, merge)
    drawn = {cell.name: cell.bbox() for cell in layout.each_cell() if not cell.is_empty()}

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every block lies where the DEF places it, inside the die.
with open(os.environ["GDS_DEF"]) as handle:
    def_text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
die_box = db.DBox(*(int(value) / units for value in die.groups()))
block_names = set()
for path in blocks:
    source = db.Layout()
    source.read(path)
    block_names.update(cell.name for cell in source.top_cells())
placed = 0
for instance in top.each_inst():
    if instance.cell.name in block_names:
        placed += 1
        if not die_box.contains(instance.dbbox().p1) or not die_box.contains(instance.dbbox().p2):
            print(f"gds: ERROR {instance.cell.name} at {instance.dbbox()} lies outside the die {die_box}")
            errors += 1
if blocks and placed == 0:
    print("gds: ERROR no block is placed in the top")
    errors += 1

empty = re.compile(allow_empty)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        if empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, as its kit states")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, nothing written")
# Without dates in the library header the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], save)
print(f"gds: wrote {os.environ['GDS_OUT']}, {len(list(top.called_cells()))} cells under {design}")
