import pya

# FILES
# stream.txt, written by the final stage, names the LEFs, the cells' GDS and the layer map.
lefs, cell_gds, layer_map = [], [], None
with open(manifest) as listing:
    for line in listing:
        kind, path = line.split()
        if kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            cell_gds.append(path)
        elif kind == "map":
            layer_map = path

# LAYOUT
# Macros and cells come in as empty cells named by their FOREIGN entry, which the GDS then fills.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in cell_gds:
    layout.read(path)

# Every cell that the design places must have come with a GDS
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
used = set(layout.cell(index).name for index in top.each_child_cell())
missing = sorted(set(empty) & used)
if missing:
    raise RuntimeError("no GDS for " + ", ".join(missing))

# Cells of the libraries that the design does not place are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print("stream: %s with %d cells" % (gds_file, len(used)))
