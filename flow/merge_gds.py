# GDS of the routed block: the DEF streamed with the kit's layer map, each
# standard cell taken from the kit's GDS and kept as an instance.
# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS -rd kit_dir=DIR
import os
import sys

import pya

kit_dir = globals().get("kit_dir") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
flavours = ["L", "SL", "R"]

with open(os.path.join(kit_dir, "KLayout/asap7.lyt")) as tech_file:
    technology = pya.Technology.technology_from_xml(tech_file.read())
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the flow's folder, so every
# LEF is given here by its full path.
lef_dir = os.path.join(kit_dir, "lef")
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(lef_dir, "fakeram_256x128.lef")]
)
config.read_lef_with_def = False

# Cells come from the kit's GDS. The SRAM has none in the kit, so it keeps
# the outline and pins of its LEF.
cell_layouts = []
for flavour in flavours:
    cells = pya.Layout()
    cells.read(os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "fhrx":
    sys.exit(f"merge_gds: the DEF gives no top cell fhrx ({top.name if top else 'none'})")

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name != "fakeram_256x128":
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(gds_file)
print(f"merge_gds: {gds_file}, {top.child_instances()} instances in fhrx, {layout.cells()} cells")
