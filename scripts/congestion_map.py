import bisect
import os
import sys

import klayout.db as db
import klayout.lay as lay
import numpy
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# upper bounds of the colour steps, as a share of the free tracks
STEPS = [(0.2, 0x1a2a6c), (0.4, 0x2166ac), (0.6, 0x35a79c), (0.8, 0x9ccc3c), (0.9, 0xf0c419),
         (1.0, 0xf07d19), (float("inf"), 0xd7191c)]
BLOCKED = 0x404040
OUTLINE = 0xffffff

argv = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(argv) < 2:
    sys.exit("usage: congestion_map.py DATABASE PNG [WIDTH]")
if not os.path.isfile(argv[0]):
    sys.exit(f"congestion_map: no database {argv[0]}")
database = odb.dbDatabase.create()
odb.read_db(database, argv[0])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"congestion_map: no block in {argv[0]}")
block = chip.getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"congestion_map: {argv[0]} holds no global-routing grid")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
xs_end = xs[1:] + [die.xMax()]
ys_end = ys[1:] + [die.yMax()]
columns = len(xs)
rows = len(ys)

# router grid per layer
# The router stores, for each gcell, the edge towards the next gcell in the preferred direction,
# with blocked tracks counted as used. The last column (horizontal) or row (vertical) has no edge.
capacity = {}
usage = {}
for name in LAYERS:
    layer = tech.findLayer(name)
    capacity[name] = numpy.array([[grid.getCapacity(layer, x, y) for x in range(columns)]
                                  for y in range(rows)], dtype=float)
    usage[name] = numpy.array([[grid.getUsage(layer, x, y) for x in range(columns)]
                               for y in range(rows)], dtype=float)
    if capacity[name].max() <= 0:
        sys.exit(f"congestion_map: {name} has no routing capacity in {argv[0]}")

# wire demand from the guides
# A guide spanning gcells a to b on its layer's preferred direction crosses the b - a edges
# between them. Guides of one gcell are pin and via access and take no edge.
demand = {name: numpy.zeros((rows, columns)) for name in LAYERS}
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in demand:
            continue
        guides += 1
        box = guide.getBox()
        x1 = max(0, bisect.bisect_right(xs, box.xMin()) - 1)
        x2 = bisect.bisect_left(xs, box.xMax()) - 1
        y1 = max(0, bisect.bisect_right(ys, box.yMin()) - 1)
        y2 = bisect.bisect_left(ys, box.yMax()) - 1
        if guide.getLayer().getDirection() == "HORIZONTAL":
            demand[name][y1:y2 + 1, x1:x2] += 1
        else:
            demand[name][y1:y2, x1:x2 + 1] += 1
if guides == 0:
    sys.exit(f"congestion_map: {argv[0]} holds no global-route guides")

# share of free tracks per gcell and layer
free = {}
ratio = {}
for name in LAYERS:
    blockage = usage[name] - demand[name]
    # The incremental route after timing repair leaves a few gcells whose guides exceed the
    # router's usage (2 to 23 of 181,194 a layer in r10). Those are taken as unblocked and printed.
    # More than one in a thousand means the grid and the guides come from different runs.
    short = int((blockage < 0).sum())
    if short > blockage.size / 1000:
        sys.exit(f"congestion_map: {name} guides exceed the router's usage in {short} gcells, "
                 "the grid and the guides are from different runs")
    if short:
        print(f"{name}: {short} gcells with guides over the router's usage, taken as unblocked")
        blockage = numpy.maximum(blockage, 0)
    free[name] = capacity[name] - blockage
    with numpy.errstate(divide="ignore", invalid="ignore"):
        share = numpy.where(free[name] > 0, demand[name] / free[name], numpy.inf)
    share[(free[name] <= 0) & (demand[name] == 0)] = numpy.nan
    if tech.findLayer(name).getDirection() == "HORIZONTAL":
        share[:, -1] = numpy.nan
    else:
        share[-1, :] = numpy.nan
    free[name][numpy.isnan(share)] = 0
    demand[name][numpy.isnan(share)] = 0
    ratio[name] = share
if sum(demand[name].sum() for name in LAYERS) == 0:
    sys.exit(f"congestion_map: no routed demand in {argv[0]}")
stack = numpy.stack([ratio[name] for name in LAYERS])
open_cells = ~numpy.all(numpy.isnan(stack), axis=0)
worst = numpy.full((rows, columns), numpy.nan)
worst[open_cells] = numpy.nanmax(stack[:, open_cells], axis=0)

