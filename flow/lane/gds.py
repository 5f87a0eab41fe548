import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given apart.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# Variables from the command line (klayout -rd NAME=VALUE)
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
platform_dir = globals()["platform_dir"]
sram_dir = globals()["sram_dir"]
sram_masters = globals()["sram_masters"].split()
top_name = globals()["top"]

# LEF AND DEF
# The LEF files are named with full paths, so the result does not depend on
# the folder of the DEF, and no LEF lying beside the DEF is read. Every cell
# is left empty here and filled from its GDS below.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{platform_dir}/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform_dir}/lef/sg13g2_tech.lef",
    f"{platform_dir}/lef/sg13g2_stdcell.lef",
] + [f"{sram_dir}/lef/{master}.lef" for master in sram_masters]
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# CELL LAYOUTS
cell_gds = [f"{platform_dir}/gds/sg13g2_stdcell.gds"] + [
    f"{sram_dir}/gds/{master}.gds" for master in sram_masters
]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# CHECKS
# A cell that stayed empty has no layout in any of the files above.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")

# OUTPUT
# Only the design and the cells below it are written, not the rest of the
# kit's libraries.
save = pya.SaveLayoutOptions()
# Every structure gets the same fixed date, so that one database always streams to the same bytes.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"gds: {gds_out}, {sum(1 for _ in top.each_child_cell())} cells under {top_name}")
