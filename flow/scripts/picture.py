# Layout picture from a DEF and its LEFs
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Fill and frame colors, drawn in this order on a white page
STYLE = {
    "die": ("#ffffff", "#303030"),
    "block": ("#ececec", "#303030"),
    "block_cell": ("#c8c8c8", "#c8c8c8"),
    "block_macro": ("#9a9a9a", "#5a5a5a"),
    "cell": ("#3d7cc9", "#3d7cc9"),
    "register": ("#e07b1f", "#e07b1f"),
}
MACRO_STYLES = [("#2f9e5a", "#145c30"), ("#8e5bb5", "#4f2a6e"), ("#c0392b", "#6e1f17")]
LABEL_STYLE = {"plate": ("#ffffff", "#303030"), "text": ("#000000", "#000000")}

# The view's bitmap font at size 2 takes about 11 by 16 pixels a character
FONT_SIZE = 2
CHAR_PIXELS = 10.6
TEXT_PIXELS = 16

# Wrapper levels left out of macro labels
WRAPPERS = ("u_ram", "u_rf")

# Read each LEF macro's class and whether it has a clock pin
lefs = os.environ["PICTURE_LEFS"].split()
classes = {}
clocked = set()
for path in lefs:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
            elif master and words[:2] == ["USE", "CLOCK"]:
                clocked.add(master)


# Read the components of a DEF as name, master and box in um
def read_placement(def_path):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    for switch in ("produce_routing", "produce_special_routing", "produce_pins",
                   "produce_via_geometry", "produce_obstructions", "produce_blockages",
                   "produce_placement_blockages", "produce_regions", "produce_labels",
                   "produce_lef_labels", "produce_fills"):
        setattr(config, switch, False)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"picture: no cell outlines in {def_path}")
    placed = []
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        master = instance.cell.name
        if master not in classes:
            sys.exit(f"picture: no LEF macro {master} for {def_path}")
        box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
        placed.append((name.replace("\\", ""), master, box.to_dtype(layout.dbu)))
    die = top.dbbox_per_layer(outline)
    print(f"picture: read {len(placed)} components of {top.name} from {def_path}")
    return top.name, die, placed


# Sort a master into a kind of object, or None for fill and taps
def kind_of(master, block_name):
    if master == block_name:
        return "block"
    lef_class = classes[master]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class != "CORE":
        return None
    return "register" if master in clocked else "cell"


design, die, placed = read_placement(os.environ["PICTURE_DEF"])
block_name = None
block_placed = []
if os.environ.get("PICTURE_BLOCK_DEF"):
    block_name, block_die, block_placed = read_placement(os.environ["PICTURE_BLOCK_DEF"])

# Give each macro master its own color
masters = sorted({master for _, master, _ in placed if kind_of(master, block_name) == "macro"})
styles = dict(STYLE)
for index, master in enumerate(masters):
    styles[master] = MACRO_STYLES[index % len(MACRO_STYLES)]
styles.update(LABEL_STYLE)

# Set the scale from the die width and a margin around it
pixels = int(os.environ.get("PICTURE_PIXELS", "900"))
margin = die.width() / 60
um_per_pixel = (die.width() + 2 * margin) / pixels
char_width = CHAR_PIXELS * um_per_pixel
text_height = TEXT_PIXELS * um_per_pixel

# Draw the die, blocks, macros and cells, leaving out fill, taps and all wiring
art = db.Layout()
art.dbu = 0.001
canvas = art.create_cell(design)
layers = {name: art.layer(index + 1, 0) for index, name in enumerate(styles)}
canvas.shapes(layers["die"]).insert(die)

blocks = []
macros = []
for name, master, box in placed:
    kind = kind_of(master, block_name)
    if kind == "block":
        blocks.append((name, box))
    elif kind == "macro":
        macros.append((name, master, box))
        kind = master
    if kind:
        canvas.shapes(layers[kind]).insert(box)

# Draw the block's own cells and macros in gray inside each of its instances
for name, box in blocks:
    shift = db.DTrans(db.DVector(box.left - block_die.left, box.bottom - block_die.bottom))
    for _, master, inner in block_placed:
        kind = kind_of(master, None)
        if kind in ("cell", "register"):
            canvas.shapes(layers["block_cell"]).insert(inner.transformed(shift))
        elif kind == "macro":
            canvas.shapes(layers["block_macro"]).insert(inner.transformed(shift))


# Write a label in the middle of a box, on a white plate
def label(text, box):
    x = box.center().x - len(text) * char_width / 2
    y = box.center().y - text_height / 2
    pad = 0.3 * text_height
    plate = db.DBox(x - pad, y - pad, x + len(text) * char_width + pad, y + text_height + pad)
    canvas.shapes(layers["plate"]).insert(plate)
    canvas.shapes(layers["text"]).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


# Label the blocks by instance name
for name, box in blocks:
    label(name, box)

# Label each master's macros by the part of their names that they do not share
owners = {}
for master in masters:
    group = [(name, box) for name, other, box in macros if other == master]
    parts = [[part for part in name.split(".") if part not in WRAPPERS] for name, _ in group]
    common = os.path.commonprefix(parts) if len(parts) > 1 else []
    owners[master] = ".".join(common)
    for own, (name, box) in zip(parts, group):
        text = ".".join(own[len(common):])
        if text and len(text) * char_width < box.width() and 2 * text_height < box.height():
            label(text, box)

# Draw the legend under the die, wrapped at its width
legend = []
if blocks:
    legend.append(("block", f"{block_name}, drawn in gray"))
for master in masters:
    legend.append((master, f"{master} in {owners[master]}" if owners[master] else master))
legend.append(("cell", "logic cell"))
legend.append(("register", "register or clock gate"))
x = die.left
y = die.bottom - 2.5 * text_height
for kind, text in legend:
    width = 1.4 * text_height + len(text) * char_width
    if x > die.left and x + width > die.right:
        x = die.left
        y -= 1.8 * text_height
    canvas.shapes(layers[kind]).insert(db.DBox(x, y, x + text_height, y + text_height))
    position = db.DTrans(db.DVector(x + 1.4 * text_height, y))
    canvas.shapes(layers["text"]).insert(db.DText(text, position))
    x += width + 2 * text_height

# Show each kind of object in its own color, later ones on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(FONT_SIZE))
view.show_layout(art, False)
view.clear_layers()
for index, (fill, frame) in enumerate(styles.values()):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Render the die and the legend at a fixed width
box = db.DBox(die.left - margin, y - margin, die.right + margin, die.top + margin)
height = int(pixels * box.height() / box.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], pixels, height, 0, 3, 0, box, False)
print(f"picture: wrote {os.environ['PICTURE_PNG']} at {pixels} x {height}")
