import fnmatch
import os

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# LEF AND DEF
# Cells and blocks take their layout from the GDS files named here.
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
block_layouts = [os.path.abspath(path) for path in layouts.split()]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"fakeram_256x{width}.lef") for width in (128, 64)]
lef_files += [os.path.abspath(path) for path in lefs.split()]

options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts + block_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in top]}")

# CHECKS
# A cell that is used but empty came from no layout. Only the black boxes,
# which have none (the kit's SRAMs, the PLL), may stay empty.
allowed = black_boxes.split()
empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty()
    and cell.parent_cells() > 0
    and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed)
)
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(empty[:20])}")

layout.write(os.path.abspath(output))
print(f"wrote {output}: top cell {top[0].name}, {layout.cells()} cells")
