import re
import sys

import klayout.db as db

# The GDS as the chip's merge reads it: its top cell is the level, its
# extent is the LEF's outline, and at the top every tile copy has the
# tile's layout inside rather than an empty cell.
USAGE = "usage: handoff_gds.py LEVEL GDS LEF [TILE_COPIES]"


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit(USAGE)
    level, gds, lef = argv[1], argv[2], argv[3]
    copies = int(argv[4]) if len(argv) == 5 else 0
    failures = []

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read(), re.M)
    if not size:
        sys.exit(f"handoff_gds: {lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        sys.exit(f"READBACK FAIL {level} {gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        failures.append(f"top cells {tops}, not [{level}]")
    else:
        box = layout.top_cell().dbbox()
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            failures.append(f"extent {box.width():.3f} x {box.height():.3f} um against the LEF's {width} x {height}")

    if copies:
        tile = layout.cell("omu_tile")
        if tile is None or tile.is_empty() or tile.bbox().empty():
            failures.append("omu_tile is missing or empty")
        else:
            placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == "omu_tile")
            if placed != copies:
                failures.append(f"{placed} copies of omu_tile, not {copies}")

    for failure in failures:
        print(f"READBACK FAIL {level} {gds}: {failure}")
    if failures:
        sys.exit(1)
    print(f"READBACK OK {level} {gds}: {width} x {height} um, {layout.cells()} cells")


if __name__ == "__main__":
    main(sys.argv)
