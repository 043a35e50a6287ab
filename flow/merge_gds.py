"""GDS of the final layout, drawn with KLayout.

The DEF gives the placement, the wiring and the pins; each standard cell and
SRAM comes from the kit's own GDS, never from its LEF abstract. Pins go to the
kit's pin datatype (2) beside the drawn shapes, and their names to the label
datatype (25), as the platform's layer map says.

Environment: DEF, GDS (output), TECH_LEF, CELL_LEF, MACRO_LEFS, CELL_GDS,
MACRO_GDS, PLATFORM_DIR.
"""

import os
import sys

import klayout.db as db


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


env = os.environ
lef_files = [env["TECH_LEF"], env["CELL_LEF"], *env["MACRO_LEFS"].split()]
gds_files = [env["CELL_GDS"], *env["MACRO_GDS"].split()]
for path in lef_files + gds_files + [env["DEF"]]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

technology = db.Technology()
technology.load(os.path.join(env["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(env["PLATFORM_DIR"], "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
# Macros always from the GDS files, so that no abstract is left in the layout.
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(env["DEF"], options)
top = layout.top_cell()
design = env.get("TOP", "demod")
if top is None or top.name != design:
    fail(f"top cell is {top.name if top else 'missing'}, not {design}")

# Every cell under the top must have drawn Metal1 or be a via; an abstract
# would have only pins and obstructions.
metal1 = layout.find_layer(8, 0)
if metal1 is None:
    fail("no Metal1 drawing layer (8/0) in the layout")
masters = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_") or cell.name.startswith("via"):
        continue
    masters.add(cell.name)
    if cell.bbox().empty() or cell.begin_shapes_rec(metal1).at_end():
        fail(f"cell {cell.name} has no drawn Metal1: its GDS was not found")

# Layers that the map file gives no GDS number (outlines, regions) are dropped.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

pins = layout.find_layer(10, 2)
labels = layout.find_layer(10, 25)
if pins is None or labels is None or top.shapes(pins).is_empty() or top.shapes(labels).is_empty():
    fail("no Metal2 pin shapes (10/2) or pin labels (10/25) on the top cell")

# Without time stamps in the library header, the same DEF and kit give the
# same bytes, so a delivery can be compared by its checksum.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(env["GDS"], save_options)
print(f"gds: {env['GDS']} with {len(masters)} masters from {len(gds_files)} GDS files, "
      f"{top.shapes(pins).size()} Metal2 pin shapes")
