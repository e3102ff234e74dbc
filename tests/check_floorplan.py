# Floorplan and scan targets of the placed partition

import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import check_chains, read_listing  # noqa: E402

# Targets
UTILIZATION_PCT = 56.0
# Placement leaves the clock tree, hold buffers and repair after routing to
# come. With the scan chains ordered by clock net and the HB delay cells for
# hold, part-route-13 grew 8.2% from placement to its routed database (6,729.3
# to 7,280.7 um2), and the projection allows 9%. The projected final figure must
# lie within 2 points of 56%, about 6% of the cell area either way.
GROWTH_AFTER_PLACEMENT = 0.09
UTILIZATION_TOLERANCE_PCT = 2.0
HALO_UM = 1.08
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_MASTER = "BUFx2_ASAP7_75t_R"
HOLD_ROOM_DEPTH_UM = 6.48
SOUTH_PORTS = re.compile(r"phy_.*|ch_clk|ch_rst_n")
SYNCHRONIZER_FLOPS = re.compile(r".*\.(stage1|stage2|q)(\[\d+\])?_reg")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+")
SCAN_BITS = [0, 1, 2, 3]

if len(sys.argv) != 2:
    print("usage: check_floorplan.py PLACED.odb", file=sys.stderr)
    sys.exit(2)
database_path = sys.argv[1]
stage_dir = os.path.dirname(database_path)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

passed = 0
failed = 0
missed = 0
checked = set()

# Read the misses that stand listed, each with its reason, in signoff/pending
# A row names its check with underscores for spaces (check_floorplan:utilization_setting).
listed = set()
with open(os.path.join(root, "signoff/pending")) as pending_file:
    for line in pending_file:
        row = line.split(maxsplit=1)[0] if line.strip() else ""
        if row.startswith("check_floorplan:"):
            listed.add(row.split(":", 1)[1].replace("_", " "))


def check(name, ok, detail):
    global passed, failed, missed
    checked.add(name)
    if ok and name in listed:
        failed += 1
        print(f"check_floorplan: FAIL {name}: {detail}, and it still stands listed as a miss in signoff/pending")
    elif ok:
        passed += 1
        print(f"check_floorplan: pass {name}: {detail}")
    elif name in listed:
        missed += 1
        print(f"check_floorplan: MISS {name}: {detail} (listed in signoff/pending)")
    else:
        failed += 1
        print(f"check_floorplan: FAIL {name}: {detail}")


