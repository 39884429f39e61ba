# Templemore-CTE: add the fill cells that metal_fill.drc wrote to the block's
# top cell, and write the filled layout without time stamps, so that the same
# inputs give the same file. It stops if the fill file brings anything but
# cells of filler shapes (datatype 22) placed in the top cell.
# usage: klayout -b -r merge_fill.py -rd layout=A.gds -rd fill=F.gds -rd output=B.gds -rd top=cte_top
import sys

import pya

layout_file, fill_file, output_file, top_name = layout, fill, output, top  # noqa: F821 (klayout -rd)
FILLER_DATATYPE = 22


def fail(message):
    print(f"merge_fill: {message}", file=sys.stderr)
    sys.exit(1)


merged = pya.Layout()
merged.read(layout_file)
before = {cell.cell_index() for cell in merged.each_cell()}
top_shapes_before = sum(merged.top_cell().shapes(li).size() for li in merged.layer_indexes())
merged.read(fill_file)
tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops} after the merge, expected only {top_name}")
top_cell = merged.top_cell()
if sum(top_cell.shapes(li).size() for li in merged.layer_indexes()) != top_shapes_before:
    fail(f"{fill_file} adds shapes to {top_name} itself")
added = [cell for cell in merged.each_cell() if cell.cell_index() not in before]
if not added:
    fail(f"{fill_file} added no fill cell")
for cell in added:
    if cell.child_cells() or list(cell.each_parent_cell()) != [top_cell.cell_index()]:
        fail(f"{cell.name} is not a leaf cell placed in {top_name} alone")
    for li in merged.layer_indexes():
        if not cell.shapes(li).is_empty() and merged.get_info(li).datatype != FILLER_DATATYPE:
            fail(f"{cell.name} holds shapes on {merged.get_info(li)}, not a filler layer")
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(output_file, options)
print(f"merge_fill: {len(added)} fill cells added to {top_name}, written to {output_file}")
