# Hold-buffer area of one level

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

# Hold repair names its buffers hold*, the routed buffer ECO eco_hold_buffer*;
# the kit's HB cells are delay cells.
HOLD_NAME = re.compile(r"(.*/)?(hold|eco_hold_buffer)\d+")
DELAY_MASTER = re.compile(r"HB\d+x\w+_ASAP7_75t_\w+")


def main(arguments):
    if len(arguments) < 2:
        raise layout_cells.CheckError("usage: hold_area.py LIMIT_PCT LAYOUT")
    try:
        limit = float(arguments[0])
    except ValueError:
        raise layout_cells.CheckError(f"limit {arguments[0]} is not a number")
    block = layout_cells.load(arguments[1:], "hold_area.py")
    dbu = block.getDbUnitsPerMicron()

    # Sum standard cells and the hold buffers among them
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    by_master = {}
    for inst in block.getInsts():
        if layout_cells.classify(inst) != "cell":
            continue
        area = layout_cells.area_um2(inst.getBBox(), dbu)
        cell_area += area
        master = inst.getMaster().getName()
        if HOLD_NAME.fullmatch(inst.getName()) or DELAY_MASTER.fullmatch(master):
            hold_area += area
            hold_count += 1
            by_master[master] = by_master.get(master, 0) + 1
    if cell_area <= 0:
        raise layout_cells.CheckError(f"{block.getName()} has no standard cells")

    share = 100.0 * hold_area / cell_area
    print(f"hold_area: {block.getName()} standard cells {cell_area:.1f} um2")
    for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
        print(f"hold_area: {count:6d} x {master}")
    passed = share <= limit
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} hold_area {share:.2f}% ({hold_count} buffers, {hold_area:.1f} um2), limit {limit:g}%")
    return passed


if __name__ == "__main__":
    layout_cells.run(main)
