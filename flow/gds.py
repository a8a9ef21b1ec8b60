import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# CELL LAYOUTS
# The kit's cells are handed to the DEF reader, which then instantiates them by
# name in place of their LEF abstracts.
cell_layouts = []
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF
# LEF files are given with full paths, because the layer file's own path counts
# from the DEF folder, and a missing LEF only warns and drops the vias.
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL CHECK
# A placed cell must come from the kit's GDS, unless it is a listed black box,
# whose cell keeps the LEF pins and outline.
known = set()
for cell_layout in cell_layouts:
    for index in range(cell_layout.cells()):
        known.add(cell_layout.cell(index).name)
patterns = [re.compile(pattern) for pattern in black_boxes.split()]
missing = []
boxes = []
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
for name in sorted(used):
    if name in known or name.startswith("VIA") or re.match(r".*_VIA\d*$", name):
        continue
    if any(pattern.fullmatch(name) for pattern in patterns):
        boxes.append(name)
    else:
        missing.append(name)
if missing:
    raise RuntimeError("no layout for cells " + " ".join(missing))

# OUTPUT
# The date records are written as zero, so that one layout always gives the
# same file and the same sha256.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"GDS: top cell {top.name}, {len(used)} masters, {top.child_instances()} instances, "
      f"black boxes {' '.join(boxes) or 'none'}")
