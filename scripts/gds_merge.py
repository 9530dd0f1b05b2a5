# ------------------------------------------------------------------
# gds_merge.py    Routed DEF streamed with the kit's cell layouts
# ------------------------------------------------------------------

import sys

import klayout.db as db

# Bit cells inside the SRAM layouts that the kit leaves empty
EMPTY_ALLOWED = (
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR",
)


# Inputs come from KLayout's -rd NAME=VALUE, lists separated by commas
def setting(name):
    value = globals().get(name)
    if value is None:
        print(f"gds_merge: missing -rd {name}=...")
        sys.exit(1)
    return value


def_file = setting("def")
output_file = setting("output")
lef_files = setting("lefs").split(",")
gds_files = setting("gds").split(",")
map_file = setting("map")
top_name = setting("top")

# ==================================================================
# DEF with the cell layouts
# ==================================================================

# LEF paths are given in full, since the reader would otherwise look
# for them beside the DEF and drop the vias with a warning alone.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.macro_layout_files = gds_files
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds_merge: no top cell {top_name} in {def_file}")
    sys.exit(1)

# ==================================================================
# Checks
# ==================================================================

# Every cell under the top has a layout of its own, apart from the
# empty bit cells of the SRAMs. Cells that both SRAM layouts hold come
# in twice, the second time with a suffix ($1).
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and cell.name.split("$")[0] not in EMPTY_ALLOWED:
        empty.append(cell.name)
if empty:
    print("gds_merge: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

instances = sum(1 for _ in top.each_inst())
print(f"gds_merge: {top_name} with {instances} instances, {len(list(top.called_cells()))} cells below it")

# Only the top and what it calls are written
save = db.SaveLayoutOptions()
save.write_context_info = False
save.select_cell(top.cell_index())
layout.write(output_file, save)
print(f"gds_merge: wrote {output_file}")
