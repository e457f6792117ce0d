import os
import sys

import klayout.db as db
import klayout.lay as lay
import odb

# signal layers bottom up, each drawn over the one below
LAYERS = [("M2", 0x2f6fd0), ("M3", 0x3fa34d), ("M4", 0xd0a030), ("M5", 0xc04040),
          ("M6", 0x9a5cc6), ("M7", 0x40c0c0)]
OUTLINE = 0xffffff

argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
guides = "--guides" in argv
argv = [argument for argument in argv if argument != "--guides"]
if len(argv) < 2:
    sys.exit("usage: route_picture.py DATABASE PNG [WIDTH] [--guides]")
if not os.path.isfile(argv[0]):
    sys.exit(f"route_picture: no database {argv[0]}")
database = odb.dbDatabase.create()
odb.read_db(database, argv[0])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"route_picture: no block in {argv[0]}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
numbers = {name: number + 1 for number, (name, colour) in enumerate(LAYERS)}
outline_layer = layout.layer(100, 0)

counts = {name: 0 for name, colour in LAYERS}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]

# routed segments of signal and clock nets
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in [] if guides else nets:
    if net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            segment = shape.shape
            if segment.isVia():
                continue
            name = segment.getTechLayer().getName()
            if name in layers:
                top.shapes(layers[name]).insert(
                    db.Box(segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax()))
                counts[name] += 1

# global-route guides instead of wires
# Each guide longer than one gcell is drawn as one wire from gcell centre to gcell centre, on a
# track picked by the net's id, so that the colour density follows the router's demand.
grid = block.getGCellGrid()
if guides and grid is None:
    sys.exit(f"route_picture: {argv[0]} holds no global-routing grid")
half = (grid.getGridX()[1] - grid.getGridX()[0]) // 2 if guides else 0
for net in nets if guides else []:
    for guide in net.getGuides():
        layer = guide.getLayer()
        name = layer.getName()
        box = guide.getBox()
        if name not in layers or max(box.dx(), box.dy()) <= 2 * half:
            continue
        pitch = layer.getPitch()
        wire = layer.getWidth() // 2
        if layer.getDirection() == "HORIZONTAL":
            y = box.yMin() + pitch // 2 + net.getId() % max(1, box.dy() // pitch) * pitch
            wire_box = db.Box(box.xMin() + half, y - wire, box.xMax() - half, y + wire)
        else:
            x = box.xMin() + pitch // 2 + net.getId() % max(1, box.dx() // pitch) * pitch
            wire_box = db.Box(x - wire, box.yMin() + half, x + wire, box.yMax() - half)
        top.shapes(layers[name]).insert(wire_box)
        counts[name] += 1

source = "global-route guides" if guides else "routed signal wires"
if sum(counts.values()) == 0:
    sys.exit(f"route_picture: {argv[0]} holds no {source}")
print(" ".join(f"{name} {count}" for name, count in counts.items()), "shapes from", source)

# macro and die outlines, as rings about two pixels wide
width = int(argv[2]) if len(argv) > 2 else 1000
line = 2 * die.dx() // width
outlines = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()] + [die]
for box in outlines:
    outer = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    top.shapes(outline_layer).insert(db.Region(outer) - db.Region(outer.enlarged(-line, -line)))

# legend below the die
step = die.dx() // 12
swatch = die.dy() // 20
legend_y = die.yMin() - 2 * swatch
for number, (name, colour) in enumerate(LAYERS):
    x = die.xMin() + number * 2 * step
    top.shapes(layers[name]).insert(db.Box(x, legend_y, x + step // 2, legend_y + swatch))
    label = db.Text(name, db.Trans(db.Vector(x + step * 6 // 10, legend_y)))
    label.size = min(swatch * 2 // 3, step // 3)
    label.font = 2
    top.shapes(outline_layer).insert(label)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#ffffff")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()

# show_layout lists every layer with a default colour, drawn next to ours, so the list is
# cleared first
view.clear_layers()
for name, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.fill_color = OUTLINE
properties.frame_color = OUTLINE
properties.dither_pattern = 0
properties.width = 0
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

# Oversampling averages the wires under each pixel, so a layer's colour follows its wire density.
# Three times oversampling makes the file about half as large again for little gain.
view.save_image_with_options(argv[1], width, int(width * die.dy() * 1.15 / die.dx()) + 20, 0, 2, 0,
                             db.DBox(), False)