# Read the database and the settings
if not os.path.isfile(database_path):
    print(f"check_floorplan: FAIL no database {database_path}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"check_floorplan: FAIL no design in {database_path}")
    sys.exit(1)
block = chip.getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
print(f"check_floorplan: {block.getName()} from {database_path}, "
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")

with open(os.path.join(root, "signoff/sienna_part.limits.toml"), "rb") as limits_file:
    limits = tomllib.load(limits_file)
with open(os.path.join(root, "flow/flow.mk")) as flow_file:
    flow_settings = dict(re.findall(r"^(PART_\w+)\s*[:?]?=\s*(.*?)\s*$", flow_file.read(), re.M))


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlap(box, x_low, y_low, x_high, y_high):
    width = min(box.xMax(), x_high) - max(box.xMin(), x_low)
    height = min(box.yMax(), y_high) - max(box.yMin(), y_low)
    return width * height / dbu / dbu if width > 0 and height > 0 else 0.0


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
taps = [inst for inst in instances if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP")
        or inst.getMaster().getName().startswith("TAPCELL")]
tap_set = set(taps)
cells = [inst for inst in instances if not inst.getMaster().isBlock() and inst not in tap_set]

# Placement
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
check("placed", not unplaced, f"{len(instances)} instances, {len(unplaced)} unplaced {unplaced[:3]}")

# Utilization
core_area = area(core)
cell_area = sum(area(inst.getBBox()) for inst in cells)
tap_area = sum(area(inst.getBBox()) for inst in taps)
macro_area = sum(area(inst.getBBox()) for inst in macros)
placed_pct = 100 * (cell_area + tap_area + macro_area) / core_area
final_pct = 100 * (cell_area * (1 + GROWTH_AFTER_PLACEMENT) + tap_area + macro_area) / core_area
print(f"check_floorplan: cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {core_area:.1f} um2")
check("utilization", abs(final_pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"{placed_pct:.1f}% placed, {final_pct:.1f}% projected with {GROWTH_AFTER_PLACEMENT:.0%} growth, "
      f"target {UTILIZATION_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}")
check("utilization setting", flow_settings.get("PART_UTILIZATION") == f"{UTILIZATION_PCT:.0f}",
      f"flow target {flow_settings.get('PART_UTILIZATION')}")


# Side of a macro that carries its signal pins, as placed
def pin_side(inst):
    box = inst.getBBox()
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distance = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                    "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        sides[min(distance, key=distance.get)] += 1
    return max(sides, key=sides.get)


# Macros
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
last_value = sorted(by_master.get("fakeram7_64x256", []), key=lambda inst: inst.getBBox().xMin())
stream_fifo = sorted(by_master.get("fakeregfile_128x64", []), key=lambda inst: inst.getBBox().xMin())
check("macros", len(last_value) == 2 and len(stream_fifo) == 2 and len(macros) == 4,
      f"{len(last_value)} last-value, {len(stream_fifo)} stream FIFO, {len(macros)} in all")
if len(last_value) == 2 and len(stream_fifo) == 2:
    for label, pair in (("last-value", last_value), ("stream FIFO", stream_fifo)):
        west, east = pair
        layout = (f"{west.getName()} {west.getOrient()} pins {pin_side(west)}, "
                  f"{east.getName()} {east.getOrient()} pins {pin_side(east)}")
        check(f"{label} pair facing", pin_side(west) == "east" and pin_side(east) == "west"
              and west.getOrient() == "MY" and east.getOrient() == "R0", layout)
    ram_top = max(inst.getBBox().yMax() for inst in last_value)
    ram_bottom = min(inst.getBBox().yMin() for inst in last_value)
    fifo_bottom = min(inst.getBBox().yMin() for inst in stream_fifo)
    fifo_top = max(inst.getBBox().yMax() for inst in stream_fifo)
    check("bands", ram_top <= fifo_bottom and ram_bottom > core.yMin() + core.dy() // 4
          and core.yMax() - fifo_top < core.dy() // 20,
          f"last-value {ram_bottom / dbu:.1f} to {ram_top / dbu:.1f} um, "
          f"FIFOs {fifo_bottom / dbu:.1f} to {fifo_top / dbu:.1f} um")
    channel = last_value[1].getBBox().xMin() - last_value[0].getBBox().xMax()
    check("delta channel", channel > 0, f"{channel / dbu:.1f} um between the last-value macros")

# Keep-outs: no cell inside a macro's halo, and room for hold buffers at its inputs
halo = int(HALO_UM * dbu)
depth = int(HOLD_ROOM_DEPTH_UM * dbu)
buffer_master = database.findMaster(HOLD_BUFFER_MASTER)
buffer_area = buffer_master.getWidth() * buffer_master.getHeight() / dbu / dbu if buffer_master else None
check("hold buffer master", buffer_area is not None, HOLD_BUFFER_MASTER)
for inst in macros:
    box = inst.getBBox()
    intruders = [other.getName() for other in instances if other is not inst and overlap(
        other.getBBox(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo) > 0]
    check(f"halo {inst.getName()}", not intruders, f"{len(intruders)} cells within {HALO_UM} um {intruders[:3]}")

    side = pin_side(inst)
    if side == "east":
        room = (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
    elif side == "west":
        room = (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
    else:
        check(f"hold room {inst.getName()}", False, f"pins on the {side} edge")
        continue
    room = (max(room[0], core.xMin()), room[1], min(room[2], core.xMax()), room[3])
    used = sum(overlap(other.getBBox(), *room) for other in instances if other is not inst)
    free = (room[2] - room[0]) * (room[3] - room[1]) / dbu / dbu - used
    inputs = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or iterm.getMTerm().getName().endswith("clk") or net is None:
            continue
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if drivers and drivers[0].getInst().getMaster().getName().startswith("TIE"):
            continue
        inputs += 1
    need = inputs * HOLD_BUFFERS_PER_INPUT * (buffer_area or 0)
    check(f"hold room {inst.getName()}", buffer_area is not None and free >= need,
          f"{free:.1f} um2 free within {HOLD_ROOM_DEPTH_UM} um of the {side} pins, "
          f"{need:.1f} um2 for {HOLD_BUFFERS_PER_INPUT} buffers at each of {inputs} inputs")

# Pin sides
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
misplaced = []
for bterm in ports:
    pins = list(bterm.getBPins())
    boxes = [box for pin in pins for box in pin.getBoxes()]
    wanted = "south" if SOUTH_PORTS.fullmatch(bterm.getName()) else "north"
    if not boxes:
        misplaced.append(f"{bterm.getName()} unplaced")
        continue
    edge_y = die.yMin() if wanted == "south" else die.yMax()
    if not all(box.yMin() <= edge_y <= box.yMax() for box in boxes):
        misplaced.append(f"{bterm.getName()} off the {wanted} edge")
south_count = sum(1 for bterm in ports if SOUTH_PORTS.fullmatch(bterm.getName()))
check("pin sides", not misplaced,
      f"{south_count} PHY ports south, {len(ports) - south_count} north, misplaced {misplaced[:3]}")


def pin_x(names):
    return [bterm.getBBox().xCenter() for bterm in ports if re.fullmatch(names, bterm.getName())]


core_centre = (core.xMin() + core.xMax()) / 2
dq = pin_x(r"phy_dq\[\d+\]")
ca = pin_x(r"phy_ca\[\d+\]")
stream = pin_x(r"strm_data\[\d+\]")
if dq and ca and stream:
    dq_centre = (min(dq) + max(dq)) / 2
    check("DQ in the middle", abs(dq_centre - core_centre) <= 2 * dbu,
          f"DQ centred {(dq_centre - core_centre) / dbu:+.2f} um from the core centre")
    check("CA beside DQ", max(ca) < min(dq) or min(ca) > max(dq), "CA pins on one side of the DQ bus")
    stream_centre = (min(stream) + max(stream)) / 2
    clock = pin_x(r"mrg_clk")
    gap = min(abs(clock[0] - min(stream)), abs(clock[0] - max(stream))) if clock else float("inf")
    check("stream port near mrg_clk", gap <= 5 * dbu and abs(stream_centre - core_centre) <= 10 * dbu,
          f"mrg_clk {gap / dbu:.2f} um from strm_data, centred {(stream_centre - core_centre) / dbu:+.2f} um "
          f"from the core centre")
else:
    check("bus pins", False, "phy_dq, phy_ca or strm_data not found")

# Scan flops in place of every flop that is not a synchronizer stage
try:
    with open(os.path.join(stage_dir, "1_synth.sync")) as listing:
        synchronizers = {line.strip() for line in listing if line.strip()}
except OSError as error:
    synchronizers = None
    check("synchronizer list", False, str(error))
if synchronizers is not None:
    strangers = sorted(name for name in synchronizers if not SYNCHRONIZER_FLOPS.fullmatch(name))
    check("synchronizer list", synchronizers and not strangers,
          f"{len(synchronizers)} synchronizer flops, {len(strangers)} not named as such {strangers[:3]}")
    scan_enable = block.findBTerm("scan_en")
    plain = []
    unconnected = []
    scan_count = 0
    kept = 0
    for inst in instances:
        name = inst.getMaster().getName()
        if not FLOP.fullmatch(name):
            continue
        if inst.getName().replace("\\", "") in synchronizers:
            kept += 1
            continue
        if inst.getName().startswith("scan_lockup_"):
            continue
        if not SCAN_FLOP.fullmatch(name):
            plain.append(f"{inst.getName()} ({name})")
            continue
        scan_count += 1

        # Trace the scan enable back through its buffer tree
        # Placement repair builds it as chains up to about 20 buffers deep.
        net = inst.findITerm("SE").getNet()
        for _ in range(64):
            if net is None or (scan_enable is not None and net == scan_enable.getNet()):
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                net = None
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        if net is None or scan_enable is None or net != scan_enable.getNet():
            unconnected.append(inst.getName())
    check("scan flops", not plain and scan_count > 0,
          f"{scan_count} scan flops, {kept} synchronizer flops, {len(plain)} plain {plain[:3]}")
    check("scan enable", not unconnected, f"{len(unconnected)} scan flops off scan_en {unconnected[:3]}")

    # Chains from scan_in to scan_out as the stitching stage listed them
    try:
        listing = read_listing(os.path.join(stage_dir, "reports", "scan_chains.rpt"))
    except (OSError, ValueError) as error:
        listing = None
        check("chain listing", False, str(error))
    if listing is not None:
        check_chains(block, SCAN_BITS, listing, synchronizers, check)

# Routing layers
top_layer = limits["routing"]["top_layer"]
top_level = tech.findLayer(top_layer).getRoutingLevel()
max_level = block.getMaxRoutingLayer()
check("routing layers", 0 < max_level <= top_level and flow_settings.get("PART_MAX_LAYER") == top_layer,
      f"signals up to {tech.findRoutingLayer(max_level).getName() if max_level else 'unset'}, "
      f"flow setting {flow_settings.get('PART_MAX_LAYER')}, limit {top_layer}")
high = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                high.add(bterm.getName())
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top_level:
                high.add(net.getName())
check("no shapes above the top layer", not high, f"above {top_layer}: {sorted(high)[:3]}")
supply_layers = {box.getTechLayer().getName() for name in ("VDD", "VSS") if block.findBTerm(name)
                 for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()}
check("supply pins", supply_layers == {limits["routing"]["top_supply_layer"]},
      f"VDD and VSS pins on {sorted(supply_layers)}")

for name in sorted(listed - checked):
    failed += 1
    print(f"check_floorplan: FAIL {name.replace(' ', '_')}: listed in signoff/pending, but no such check")
print(f"{passed} passed, {missed} listed misses, {failed} failed")
sys.exit(1 if failed else 0)
