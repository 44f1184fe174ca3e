import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, action="append", help="technology and cell LEF, then any block's abstract")
parser.add_argument("--layers", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--gds", required=True, help="cell layouts, separated by spaces")
parser.add_argument("--empty", default="", help="cells without layout, separated by spaces")
parser.add_argument("--blocks", default="", help="layouts of hardened blocks, separated by spaces")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF paths count from the DEF's folder, so the merged LEF is given with its full path. Without
# it the reader only warns, and every via of the routing is lost. Placement blockages and
# regions stay out, since the map has no layer for them and would draw them on the well layer.
technology = db.Technology()
technology.load(arguments.layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"read {arguments.def_file}: top cell {top.name}, {layout.cells()} cells")

# Every master that the DEF places must be a macro of the LEF, which fails where the LEF was not
# read, and the routing must arrive with cuts on every via layer up to M6.
macro_names = set()
for lef_file in arguments.lef:
    with open(lef_file) as lef:
        macro_names |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
masters = set()
with open(arguments.def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
unknown = masters - macro_names
if unknown:
    print(f"ERROR: {len(unknown)} masters of the DEF are not in {' '.join(arguments.lef)}: {' '.join(sorted(unknown)[:10])}")
    sys.exit(1)
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
for name, number in via_layers.items():
    index = layout.find_layer(number, 0)
    if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
        print(f"ERROR: no {name} cut in the routed layout")
        sys.exit(1)

# CELL LAYOUTS
# Every cell that the LEF defines as a macro loses its abstract and takes the kit's layout. Via
# cells stay as the DEF drew them.
placed = {index for index in top.each_child_cell() if layout.cell(index).name in macro_names}
for index in placed:
    layout.cell(index).clear()

for gds in arguments.gds.split():
    layout.read(gds)
    print(f"merged {gds}")

# HARDENED BLOCKS
# A block's layout is copied cell by cell. Its standard cells and SRAMs map onto the cells of the
# same name, which already hold the kit's layout. Its other cells, its vias among them, get the
# block's name in front, because the top's DEF can define a via of the same name with other shapes.
def copy_block(block_file):
    block = db.Layout()
    block.read(block_file)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"ERROR: {block_file} has a database unit of {block.dbu}, the top {layout.dbu}")
        sys.exit(1)
    block_top = block.top_cell()
    target_top = layout.cell(block_top.name)
    if target_top is None or target_top.cell_index() not in placed:
        print(f"ERROR: the top places no cell {block_top.name} of {block_file}")
        sys.exit(1)
    mapped = {}
    copied = 0
    # Children come before the cells that place them.
    for index in sorted(list(block_top.called_cells()) + [block_top.cell_index()],
                        key=lambda index: block.cell(index).hierarchy_levels()):
        cell = block.cell(index)
        if index == block_top.cell_index():
            target = target_top
        elif cell.name in macro_names:
            target = layout.cell(cell.name)
            if target is None:
                target = layout.create_cell(cell.name)
            mapped[index] = target.cell_index()
            continue
        else:
            target = layout.create_cell(f"{block_top.name}_{cell.name}")
        for layer_index in block.layer_indexes():
            info = block.get_info(layer_index)
            target.shapes(layout.layer(info)).insert(cell.shapes(layer_index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            target.insert(array)
        mapped[index] = target.cell_index()
        copied += 1
    print(f"merged {block_file}: {block_top.name} with {copied} cells of its own")

for block_file in arguments.blocks.split():
    copy_block(block_file)

# CELLS WITHOUT LAYOUT
allowed_empty = arguments.empty.split()
missing = []
empty = []
for index in placed:
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
for name in sorted(empty):
    print(f"left empty, no layout in the kit: {name}")
if missing:
    print(f"ERROR: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

# TOP CELL ALONE
# Cells of the kit's GDS that the design does not use are left out.
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
# The file carries no date, so that the same database always gives the same GDS.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(arguments.out, save_options)
print(f"wrote {arguments.out}: {merged.cells()} cells, {len(empty)} without layout")
