# Macro and pin placement of the partition

import os
import re
import sys

import odb

stage_dir = os.environ["STAGE_DIR"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{stage_dir}/2_1_outline.odb")
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()


def um(value):
    return int(round(value * dbu))


def snap(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# Find the side of a master that carries its signal pins
def pin_side(master):
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        distance = {
            "west": box.xMin(),
            "east": master.getWidth() - box.xMax(),
            "south": box.yMin(),
            "north": master.getHeight() - box.yMax(),
        }
        sides[min(distance, key=distance.get)] += 1
    return max(sides, key=sides.get)


# Choose the orientation that turns a master's pins to the wanted side
def facing(master, wanted):
    native = pin_side(master)
    if native not in ("west", "east"):
        fail(f"{master.getName()} has its pins on the {native} edge")
    return "R0" if native == wanted else "MY"


# Offsets of a placed pin's centre from the nearest tracks of its layer
def track_error(inst, grid_layer, vertical):
    grid = block.findTrackGrid(tech.findLayer(grid_layer))
    if vertical:
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = iterm.getBBox()
        centre = box.xCenter() if vertical else box.yCenter()
        return (centre - origin) % step
    fail(f"{inst.getName()} has no signal pin")


# Place a macro on the row and site grid with its pins on the routing tracks
# The pins sit on every M4 track of the macro's edge, so a macro off the M4
# tracks leaves pins that the router cannot reach (DRT-0419, then DRT-0255).
# Rows and tracks come back into step every eight rows and eight sites.
def place(inst, x, y, orient):
    inst.setOrient(orient)
    for step in range(8):
        inst.setLocation(x, y - step * row_height)
        if track_error(inst, "M4", False) == 0:
            break
    else:
        fail(f"{inst.getName()} cannot put its pins on the M4 tracks")
    y = y - step * row_height
    direction = 1 if x == core.xMin() else -1
    for step in range(8):
        inst.setLocation(x + direction * step * site_width, y)
        if track_error(inst, "M5", True) in (0, ):
            break
    else:
        inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) {orient} "
          f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")


# Find the macros by master
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
last_value = sorted(macros.get("fakeram7_64x256", []), key=lambda inst: inst.getName())
stream_fifo = sorted(macros.get("fakeregfile_128x64", []), key=lambda inst: inst.getName())
if len(last_value) != 2 or len(stream_fifo) != 2 or len(macros) != 2:
    found = sorted((name, len(insts)) for name, insts in macros.items())
    fail(f"expected two last-value and two stream FIFO macros, found {found}")

# Place the stream FIFO pair flush with the north corners, pins facing the packer
fifo_master = stream_fifo[0].getMaster()
fifo_y = snap(core.yMax() - fifo_master.getHeight(), core.yMin(), row_height)
place(stream_fifo[0], core.xMin(), fifo_y, facing(fifo_master, "east"))
place(stream_fifo[1], snap(core.xMax() - fifo_master.getWidth(), core.xMin(), site_width), fifo_y,
      facing(fifo_master, "west"))

# Place the last-value pair below them, facing each other across the delta channel
# A 4.32 um gap under the FIFOs carries the packer's wires to their pins.
ram_master = last_value[0].getMaster()
ram_y = snap(fifo_y - um(4.32) - ram_master.getHeight(), core.yMin(), row_height)
place(last_value[0], core.xMin(), ram_y, facing(ram_master, "east"))
place(last_value[1], snap(core.xMax() - ram_master.getWidth(), core.xMin(), site_width), ram_y,
      facing(ram_master, "west"))

# Stop on a macro outside the core, off the grid or overlapping another
placed = last_value + stream_fifo
for index, inst in enumerate(placed):
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"{inst.getName()} lies outside the core")
    if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
        fail(f"{inst.getName()} is off the site grid")
    for other in placed[index + 1:]:
        near = other.getBBox()
        if (box.xMin() < near.xMax() and near.xMin() < box.xMax()
                and box.yMin() < near.yMax() and near.yMin() < box.yMax()):
            fail(f"{inst.getName()} overlaps {other.getName()}")

