import pya

# tech, lefs, cells, design and out are set with -rd on the klayout command line
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# the SRAMs have no GDS in the kit and stay empty cells, which the sign-off decks take as black boxes
library = []
for path in cells.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    library.append(cell_layout)
config.macro_layouts = library
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    raise SystemExit("cells without layout: " + " ".join(sorted(missing)[:20]))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print("wrote %s: %d cells under %s" % (out, layout.cells() - 1, top.name))
