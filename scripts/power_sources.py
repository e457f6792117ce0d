"""Sign-off feed points of VDD and VSS under the chip's bump pads, from the M9 straps of a database.

    openroad -python -no_splash -exit scripts/power_sources.py -- ODB OUT [--selftest]
"""

import math
import os
import sys

import odb

LAYER = "M9"
RAILS = ("VDD", "VSS")
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0


class GridError(Exception):
    pass


def strap_frame(box, vertical):
    """(across low, across high, along low, along high) of a box, with the strap running along."""
    if vertical:
        return box.xMin(), box.xMax(), box.yMin(), box.yMax()
    return box.yMin(), box.yMax(), box.xMin(), box.xMax()


def point_xy(across, along, vertical):
    return (across, along) if vertical else (along, across)


def find_straps(block, rail, layer):
    net = block.findNet(rail)
    if net is None:
        raise GridError(f"{rail}: no such net")
    vertical = layer.getDirection() == "VERTICAL"

    # pieces of one strap share their across extent
    pieces = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer.getName():
                continue
            across_low, across_high, along_low, along_high = strap_frame(box, vertical)
            pieces.setdefault((across_low, across_high), []).append((along_low, along_high))

    straps = []
    for (across_low, across_high), spans in sorted(pieces.items()):
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        straps += [(across_low, across_high, low, high) for low, high in merged]
    if not straps:
        raise GridError(f"{rail}: no {layer.getName()} strap")
    return straps


