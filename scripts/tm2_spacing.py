#!/usr/bin/env python3
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)          # the kit's deck leaves inductors out of TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0


def main():
    results = []

    def result(passed, item, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    def finish():
        passed = results.count(True)
        failed = results.count(False)
        print(f"tm2_spacing: {passed} passed, {failed} failed")
        return 1 if failed or not passed else 0

    if len(sys.argv) != 2:
        result(False, "inputs", "usage: tm2_spacing.py GDS")
        return finish()
    path = sys.argv[1]

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        result(False, "inputs", f"cannot read {path}: {error}")
        return finish()
    tops = layout.top_cells()
    if len(tops) != 1:
        result(False, "inputs", f"{path} has {len(tops)} top cells")
        return finish()
    top = tops[0]

    # LAYERS
    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOP_METAL2) - region(INDUCTOR)
    metal.merge()
    if metal.is_empty():
        result(False, "inputs", f"no TopMetal2 shapes on {TOP_METAL2[0]}/{TOP_METAL2[1]} in {top.name}")
        return finish()

    # WIDE LINES
    # Shrinking by half the width and growing back keeps only what is wider
    # than 5 um, as the kit's deck does.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # SPACING
    # Edges that face a wide line closer than 5 um, where their projections
    # overlap for more than 50 um. Wide lines are checked among themselves and
    # against the narrow rest, since a separation check between two layers
    # that overlap reports nothing.
    space = int(round(SPACE_UM / dbu))
    run = int(round(PARALLEL_RUN_UM / dbu)) + 1
    pairs = wide.space_check(space, False, db.Metrics.Euclidian, None, run, None)
    pairs += (metal - wide).separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None)

    for pair in pairs.each():
        first, second = pair.first, pair.second
        box = pair.bbox()
        centre_x = (box.left + box.right) / 2 * dbu
        centre_y = (box.bottom + box.top) / 2 * dbu
        distance = pair.distance() * dbu
        length = min(first.length(), second.length()) * dbu
        result(False, f"TM2.bR at ({centre_x:.2f}, {centre_y:.2f}) um",
               f"{distance:.3f} um apart over {length:.1f} um (limit {SPACE_UM} um beside a line wider than "
               f"{WIDE_UM} um for more than {PARALLEL_RUN_UM} um)")

    if pairs.is_empty():
        wide_count = sum(1 for _ in wide.each_merged())
        result(True, f"TM2.bR in {top.name}",
               f"no wide line closer than {SPACE_UM} um to a neighbour over more than {PARALLEL_RUN_UM} um "
               f"({sum(1 for _ in metal.each())} TopMetal2 shapes, {wide_count} wider than {WIDE_UM} um)")
    else:
        print(f"NOTE {pairs.count()} TM2.bR violations in {top.name}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
