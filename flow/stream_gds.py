# ============================================================================
# stream_gds.py : final DEF merged with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
build = sys.argv[1] if len(sys.argv) > 1 else "build/natoma_bdm"
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
# LEF paths are given in full, because the technology file would look for
# them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(stdcell, "lef", "sg13g2_tech.lef"),
    os.path.join(stdcell, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", name + ".lef") for name in macros]

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The kit's layouts replace the outlines that the DEF reader made from the
# LEF, and the SRAMs share their leaf cells by name. Cells that nothing
# places, such as via definitions without a wire, are dropped.
design = top.name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(sram, "gds", name + ".gds") for name in macros]
for source in sources:
    layout.read(source, merge)

top = layout.cell(design)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# A few of the SRAMs' own leaf cells are empty in the kit's layout.
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty()
           and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if missing:
    print("stream_gds: no layout for " + ", ".join(sorted(missing)[:10]))
    sys.exit(1)
if len(list(layout.top_cells())) != 1:
    print("stream_gds: more than one top cell")
    sys.exit(1)

layout.write(os.path.join(build, "final.gds"))
