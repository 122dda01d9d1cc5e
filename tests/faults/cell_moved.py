# Deliberate test bug for the XOR check: a copy of a GDS with one standard cell moved east
# usage: python3 cell_moved.py IN_GDS OUT_GDS [MOVE_UM]
# With MOVE_UM 0 the copy is written through the same reader and writer, unchanged.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
move = float(sys.argv[3]) if len(sys.argv) > 3 else 2.88

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The lowest, then leftmost, placement of a logic cell, so the same one is picked every time
logic = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("sg13g2_")
         and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie"))]
if not logic:
    sys.exit(f"no sg13g2 logic cell placed in {top.name}")
chosen = min(logic, key=lambda instance: (instance.dbbox().bottom, instance.dbbox().left))
box = chosen.dbbox()
if move:
    print(f"{chosen.cell.name} at ({box.left:.3f}, {box.bottom:.3f}) um moved {move:g} um east")
    chosen.transform(db.DTrans(move, 0.0))

layout.write(target)
