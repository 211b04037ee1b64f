import sys
from pathlib import Path

import klayout.db as db

gds, ports = Path(sys.argv[1]), Path(sys.argv[2])
if not gds.is_file() or gds.stat().st_size == 0:
    sys.exit(f"views: {gds} is missing or empty")
_, width, height = ports.read_text().splitlines()[0].split()

# KLayout reads LEF, DEF and OASIS as readily, so the stream's header record is checked first.
with gds.open("rb") as stream:
    if stream.read(4) != b"\x00\x06\x00\x02":
        sys.exit(f"views: {gds} is not a GDS stream")

# The block's own cell must be the only top cell and span the die.
layout = db.Layout()
layout.read(str(gds))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["gse"]:
    sys.exit(f"views: {gds} has the top cells {tops}, not gse alone")
box = layout.top_cell().dbbox()
print(f"views: {gds} top cell gse, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
    sys.exit(f"views: the GDS spans {box.width():.3f} x {box.height():.3f} um, the die {width} x {height} um")
