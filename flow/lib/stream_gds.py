# GDS of a level from its final DEF, with the cells kept as instances of the
# kit's layouts. Run as: klayout -zz -rd def=D -rd files=F -rd out=G -r THIS
# where F is the file list that the final stage writes.

import fnmatch
import os
import sys

import pya


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# file list: layer map, LEFs, cell layouts, black boxes
layer_map, lefs, libraries, black_boxes = None, [], [], []
with open(files) as listing:
    for line in listing:
        if not line.strip():
            continue
        kind, path = line.split(None, 1)
        path = path.strip()
        if kind == "layers":
            layer_map = path
        elif kind == "lef":
            lefs.append(os.path.abspath(path))
        elif kind == "gds":
            libraries.append(os.path.abspath(path))
        elif kind == "black_box":
            black_boxes.append(path)
        else:
            fail(f"unknown entry '{kind}' in {files}")
for path in [layer_map, *lefs, *libraries]:
    if not path or not os.path.exists(path):
        fail(f"missing file {path}")

# The layer map's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with warnings only. The LEFs are named
# here by absolute path instead, and none is picked up beside the DEF.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

# cells come from their layouts, never from LEF geometry
cell_layouts = []
for path in libraries:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# A master without a layout comes out empty. Only the black boxes may.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} masters have no layout: {', '.join(sorted(empty)[:10])}")

# The routing must have its vias. The reader makes a cell of each via, and
# the kit's cells have none above V1, so V2 to V5 count the routing's.
vias = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (25, 35, 45, 55):
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
if vias == 0:
    fail("the routing has no vias from V2 up")

instances = top.child_instances()
print(f"stream: {top.name}, {instances} instances of {top.child_cells()} cells, {vias} vias from V2 up, "
      f"black boxes {', '.join(sorted(cell.name for cell in layout.each_cell() if cell.is_empty())) or 'none'}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out + ".tmp", save)
os.replace(out + ".tmp", out)
print(f"stream: wrote {out}")
