import re
import sys

import pya

# klayout -zz -rd layout_def=DEF -rd lefs="LEF ..." -rd cells="GDS ..." -rd tech=LYT
#   -rd allow_empty=REGEX -rd out=GDS -r merge_gds.py
def_file = layout_def
lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = re.compile(allow_empty)

# DESIGN FROM DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
design = pya.Layout()
design.read(def_file, options)
design_top = design.top_cell()

lef_macros = set()
for lef in lef_files:
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                lef_macros.add(words[1])

# CELL LAYOUTS
# The first file gives every cell its layout. Later files add only the cells
# that are new, so that a block's own copies of the kit's cells are dropped.
merged = pya.Layout()
merged.dbu = design.dbu
for index, path in enumerate(cell_files):
    cell_options = pya.LoadLayoutOptions()
    if index:
        cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    merged.read(path, cell_options)
if abs(merged.dbu - design.dbu) > 1e-12:
    sys.exit(f"merge_gds: the cell layouts have a database unit of {merged.dbu}, the DEF {design.dbu}")

# TOP CELL
if merged.has_cell(design_top.name):
    sys.exit(f"merge_gds: a cell layout already holds {design_top.name}")
top = merged.create_cell(design_top.name)
top.copy_shapes(design_top)

# Macros and cells take their layouts from the GDS files, and vias, which the
# DEF alone defines, are copied with their shapes.
targets = {}
missing = []
empty = []
for child in design_top.each_child_cell():
    name = design.cell(child).name
    if name in lef_macros:
        if merged.has_cell(name) and not merged.cell(name).is_empty():
            targets[child] = merged.cell(name).cell_index()
        elif empty_allowed.fullmatch(name):
            cell = merged.cell(name) if merged.has_cell(name) else merged.create_cell(name)
            targets[child] = cell.cell_index()
            empty.append(name)
        else:
            missing.append(name)
    else:
        via = merged.create_cell(name)
        via.copy_tree(design.cell(child))
        targets[child] = via.cell_index()
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, among them {sorted(missing)[:5]}")

for instance in design_top.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = targets[instance.cell_index]
    top.insert(array)

# Cells of the GDS files that the design does not use are dropped.
for cell in list(merged.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same database always gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"merge_gds: {out} holds {top.name} with {top.child_instances()} instances; "
      f"left empty: {sorted(set(empty)) or 'none'}")
