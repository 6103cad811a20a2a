# ============================================================================
# handoff_gds.py  Top GDS with its merged tile, checked and copied
# ============================================================================

import os
import re
import shutil
import sys

import pya


def fail(message):
    print("FAIL handoff_gds: " + message)
    sys.exit(1)


for name in (top_gds, block_gds):
    if not os.path.exists(name):
        print("ERROR handoff_gds could not run: no file " + name)
        sys.exit(2)

top_layout = pya.Layout()
top_layout.read(top_gds)
block_layout = pya.Layout()
block_layout.read(block_gds)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
tops = [cell.name for cell in top_layout.top_cells()]
if tops != [top_cell]:
    fail("top cells %s, want %s alone" % (tops, top_cell))
top = top_layout.cell(top_cell)
if not top_layout.has_cell(block_cell):
    fail("no cell %s in %s" % (block_cell, top_gds))
merged = top_layout.cell(top_layout.cell_by_name(block_cell))
block = block_layout.top_cell()
if block.name != block_cell:
    fail("%s has top cell %s, want %s" % (block_gds, block.name, block_cell))

placed = sum(1 for inst in top.each_inst() if inst.cell.name == block_cell)
print("FIGURE handoff_gds_%s_instances %d" % (block_cell, placed))

# Empty cells may only be the kit macros that ship no layout
empty = sorted(cell.name for cell in top_layout.each_cell()
               if cell.is_empty() and cell.name != top_cell)
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    fail("cells without layout: " + ", ".join(unexpected[:10]))

# ----------------------------------------------------------------------------
# Merged tile against the tile's own GDS
# ----------------------------------------------------------------------------
# The stream renames the tile's vias and takes its kit cells from the kit's
# GDS, so the two are compared by layer extent and by instance count
differences = []
compared = 0
if merged.child_instances() != block.child_instances():
    differences.append("%d instances against %d" % (merged.child_instances(), block.child_instances()))
for index in block_layout.layer_indexes():
    info = block_layout.get_info(index)
    box = block.dbbox_per_layer(index)
    if box.empty():
        continue
    compared += 1
    merged_index = top_layout.find_layer(info)
    if merged_index is None or merged_index < 0:
        merged_box = pya.DBox()
    else:
        merged_box = merged.dbbox_per_layer(merged_index)
    if merged_box != box:
        differences.append("layer %s: %s against %s" % (info, merged_box, box))
if differences:
    fail("%s in %s differs from %s: %s" % (block_cell, top_gds, block_gds, "; ".join(differences[:5])))

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
os.makedirs(os.path.dirname(cells_file), exist_ok=True)
with open(cells_file, "w") as channel:
    for name in empty:
        channel.write(name + "\n")
os.makedirs(os.path.dirname(out_file), exist_ok=True)
shutil.copyfile(top_gds, out_file + ".part")
os.replace(out_file + ".part", out_file)
print("PASS handoff_gds: %s with %d instances of %s, %d layers as in %s, empty cells %s"
      % (out_file, placed, block_cell, compared, block_gds, ", ".join(empty)))
