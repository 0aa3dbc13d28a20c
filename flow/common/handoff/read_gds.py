# ============================================================================
# read_gds.py : hand-off GDS read back by KLayout
# ============================================================================

# Run as klayout -b -r read_gds.py -rd gds=FILE -rd design=NAME -rd width=UM -rd height=UM

import sys

import pya


def fail(message):
    print(f"FAIL gds {gds}: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:  # KLayout raises its own error types
    fail(str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design}")

# The layout fills the abstract's outline
box = layout.top_cell().dbbox()
size = (float(width), float(height))
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001:
    fail(f"extent {box} against the abstract's 0 0 {size[0]} {size[1]}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"PASS gds {gds}: top cell {design}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(empty)} without shapes")
