# SLVT share of one level

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

LIMIT_PCT = float(os.environ.get("SLVT_LIMIT_PCT", "25"))


def main(arguments):
    block = layout_cells.load(arguments, "slvt_share.py")
    dbu = block.getDbUnitsPerMicron()

    # Count standard cells by threshold voltage
    counts = {}
    areas = {}
    unknown = []
    for inst in block.getInsts():
        if layout_cells.classify(inst) != "cell":
            continue
        vt = layout_cells.threshold(inst.getMaster().getName())
        if vt is None:
            unknown.append(inst.getMaster().getName())
            continue
        counts[vt] = counts.get(vt, 0) + 1
        areas[vt] = areas.get(vt, 0.0) + layout_cells.area_um2(inst.getBBox(), dbu)
    if unknown:
        raise layout_cells.CheckError(f"{len(unknown)} cells of no known threshold voltage, first {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        raise layout_cells.CheckError(f"{block.getName()} has no standard cells")

    # The limit counts cells. The area share is printed beside it.
    total_area = sum(areas.values())
    for vt in sorted(counts):
        print(f"slvt_share: {block.getName()} {vt:5s} {counts[vt]:7d} cells ({100.0 * counts[vt] / total:5.1f}%), "
              f"{areas[vt]:10.1f} um2 ({100.0 * areas[vt] / total_area:5.1f}%)")
    share = 100.0 * counts.get("SLVT", 0) / total
    passed = share <= LIMIT_PCT
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} slvt_share {share:.2f}% of {total} cells, limit {LIMIT_PCT:g}%")
    return passed


layout_cells.run(main)
