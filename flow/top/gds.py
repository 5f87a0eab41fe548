import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# CELL LAYOUTS
# The lane's GDS is read first and kept whole, with its own copies of the
# kit's cells and SRAMs, so that the lane stays exactly as it was signed off.
# The kit's files then only add the cells that the lane does not use.
library = pya.Layout()
sources = [os.environ["LANE_GDS"], os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for source in sources:
    library.read(source, skip)

# DEF
# Every macro is taken from the cell layouts, never drawn from its LEF.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams] + [os.environ["LANE_LEF"]]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]
lefdef.paths_relative_to_cwd = True
lefdef.via_cellname_prefix = "bdu_top_via_"

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# CHECK
# A macro that none of the cell layouts holds would come out empty.
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = [cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()]
if missing:
    print("cells without layout: %s" % " ".join(sorted(missing)))
    sys.exit(1)
lanes = [inst for inst in top.each_inst() if inst.cell.name == "bdu_lane"]
if len(lanes) != 4:
    print("%d lane instances in %s, expected 4" % (len(lanes), top.name))
    sys.exit(1)

save = pya.SaveLayoutOptions()
# Every structure gets the same fixed date, so that one database always streams to the same bytes.
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(os.environ["GDS_FILE"], save)
print("%s: top cell %s, %d cells, %d lanes" % (os.environ["GDS_FILE"], top.name, layout.cells(), len(lanes)))
