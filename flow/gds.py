# GDS of the final DEF, streamed with the platform's layer map and the kit's cell layouts.

import pya

top = "host_lookup"
vts = ["L", "R", "SL"]

# The .lyt gives the layer map and reader options. Its LEF paths are relative and would be read
# from the DEF's folder, which loses every via with only a warning, so they are set here in full.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts] \
    + [f"{platform}/lef/fakeram_256x64.lef"]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF hold only their LEF shapes. They are emptied and filled from the kit's GDS,
# except the vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# The kit ships no layout for the SRAM, which stays an empty black box
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    raise RuntimeError(f"{errors} errors, no GDS written")

output.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in output.each_cell())} cells")
