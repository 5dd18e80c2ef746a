# eis_top GDS stream

# Run as: klayout -b -zz -r stream.py -rd design_def=... -rd top=... -rd lefs="..."
#   -rd gds_in="..." -rd gds_out=...
# lefs names the macro LEFs beyond the kit's technology and cell LEFs, and
# gds_in the layouts of hardened blocks, which carry their own copies of the
# kit's cells.

import os
import re
import sys
import tempfile

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
kit_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
]
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# Macros that the kit ships without a layout
empty_allowed = re.compile(r"fakeram.*")

# Read the DEF with every LEF by absolute path
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = kit_lefs + [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"[stream] reading {design_def}", flush=True)
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias, so that the layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the kit's cells
for path in kit_gds:
    print(f"[stream] reading {path}", flush=True)
    layout.read(path)

# The kit's cells, which a block's layout carries copies of
kit_cells = set()
for path in kit_gds:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

# Read each block without its copies of the kit's cells, which are already
# in the layout. The block's other cells, its vias, take the block's name as
# a prefix: a via of the block may share its name with one of the top's
# and differ from it. In run signoff-3 the tile's VIA_VIA45_1_2_58_58 (M4
# pad 0.104 x 0.024 um) took the top's (0.116 x 0.096 um) at 9,177 places,
# and the sign-off found the tile not drawn as in its library.
for path in gds_in.split():
    print(f"[stream] reading {path}", flush=True)
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in kit_cells:
            if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
                cell.clear()
        else:
            cell.name = f"{block_top.name}_{cell.name}"
            renamed += 1
    print(f"[stream] {block_top.name}: {renamed} cells of its own renamed with its name", flush=True)
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        stripped = handle.name
    block.write(stripped)
    layout.read(stripped)
    os.unlink(stripped)

# Keep only the top's tree
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# Every cell must have a layout, apart from the macros that ship without one
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"[stream] {cell.name} has no layout, as the kit ships it")
        else:
            print(f"[stream] ERROR: {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[stream] ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_out)
print(f"[stream] wrote {gds_out} with {result.cells()} cells", flush=True)
