import os
import sys

import klayout.db as db

def_file, partition_gds, out_file = sys.argv[1:4]
tech_file = os.environ["KLAYOUT_TECH"]
lef_files = [os.path.abspath(path) for path in
             [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MEMBER_LEF"]]]
cell_gds = os.environ["CELL_GDS"].split()
partition = "lag_member"

# The technology file gives the layer map. LEF paths count from the DEF's
# folder, so every LEF is named here by its full path, or the vias and the
# partition's abstract would be lost with only a warning.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# kit cells: the DEF reader drew them from their LEF, the kit's GDS replaces that
kit = db.Layout()
for path in cell_gds:
    kit.read(path)
kit_names = {cell.name for cell in kit.each_cell()}
for cell in layout.each_cell():
    if cell.name in kit_names:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# The partition's GDS holds the same kit cells, which are kept once. Its own
# top cell takes the place of the abstract in all eight instances.
abstract = layout.cell(partition)
abstract.name = partition + "_abstract"
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(partition_gds, merge)
hardened = layout.cell(partition)
if hardened is None or hardened.is_empty():
    sys.exit(f"gds: {partition_gds} has no cell {partition}")
instances = [instance for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]
for instance in instances:
    instance.cell_index = hardened.cell_index()
abstract.delete()
print(f"gds: {len(instances)} instances of {partition} merged from {partition_gds}")

# cells the layout does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell in use has a drawing, the SRAM models aside, and every via layer
# from V1 to V8 still has cuts in the top's own routing.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"gds: cells without a drawing: {' '.join(sorted(empty)[:20])}")
kit_and_partition = kit_names | {partition}
for via in range(1, 9):
    index = layout.find_layer(db.LayerInfo({1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}[via], 0))
    cuts = 0
    if index is not None:
        for instance in top.each_inst():
            if instance.cell.name not in kit_and_partition:
                cuts += instance.cell.shapes(index).size()
        cuts += top.shapes(index).size()
    print(f"gds: V{via} cuts in the top's routing: {cuts}")
    if cuts == 0:
        sys.exit(f"gds: no V{via} cuts left in the top's routing")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out_file, save)
print(f"gds: wrote {out_file}")
