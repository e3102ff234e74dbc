# Hold buffers by the stage that inserted them

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells
from hold_area import DELAY_MASTER, HOLD_NAME

MODES = ("func", "shift", "both", "none")


def read_block(path):
    if not os.path.isfile(path):
        raise layout_cells.CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise layout_cells.CheckError(f"no design in {path}")
    return database, chip.getBlock()


def hold_buffers(block):
    """Hold buffers of one database by instance name, with their master."""
    found = {}
    for inst in block.getInsts():
        if layout_cells.classify(inst) != "cell":
            continue
        master = inst.getMaster().getName()
        if HOLD_NAME.fullmatch(inst.getName()) or DELAY_MASTER.fullmatch(master):
            found[inst.getName()] = master
    return found


def parse_stages(words):
    stages = []
    for word in words:
        name, _, mode = word.partition(":")
        if not name or mode not in MODES:
            raise layout_cells.CheckError(f"stage '{word}' is not NAME:MODE with a mode of {', '.join(MODES)}")
        stages.append((name, mode))
    return stages


def main(arguments):
    if len(arguments) < 5:
        raise layout_cells.CheckError("usage: hold_stages.py OUTPUT LIMIT_PCT FOLDER BASE_STAGE STAGE:MODE ...")
    output, limit, folder, base = arguments[:4]
    try:
        float(limit)
    except ValueError:
        raise layout_cells.CheckError(f"limit {limit} is not a number")
    stages = parse_stages(arguments[4:])

    # Follow each hold buffer from the stage that first holds it
    database, block = read_block(os.path.join(folder, base + ".odb"))
    before = hold_buffers(block)
    odb.dbDatabase.destroy(database)
    earlier = len(before)
    print(f"hold_stages: {base}: {earlier} hold buffers before the first stage")
    origin = {name: base for name in before}
    inserted = {}
    removed = {}
    for stage, mode in stages:
        path = os.path.join(folder, stage + ".odb")
        database, block = read_block(path)
        present = hold_buffers(block)
        added = set(present) - set(before)
        gone = set(before) - set(present)
        inserted[stage] = len(added)
        removed[stage] = len(gone)
        for name in gone:
            del origin[name]
        for name in added:
            origin[name] = stage
        print(f"hold_stages: {stage} ({mode}): {len(added)} inserted, {len(gone)} removed, {len(present)} in all")
        before = present
        if stage != stages[-1][0]:
            odb.dbDatabase.destroy(database)

    # Area of the last stage's hold buffers, by the stage that inserted each
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    kept = {stage: [0, 0.0] for stage in [base] + [stage for stage, _ in stages]}
    masters = {}
    for inst in block.getInsts():
        if layout_cells.classify(inst) != "cell":
            continue
        area = layout_cells.area_um2(inst.getBBox(), dbu)
        cell_area += area
        name = inst.getName()
        if name in before:
            kept[origin[name]][0] += 1
            kept[origin[name]][1] += area
            masters[before[name]] = masters.get(before[name], 0) + 1
    if cell_area <= 0:
        raise layout_cells.CheckError(f"{block.getName()} has no standard cells")

    # Write one line a stage
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output + ".partial", "w") as stream:
        stream.write("# level NAME | database PATH | limit PCT | cells UM2 | stage NAME MODE INSERTED REMOVED KEPT KEPT_UM2 | master NAME COUNT\n")
        stream.write(f"level\t{block.getName()}\n")
        stream.write(f"database\t{os.path.join(folder, stages[-1][0] + '.odb')}\n")
        stream.write(f"limit\t{limit}\n")
        stream.write(f"cells\t{cell_area:.3f}\n")
        stream.write(f"stage\t{base}\tnone\t{earlier}\t0\t{kept[base][0]}\t{kept[base][1]:.3f}\n")
        for stage, mode in stages:
            count, area = kept[stage]
            stream.write(f"stage\t{stage}\t{mode}\t{inserted[stage]}\t{removed[stage]}\t{count}\t{area:.3f}\n")
        for master, count in sorted(masters.items()):
            stream.write(f"master\t{master}\t{count}\n")
    os.replace(output + ".partial", output)
    total = sum(count for count, _ in kept.values())
    area = sum(area for _, area in kept.values())
    print(f"hold_stages: {block.getName()} {total} hold buffers, {area:.1f} um2 of {cell_area:.1f} um2 "
          f"({100.0 * area / cell_area:.2f}%), written to {output}")
    return True


layout_cells.run(main)
