# GDS merge of scid

import sys

import klayout.db as db

# Read the options of the call
# klayout -rd passes them as globals: def_file, lef_files, gds_files, tech_file, gds_out
lefs = lef_files.split()
cell_gds = gds_files.split()

# Read the DEF with the platform's layer map
# The technology file lists its LEF files relative to the DEF's folder,
# which would lose every via of a DEF written elsewhere, so the LEF files
# are given here by their full paths.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = True
lefdef.macro_layout_files = cell_gds
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = db.Layout()
print(f"gds: reading {def_file} with {len(lefs)} LEF and {len(cell_gds)} cell GDS files")
layout.read(def_file, options)
top = layout.top_cell()

# Check the cells and vias
# Every standard cell must take its drawing from the cell GDS. Only the
# SRAM macros, which the kit ships without a layout, may stay abstract.
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
masters = set()
for path in lefs:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
used = {layout.cell(index).name for index in top.each_child_cell()} & masters
abstract = sorted(used - drawn)
undrawn = [name for name in abstract if not name.startswith("fakeram")]
if undrawn:
    sys.exit(f"gds: {len(undrawn)} cells have no layout: {', '.join(undrawn[:5])}")
cuts = {}
for level, number in zip(range(1, 8), (21, 25, 35, 45, 55, 65, 75)):
    index = layout.find_layer(db.LayerInfo(number, 0))
    shapes = top.begin_shapes_rec(index) if index is not None else None
    count = 0
    while shapes is not None and not shapes.at_end():
        count += 1
        shapes.next()
    cuts[f"V{level}"] = count
print("gds: cuts " + ", ".join(f"{name} {count}" for name, count in cuts.items()))
if min(cuts.values()) == 0:
    sys.exit("gds: a via layer is empty, so the vias of the DEF were lost")

layout.write(gds_out)
print(f"gds: wrote {gds_out}, top cell {top.name}, {len(used)} masters, abstract: {', '.join(abstract)}")
