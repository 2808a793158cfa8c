"""Drawing-grid check of a GDS with the kit's macros as black boxes.

Usage: offgrid_check.py GDS TOP DESIGN_JSON [--no-black-boxes]

A shape is on the grid in the top cell when its own points and every
placement on its way up are, so each cell is checked once in its own
coordinates. Texts are left out, as in the kit's deck. The kit's macros
among the design file's are black boxes: their placements are checked, their
contents are not.
"""
import glob
import json
import os
import sys

import klayout.db as db

GRID_NM = 5


def off_grid(value):
    return value % GRID_NM != 0


def shape_points(shape):
    if shape.is_box():
        box = shape.box
        return [box.p1, box.p2]
    if shape.is_path():
        path = shape.path
        points = list(path.each_point())
        return points + [db.Point(path.width, 0)]
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points += list(polygon.each_point_hole(hole))
        return points
    return []


def main(argv):
    if len(argv) < 4:
        print("FAIL usage: offgrid_check.py GDS TOP DESIGN_JSON [--no-black-boxes]")
        return 1
    gds, top_name, design = argv[1], argv[2], argv[3]
    black_boxes = set()
    if "--no-black-boxes" not in argv[4:]:
        try:
            macros = json.load(open(design))["macros"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL design: cannot read the macros of {design}: {error}")
            return 1
        kit = os.environ.get("PDK_ROOT", "")
        if not kit:
            print("FAIL kit: PDK_ROOT is not set")
            return 1
        black_boxes = {name for name in macros
                       if glob.glob(f"{kit}/ihp-sg13g2/libs.ref/*/gds/{name}.gds")}
        if not black_boxes:
            print(f"FAIL kit: none of the macros of {design} is a kit macro under {kit}")
            return 1

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL gds: cannot read {gds}: {error}")
        return 1
    if round(layout.dbu * 1000, 6) != 1.0:
        print(f"FAIL gds: database unit {layout.dbu} um, expected 0.001")
        return 1
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL gds: no cell {top_name} in {gds}")
        return 1

    # CELLS BELOW THE TOP, BLACK BOXES LEFT CLOSED
    checked = []
    seen = {top.cell_index()}
    pending = [top]
    boxes_found = set()
    while pending:
        cell = pending.pop()
        checked.append(cell)
        for instance in cell.each_inst():
            child = instance.cell
            if child.name in black_boxes:
                boxes_found.add(child.name)
                continue
            if child.cell_index() not in seen:
                seen.add(child.cell_index())
                pending.append(child)

    # SHAPES AND PLACEMENTS
    misses = []
    shapes = 0
    placements = 0
    for cell in checked:
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                shapes += 1
                for point in shape_points(shape):
                    if off_grid(point.x) or off_grid(point.y):
                        misses.append(f"{info.layer}/{info.datatype} in {cell.name} at "
                                      f"({point.x / 1000:.3f}, {point.y / 1000:.3f})")
                        break
        for instance in cell.each_inst():
            placements += 1
            array = instance.cell_inst
            vectors = [array.trans.disp]
            if array.is_regular_array():
                vectors += [array.a, array.b]
            if any(off_grid(vector.x) or off_grid(vector.y) for vector in vectors):
                misses.append(f"placement of {instance.cell.name} in {cell.name} at "
                              f"({array.trans.disp.x / 1000:.3f}, {array.trans.disp.y / 1000:.3f})")

    print(f"offgrid: {len(checked)} cells, {shapes} shapes, {placements} placements on the {GRID_NM} nm grid; "
          f"black boxes {', '.join(sorted(boxes_found)) or 'none'}")
    if shapes == 0:
        print("FAIL offgrid: no shape was read")
        return 1
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"FAIL offgrid: {len(misses)} shapes or placements off the {GRID_NM} nm grid")
        return 1
    print(f"PASS offgrid: every shape and placement outside the black boxes is on the {GRID_NM} nm grid")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