def bump_sites(block, straps, vertical, dbu):
    """{rail: [(across, along, strap)]} of the bump centres, each moved onto the nearest strap of its rail.

    Each rail has its own bump grid at the bump pitch, and the VSS grid is shifted by half a pitch
    on both axes, so the two rails alternate as a checkerboard. Across the straps the grid starts
    at the first VDD strap. Along them the rows are centred on the core, and of the two ways to
    share the rows between the rails the one that gives the weaker rail more bumps is taken. A
    site is kept when its whole pad lies over the core.
    """
    pitch = round(BUMP_PITCH_UM * dbu)
    half = pitch // 2
    pad = round(PAD_UM * dbu)
    across_low, across_high, along_low, along_high = strap_frame(block.getCoreArea(), vertical)
    anchor = (straps["VDD"][0][0] + straps["VDD"][0][1]) // 2

    # columns per rail
    columns = {}
    for shift, rail in enumerate(RAILS):
        first = anchor + shift * half
        first -= pitch * ((first - across_low - pad // 2) // pitch)
        columns[rail] = list(range(first, across_high - pad // 2 + 1, pitch))

    # rows every half pitch, alternating between the rails
    centre = (along_low + along_high) // 2
    reach = (along_high - along_low - pad) // 2 // half
    rows = [centre + step * half for step in range(-reach, reach + 1)]
    shares = []
    for parity in (0, 1):
        share = {rail: [row for index, row in enumerate(rows) if (index + parity + shift) % 2 == 0]
                 for shift, rail in enumerate(RAILS)}
        shares.append((min(len(share[rail]) * len(columns[rail]) for rail in RAILS), -parity, share))
    share = max(shares, key=lambda entry: entry[:2])[2]

    sites = {}
    for rail in RAILS:
        sites[rail] = []
        for column in columns[rail]:
            for row in share[rail]:
                x, y = point_xy(column, row, vertical)
                where = f"{rail} bump at {x / dbu:.3f}, {y / dbu:.3f} um"
                sites[rail].append(snap(rail, straps[rail], column, row, pad, dbu, where))
    return sites


def snap(rail, straps, column, row, pad, dbu, where):
    """The bump moved across onto the nearest strap of its rail, whose span must hold the whole pad."""
    holding = [strap for strap in straps if strap[2] <= row - pad // 2 and row + pad // 2 <= strap[3]]
    if not holding:
        raise GridError(f"{where}: no {LAYER} strap of {rail} holds its {PAD_UM:g} um pad")
    strap = min(holding, key=lambda strap: abs((strap[0] + strap[1]) / 2 - column))
    middle = (strap[0] + strap[1]) // 2
    if abs(middle - column) > pad // 2:
        raise GridError(f"{where}: the nearest {LAYER} strap of {rail} is {abs(middle - column) / dbu:.3f} um away, "
                        f"beyond the {PAD_UM / 2:g} um half pad")
    return middle, row, strap


def feed_points(strap, row, pad):
    """Points along the strap under one pad.

    Sign-off holds a square as wide as the strap at each point, so points one strap width apart
    cover the pad's length of strap.
    """
    width = strap[1] - strap[0]
    middle = (strap[0] + strap[1]) // 2
    count = max(2, math.ceil(pad / width))
    first, last = row - pad // 2 + width // 2, row + pad // 2 - width // 2
    return [(middle, first + round(index * (last - first) / (count - 1))) for index in range(count)]


def sources(block):
    """{rail: [(x, y)]} in database units, and {rail: bump count}."""
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(LAYER)
    if layer is None:
        raise GridError(f"the technology has no layer {LAYER}")
    vertical = layer.getDirection() == "VERTICAL"
    dbu = block.getDbUnitsPerMicron()
    pad = round(PAD_UM * dbu)
    straps = {rail: find_straps(block, rail, layer) for rail in RAILS}

    points, bumps = {}, {}
    for rail, sites in bump_sites(block, straps, vertical, dbu).items():
        if not sites:
            raise GridError(f"{rail}: no bump site lies over the core")
        bumps[rail] = len(sites)
        points[rail] = [point_xy(across, along, vertical)
                        for _, row, strap in sites for across, along in feed_points(strap, row, pad)]

    # every point on a wire of its rail, as sign-off demands
    for rail in RAILS:
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for swire in block.findNet(rail).getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == LAYER]
        for x, y in points[rail]:
            if not any(left <= x <= right and low <= y <= high for left, low, right, high in boxes):
                raise GridError(f"{rail}: point {x / dbu:.3f}, {y / dbu:.3f} um lies on no {LAYER} wire")
    return points, bumps


def fragment(points, bumps, database_path, dbu):
    if not os.path.relpath(database_path).startswith(".."):
        database_path = os.path.relpath(database_path)
    per_pad = len(points[RAILS[0]]) // bumps[RAILS[0]]
    lines = [f"# generated by scripts/power_sources.py from {database_path}",
             f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps on {BUMP_PITCH_UM:g} um grids, the VSS grid shifted "
             f"{BUMP_PITCH_UM / 2:g} um on both axes; {per_pad} points under each {PAD_UM:g} um pad",
             "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["{LAYER}", {x / dbu:.3f}, {y / dbu:.3f}],' for x, y in points[rail]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def destroy_straps(block, rail, keep):
    for swire in block.findNet(rail).getSWires():
        boxes = [box for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == LAYER]
        for index, box in enumerate(sorted(boxes, key=lambda box: (box.xMin(), box.yMin()))):
            if not keep(index, len(boxes)):
                odb.dbSBox_destroy(box)


def selftest(block):
    """A missing strap under a pad and a rail without straps must both fail."""
    failures = 0
    cases = [("one VDD strap removed", "VDD", lambda index, count: index != count // 2, "beyond the"),
             ("every VSS strap removed", "VSS", lambda index, count: False, "VSS: no M9 strap")]
    for name, rail, keep, expected in cases:
        destroy_straps(block, rail, keep)
        try:
            sources(block)
            found = "no error"
        except GridError as error:
            found = str(error)
        caught = expected in found
        print(f"selftest {name}: {'caught' if caught else 'MISSED'} ({found})")
        failures += not caught
    return failures


def main(argv):
    argv = argv[argv.index("--") + 1:] if "--" in argv else argv[1:]
    paths = [arg for arg in argv if not arg.startswith("--")]
    if len(paths) != 2 or any(arg not in ("--selftest",) for arg in argv if arg.startswith("--")):
        print("usage: power_sources.py ODB OUT [--selftest]")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, paths[0])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    try:
        points, bumps = sources(block)
    except GridError as error:
        print(f"power sources: {error}")
        return 1
    with open(paths[1], "w") as handle:
        handle.write(fragment(points, bumps, paths[0], dbu))
    for rail in RAILS:
        print(f"{rail}: {bumps[rail]} bumps, {len(points[rail])} points")

    # the database is changed in memory only, after the fragment is written
    if "--selftest" in argv and selftest(block):
        print("power sources selftest FAIL")
        return 1
    return 0


sys.exit(main(sys.argv))
