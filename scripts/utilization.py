# Utilization of the final partition

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

# The core is sized for 56% at the final database. The band of 2 points is the
# one that the floorplan check projects placement into.
TARGET_PCT = float(os.environ.get("UTILIZATION_PCT", "56"))
TOLERANCE_PCT = float(os.environ.get("UTILIZATION_TOLERANCE_PCT", "2"))


def main(arguments):
    block = layout_cells.load(arguments, "utilization.py")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = layout_cells.area_um2(core, dbu)
    if core_area <= 0:
        raise layout_cells.CheckError(f"{block.getName()} has no core area")

    # Sum cells, taps and macros
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = []
    for inst in block.getInsts():
        kind = layout_cells.classify(inst)
        areas[kind] += layout_cells.area_um2(inst.getBBox(), dbu)
        counts[kind] += 1
        if not inst.isPlaced():
            unplaced.append(inst.getName())
    if counts["cell"] == 0:
        raise layout_cells.CheckError(f"{block.getName()} has no standard cells")
    if unplaced:
        raise layout_cells.CheckError(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / core_area
    print(f"utilization: {block.getName()} core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.1f} um2")
    for kind in ("cell", "tap", "macro", "fill"):
        print(f"utilization: {kind:5s} {counts[kind]:7d} instances {areas[kind]:10.1f} um2")
    passed = abs(utilization - TARGET_PCT) <= TOLERANCE_PCT
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} utilization {utilization:.2f}% (cells, taps and macros over the core), "
          f"target {TARGET_PCT:g}% +/- {TOLERANCE_PCT:g}")
    return passed


layout_cells.run(main)