# Reserve room for hold buffers and pin escapes in front of every macro's pins
# A strip 5.4 um deep beyond the halo takes no cell in global placement; the
# placement stage makes it soft, so that repair and hold buffers may use it.
# This leaves room for at least five buffers at each macro input. The global
# placer ignored the strip at 40% density: at placement density 0.70 it held
# cells at 50 to 70% beside the last-value RAMs, whose 521 signal pins there
# then took the vertical tracks beyond the halo, and global routing stopped
# on an edge at 40 times its capacity (GRT-0229, part-route-14).
halo = um(float(os.environ["MACRO_HALO_X"]))
halo_y = um(float(os.environ["MACRO_HALO_Y"]))
strip = um(5.4)
for inst in last_value + stream_fifo:
    box = inst.getBBox()
    side = pin_side(inst.getMaster())
    if inst.getOrient() == "MY":
        side = {"west": "east", "east": "west"}[side]
    if side == "east":
        x_low, x_high = box.xMax() + halo, box.xMax() + halo + strip
    else:
        x_low, x_high = box.xMin() - halo - strip, box.xMin() - halo
    odb.dbBlockage_create(block, x_low, box.yMin() - halo_y, x_high, box.yMax() + halo_y)
    print(f"floorplan: hold-buffer strip {side} of {inst.getName()}")

# Put the pins on the M5 tracks
vertical_layer = tech.findLayer("M5")
pin_width = vertical_layer.getWidth()
pin_length = um(0.24)
tracks = block.findTrackGrid(vertical_layer).getGridX()
track_pitch = tracks[1] - tracks[0]

ports = {bterm.getName(): bterm for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}


def bit_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# Collect ports by name pattern, in bit order
def group(pattern, low=None, high=None):
    found = [name for name in ports if re.fullmatch(pattern, name)]
    if low is not None:
        found = [name for name in found if low <= bit_order(name) <= high]
    if not found:
        fail(f"no port matches {pattern}")
    return sorted(found, key=bit_order)


# Place one edge's ports on M5 tracks, the anchor group centred and the
# other groups packed against it on both sides at one common pitch
def place_edge(edge, west, anchor, east):
    half_span = (core.xMax() - core.xMin()) // 2
    slots = len(anchor) / 2 + max(len(west), len(east)) + 1
    pitch = int(half_span / slots) // track_pitch * track_pitch
    if pitch < track_pitch:
        fail(f"{len(west) + len(anchor) + len(east)} pins do not fit on the {edge} edge")
    names = west + anchor + east
    centre = (core.xMin() + core.xMax()) // 2
    start = centre - (len(anchor) - 1) * pitch // 2 - len(west) * pitch
    if edge == "south":
        y_low, y_high = die.yMin(), die.yMin() + pin_length
    else:
        y_low, y_high = die.yMax() - pin_length, die.yMax()
    for index, name in enumerate(names):
        x = snap(start + index * pitch, tracks[0], track_pitch)
        bterm = ports.pop(name)
        for bpin in bterm.getBPins():
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, vertical_layer, x - pin_width // 2, y_low, x + pin_width // 2, y_high)
        bpin.setPlacementStatus("FIRM")
    print(f"floorplan: {len(names)} pins on the {edge} edge at a {pitch / dbu:.3f} um pitch, "
          f"{anchor[0]} to {anchor[-1]} centred")


# South edge: the DQ bus in the middle, CA and the clock beside it
place_edge("south",
           group(r"phy_ca\[\d+\]") + group(r"ch_rst_n") + group(r"ch_clk") + group(r"phy_dq_valid"),
           group(r"phy_dq\[\d+\]"),
           [])

# North edge: the stream port in the middle next to mrg_clk
place_edge("north",
           group(r"pcfg_data\[\d+\]", 64, 127) + group(r"pcfg_gen\[\d+\]") + group(r"ts_gray\[\d+\]")
           + group(r"host_flush") + group(r"mrg_rst_n") + group(r"mrg_clk") + group(r"strm_ready")
           + group(r"strm_valid"),
           group(r"strm_data\[\d+\]"),
           group(r"stat_.*") + group(r"pcfg_data\[\d+\]", 0, 63) + group(r"scan_.*"))

if ports:
    fail(f"ports without a place: {sorted(ports)}")

odb.write_db(database, f"{stage_dir}/2_2_macros.odb")
