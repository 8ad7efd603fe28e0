import klayout.db as db

# Layer map and reader options of the platform's KLayout technology
LAYER_MAP = [
    "BOUNDARY : 100/0",
    *(f"M{n} : {level}/0" for n, level in ((1, 19), (2, 20), *((n, 10 * n) for n in range(3, 10)))),
    *(f"M{n}.PIN : {level}/251" for n, level in ((1, 19), (2, 20), *((n, 10 * n) for n in range(3, 10)))),
    *(f"M{n}.LABEL : {level}/2" for n, level in ((1, 19), (2, 20), *((n, 10 * n) for n in range(3, 10)))),
    "V0 : 18/0", "V1 : 21/0", *(f"V{n} : {10 * n + 5}/0" for n in range(2, 10)),
    "DIEAREA : 235/0",
]


def reader_options(lefs):
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = db.LayerMap.from_string("\n".join(LAYER_MAP))
    config.create_other_layers = False
    config.dbu = 0.00025
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    # Every cell comes in empty and takes its drawing from a GDS file below
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def merge(layout, path):
    """Fill the empty cells of the layout that the file draws, and share the cells both hold."""
    source = db.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()}
    waiting = {}
    for cell in layout.each_cell():
        if cell.name in names and cell.is_empty() and cell.child_cells() == 0:
            waiting[cell.name] = cell.cell_index()
            cell.name = cell.name + "__empty"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    drawn = {index: layout.cell(name).cell_index() for name, index in waiting.items()}
    parents = {parent for index in drawn for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        for instance in [each for each in layout.cell(parent).each_inst() if each.cell_index in drawn]:
            instance.cell_index = drawn[instance.cell_index]
    for index in drawn:
        layout.delete_cell(index)
    return sorted(waiting)


layout = db.Layout()
layout.read(design, reader_options(lefs.split()))
top = layout.top_cell()
for path in gds.split():
    drawn = merge(layout, path)
    print(f"{path}: {len(drawn)} cells")

# The libraries' unused cells are dropped, so that the design's cell is the only top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_cells() == 0)
print(f"cells without a drawing, kept as black boxes: {' '.join(empty) or 'none'}")
layout.write(out)
print(f"wrote {out}: {layout.cells()} cells, top {top.name}")
