# GDS view read back by KLayout: klayout -b -r scripts/views_gds.py -rd gds=FILE -rd block=BLOCK_TSV -rd abstract_only="CELLS"
import sys

import pya


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


die = None
with open(block) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:]]

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["haddock_obr"]:
    fail(f"the GDS has the top cells {tops}, not haddock_obr alone")
top = layout.top_cell()

# Every cell that the layout instantiates must carry shapes, or the merge
# left it empty. The kit's SRAM macros come as abstracts only, so they stay
# empty cells, which the top must fill with the macro layouts.
expected = set(abstract_only.split())
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
unexpected = [name for name in empty if name not in expected]
if unexpected:
    fail(f"{len(unexpected)} empty cells in the GDS, first {unexpected[0]}")
if empty:
    print(f"Note: empty macro cells without a layout in the kit: {' '.join(sorted(empty))}")

box = top.dbbox()
width = die[2] - die[0]
height = die[3] - die[1]
print(f"GDS: top cell haddock_obr, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um, die {width:.3f} x {height:.3f} um")
if box.left > die[0] + 0.001 or box.bottom > die[1] + 0.001 or box.width() < width - 0.002 or box.height() < height - 0.002:
    fail("the GDS does not cover the die")
print("GDS_CHECK PASS")
