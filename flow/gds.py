# GDS stream-out

import os
import sys

import klayout.db as db


def setting(name):
    if name not in os.environ:
        sys.exit(f"setting {name} is missing from the environment (run the stage from make)")
    return os.environ[name]


build = setting("FLOW_BUILD")
design = setting("DESIGN")
platform = setting("PLATFORM_DIR")
definition = os.path.join(build, "6_final.def")
output = os.path.join(build, "6_final.gds")

# Take the layer map from the platform's technology
# The technology names its LEF relative to the DEF's folder, so the LEF list is given here with full
# paths, or the signal vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [setting("TECH_LEF")] + setting("CELL_LEFS").split()
config.read_lef_with_def = False
options.lefdef_config = config

# Read the routed design
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{definition} holds no cell {design}")

# Replace each cell's abstract with its layout
# Only cells that the libraries draw are cleared. The via cells that the DEF defines, such as the
# router's multi-cut vias, keep their shapes.
drawn = set()
for name in setting("GDS_FILES").split():
    library = db.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for name in setting("GDS_FILES").split():
    layout.read(name)

# Keep only the design's tree
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
empty = []
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith(tuple(setting("GDS_BLACK_BOXES").split())):
        empty.append(cell.name)
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}; cells outside the design: {orphans[:10]}")

streamed.write(output)
instances = sum(1 for _ in streamed.cell(design).each_inst())
print(f"wrote {output}: {instances} instances of {streamed.cells() - 1} cells")
