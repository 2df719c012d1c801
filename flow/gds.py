import pya

# CELL LAYOUTS
# A partition's GDS holds its own copies of the kit's cells. The first layout of a name is kept, because
# merging a second one into it would store every shape twice.
library = pya.Layout()
first_read = pya.LoadLayoutOptions()
first_read.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
shapes = {}
for path in cells.split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        count = sum(cell.shapes(layer).size() for layer in source.layer_indexes())
        if cell.name in shapes and shapes[cell.name] != count and not cell.is_ghost_cell():
            raise RuntimeError(f"gds: {cell.name} has {count} shapes in {path} and {shapes[cell.name]} before")
        shapes.setdefault(cell.name, count)
    library.read(path, first_read)

# DEF READER
# Every cell comes from its GDS and never from its LEF abstract, and the layer map puts pin shapes on
# the kit's pin datatype and the port names on its text datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = [library]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False

layout = pya.Layout()
layout.read(vars()["def"], options)

# CHECKS
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"gds: no cell {top} in the DEF")
placed = [layout.cell(index) for index in design.each_child_cell()]
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
missing += [cell.name for cell in placed if cell.is_empty()]
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, e.g. {', '.join(sorted(missing)[:5])}")
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    raise RuntimeError("gds: no via cells, so the LEF files were not read")
for other in [cell for cell in layout.top_cells() if cell.name != top]:
    other.prune_cell()

# No date in the header, so the same DEF always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"gds: {top}, {layout.cells()} cells, {len(vias)} via cells, written to {gds}")
