# GDS from the final DEF, with the cells and SRAMs taken from the kit's own layouts
#
# python3 flow/gds.py def_file=DEF gds_file=OUT map_file=MAP lef_files="..." layouts="..."

import sys

import klayout.db as db

arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
def_file = arguments["def_file"]
gds_file = arguments["gds_file"]
map_file = arguments["map_file"]
lef_files = arguments["lef_files"]
layouts = arguments["layouts"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False
config.produce_cell_outlines = False

# Every cell is resolved to its drawn layout by name, never to the LEF abstract
kit_layouts = []
for path in layouts.split():
    kit = db.Layout()
    kit.read(path)
    kit_layouts.append(kit)
config.macro_layouts = kit_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that no kit layout provides comes out empty. The SRAM layouts hold a few empty cells of their own,
# which come in once for each SRAM file.
kit_empty = {cell.name for kit in kit_layouts for cell in kit.each_cell() if cell.bbox().empty()}
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index()
    and cell.bbox().empty()
    and cell.name.split("$")[0] not in kit_empty
]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {layout.cells()} cells")
