# Final DEF streamed with the cells', SRAMs', pads' and bond pads' own layout
import os
import re
import sys

import pya

platform = globals()["platform"]
kit = globals()["kit"]
design = "padma_rrc"

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{platform}/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef",
]
gds_files = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{platform}/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{platform}/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds",
]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"merge: {path} is missing")

# Wires, vias and pins from the DEF, with the kit's layer map. The LEF
# paths are given whole, because relative ones count from the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge: the DEF has no cell {design}")

# Cell layouts replace the LEF abstracts of the same name
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
from_gds = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    from_gds.update(cell.name for cell in library.each_cell())
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, gds_options)

# Library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if name in macros and name not in from_gds)
if missing:
    sys.exit(f"merge: no layout for {len(missing)} cells, such as {missing[:5]}")

layout.write(globals()["out"])
print(f"merge: {len(used)} cells under {design}, written to {globals()['out']}")
