import sys

import klayout.db as kdb

# A level's GDS must read, have the level as its only top cell with a
# non-empty outline, and hold the cells that it places as macros.
failed = 0
for argument in sys.argv[1:]:
    path, level, *needed = argument.split(":")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL gds {level}: {path} did not read: {error}")
        failed += 1
        continue

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        print(f"FAIL gds {level}: top cells {tops}, expected {level}")
        failed += 1
        continue

    box = layout.top_cell().dbbox()
    missing = [name for name in needed if not layout.has_cell(name)]
    if box.empty() or missing:
        print(f"FAIL gds {level}: outline {box}, cells not found: {missing}")
        failed += 1
        continue
    print(f"PASS gds {level}: {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers")

if len(sys.argv) < 2:
    print("FAIL gds: no file named")
    failed += 1
sys.exit(1 if failed else 0)
