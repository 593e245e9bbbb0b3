# The hand-off GDS of a level, read back by KLayout: one top cell of the
# level's name. Run as: klayout -zz -rd gds=G -rd top=T -r THIS

import sys

import pya

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL gds {gds}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL gds {gds}: top cells {', '.join(tops) or 'none'}, not {top}")
    sys.exit(1)
print(f"PASS gds {gds}: top cell {top}, {layout.cells()} cells, {layout.top_cell().child_instances()} instances in the top")