# tiles of about 5 um, so the map shows regions rather than single gcells
size = (xs_end[0] - xs[0]) / dbu
span = max(1, round(5.0 / size))
tile_rows = -(-rows // span)
tile_columns = -(-columns // span)


def tiles(values):
    padded = numpy.zeros((tile_rows * span, tile_columns * span))
    padded[:rows, :columns] = values
    return padded.reshape(tile_rows, span, tile_columns, span).sum(axis=(1, 3))


tile_ratio = []
for name in LAYERS:
    tile_free = tiles(free[name])
    with numpy.errstate(divide="ignore", invalid="ignore"):
        tile_ratio.append(numpy.where(tile_free > 0, tiles(demand[name]) / tile_free, numpy.nan))
tile_stack = numpy.stack(tile_ratio)
open_tiles = ~numpy.all(numpy.isnan(tile_stack), axis=0)
tile_worst = numpy.full((tile_rows, tile_columns), numpy.nan)
tile_worst[open_tiles] = numpy.nanmax(tile_stack[:, open_tiles], axis=0)


def percent(value):
    return "overflow on a blocked gcell" if numpy.isinf(value) else f"{100 * value:.0f}%"


def summary(values, stacked, span_size):
    peak = float(numpy.nanmax(values))
    y, x = numpy.unravel_index(numpy.nanargmax(values), values.shape)
    layer = LAYERS[int(numpy.nanargmax(stacked[:, y, x]))]
    known = values[~numpy.isnan(values)]
    return (f"peak {percent(peak)} ({layer} at {xs[x * span_size] / dbu:.1f}, "
            f"{ys[y * span_size] / dbu:.1f} um), above 80% {100 * (known > 0.8).mean():.2f}%, "
            f"above 100% {100 * (known > 1.0).mean():.2f}% of {known.size}")


# figures
print(f"gcells {columns} x {rows} of {size:.2f} um, tiles of {span} x {span} gcells "
      f"({span * size:.2f} um)")
print("free tracks are the router's capacity less its blockages and layer adjustment")
for name in LAYERS:
    share = ratio[name][~numpy.isnan(ratio[name])]
    print(f"{name}: {100 * demand[name].sum() / free[name].sum():.1f}% of free tracks used, "
          f"gcell peak {percent(share.max())}, above 80% {100 * (share > 0.8).mean():.2f}%, "
          f"above 100% {100 * (share > 1.0).mean():.2f}% of {share.size} gcells")
used = sum(demand[name].sum() for name in LAYERS) / sum(free[name].sum() for name in LAYERS)
print(f"M2 to M7: {100 * used:.1f}% of free tracks used")
print(f"worst layer per gcell: {summary(worst, stack, 1)} gcells")
print(f"worst layer per tile: {summary(tile_worst, tile_stack, span)} tiles")

# heat map of the worst layer per tile
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
levels = [layout.layer(number + 1, 0) for number in range(len(STEPS))]
blocked_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
bounds = [step for step, colour in STEPS]
for y in range(tile_rows):
    for x in range(tile_columns):
        box = db.Box(xs[x * span], ys[y * span], xs_end[min(columns, x * span + span) - 1],
                     ys_end[min(rows, y * span + span) - 1])
        if numpy.isnan(tile_worst[y, x]):
            top.shapes(blocked_layer).insert(box)
        else:
            top.shapes(levels[bisect.bisect_left(bounds, tile_worst[y, x])]).insert(box)

# macro outlines, as rings about two pixels wide
width = int(argv[2]) if len(argv) > 2 else 1000
line = 2 * die.dx() // width
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        outer = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        top.shapes(outline_layer).insert(db.Region(outer) - db.Region(outer.enlarged(-line, -line)))

# legend below the die
step = die.dx() // len(STEPS)
swatch = die.dy() // 20
legend_y = die.yMin() - 2 * swatch
labels = ["<20%", "20-40%", "40-60%", "60-80%", "80-90%", "90-100%", ">100%"]
for number, text in enumerate(labels):
    x = die.xMin() + number * step
    top.shapes(levels[number]).insert(db.Box(x, legend_y, x + step // 5, legend_y + swatch))
    label = db.Text(text, db.Trans(db.Vector(x + step // 4, legend_y)))
    label.size = min(swatch * 2 // 3, step // 11)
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
for number, (bound, colour) in enumerate(STEPS + [(None, BLOCKED)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1 if bound else 100}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "101/0@1"
properties.fill_color = OUTLINE
properties.frame_color = OUTLINE
properties.dither_pattern = 0
properties.width = 0
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(argv[1], width, int(width * die.dy() * 1.15 / die.dx()) + 20)
