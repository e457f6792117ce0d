import argparse
import sys

import odb

FILL_TYPES = {"CORE_SPACER"}


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def place_of(inst):
    x, y = inst.getLocation()
    return (x, y, inst.getOrient())


def terms_of(net):
    terms = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    terms |= {bterm.getName() for bterm in net.getBTerms()}
    return terms


# Threshold-voltage variants differ only in their implant layers, which no router reads, so only
# metal and cut shapes are compared.
def layout_of(master):
    shapes = [("size", master.getWidth(), master.getHeight())]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.append((mterm.getName(), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for box in master.getObstructions():
        if box.getTechLayer().getType() in ("ROUTING", "CUT"):
            shapes.append(("obstruction", box.getTechLayer().getName(),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def wire_data(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechVia().getName() if box.isVia() else box.getTechLayer().getName()
            shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def logic_nets(block):
    return {net.getName(): net for net in block.getNets() if not net.isSpecial()}


def compare_netlists(block, reference):
    misses = []
    insts = {inst.getName(): inst for inst in block.getInsts()}
    for inst in reference.getInsts():
        other = insts.pop(inst.getName(), None)
        if other is None:
            misses.append(f"instance {inst.getName()} missing")
        elif other.getMaster().getName() != inst.getMaster().getName():
            misses.append(f"instance {inst.getName()} is {other.getMaster().getName()}")
        elif place_of(other) != place_of(inst):
            misses.append(f"instance {inst.getName()} at {place_of(other)}, not {place_of(inst)}")
    misses += [f"instance {name} extra" for name in insts]
    nets = {net.getName(): net for net in block.getNets()}
    for net in reference.getNets():
        other = nets.pop(net.getName(), None)
        if other is None:
            misses.append(f"net {net.getName()} missing")
        elif terms_of(other) != terms_of(net):
            misses.append(f"net {net.getName()} connects {sorted(terms_of(other) ^ terms_of(net))[:4]}")
    misses += [f"net {name} extra" for name in nets]
    return misses


def compare_wires(block, start, touched, shape_count):
    nets = logic_nets(block)
    equal = 0
    misses = []
    for name, net in logic_nets(start).items():
        if name in touched or net.getWire() is None:
            continue
        wire = nets[name].getWire() if name in nets else None
        if wire is None or wire_data(wire) != wire_data(net.getWire()):
            misses.append(name)
        else:
            equal += 1
    compared = 0
    for name in sorted(name for name, net in nets.items() if name not in touched and net.getWire() is not None):
        if compared == shape_count:
            break
        if wire_shapes(nets[name].getWire()) != wire_shapes(start.findNet(name).getWire()):
            misses.append(f"{name} shapes")
        compared += 1
    return equal, compared, misses


parser = argparse.ArgumentParser(description="A0's routed database with the ECO's netlist and placement, "
                                 "A0's wires on untouched nets and the ECO's guides on touched ones")
parser.add_argument("start", help="A0's routed database")
parser.add_argument("eco", help="the ECO's database after its global route")
parser.add_argument("output")
parser.add_argument("--touch", help="file of further nets to route again, one a line")
parser.add_argument("--shapes", type=int, default=20, help="untouched nets compared shape by shape")
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

database, block = read(arguments.start)
eco_database, eco = read(arguments.eco)

# The ECO's database has no fill, and its instances and nets are the ones to reach.
start_insts = {inst.getName(): inst for inst in block.getInsts()}
eco_insts = {inst.getName(): inst for inst in eco.getInsts()}

# instances: fill and removed ones out, new ones in, swaps, moves
removed = 0
fill = 0
for name, inst in list(start_insts.items()):
    if name not in eco_insts:
        if inst.getMaster().getType() in FILL_TYPES:
            fill += 1
        else:
            removed += 1
        odb.dbInst_destroy(inst)
        del start_insts[name]

layouts = {}


def same_layout(first, second):
    for master in (first, second):
        if master.getName() not in layouts:
            layouts[master.getName()] = layout_of(master)
    return layouts[first.getName()] == layouts[second.getName()]


changed_insts = set()
added = 0
swapped = 0
resized = 0
moved = 0
for name, eco_inst in eco_insts.items():
    master = database.findMaster(eco_inst.getMaster().getName())
    inst = start_insts.get(name)
    if inst is None:
        inst = odb.dbInst_create(block, master, name)
        start_insts[name] = inst
        changed_insts.add(name)
        added += 1
    elif inst.getMaster().getName() != master.getName():
        if same_layout(inst.getMaster(), master):
            swapped += 1
        else:
            changed_insts.add(name)
            resized += 1
        if not inst.swapMaster(master):
            sys.exit(f"touched: {name} cannot change from {inst.getMaster().getName()} to {master.getName()}")
    if place_of(inst) != place_of(eco_inst):
        if name not in changed_insts:
            moved += 1
            changed_insts.add(name)
        inst.setOrient(eco_inst.getOrient())
        inst.setLocation(*eco_inst.getLocation())
    inst.setPlacementStatus(eco_inst.getPlacementStatus())

# nets: connectivity pin by pin as in the ECO's database
nets = {net.getName(): net for net in block.getNets()}
eco_nets = {net.getName(): net for net in eco.getNets()}
new_nets = set()
for name, eco_net in eco_nets.items():
    if name not in nets:
        net = odb.dbNet_create(block, name)
        net.setSigType(eco_net.getSigType())
        net.setWireType(eco_net.getWireType())
        if eco_net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(block.findNonDefaultRule(eco_net.getNonDefaultRule().getName()))
        nets[name] = net
        new_nets.add(name)

rewired = set()
for name, eco_inst in eco_insts.items():
    inst = start_insts[name]
    for eco_iterm in eco_inst.getITerms():
        iterm = inst.findITerm(eco_iterm.getMTerm().getName())
        eco_net = eco_iterm.getNet()
        net = iterm.getNet()
        want = None if eco_net is None else eco_net.getName()
        have = None if net is None else net.getName()
        if want == have:
            continue
        for changed in (want, have):
            if changed is not None:
                rewired.add(changed)
        iterm.disconnect()
        if want is not None:
            iterm.connect(nets[want])
for eco_bterm in eco.getBTerms():
    bterm = block.findBTerm(eco_bterm.getName())
    want = eco_bterm.getNet().getName()
    have = None if bterm.getNet() is None else bterm.getNet().getName()
    if have != want:
        rewired |= {want, have} - {None}
        bterm.connect(nets[want])

removed_nets = 0
for name, net in list(nets.items()):
    if name not in eco_nets:
        odb.dbNet_destroy(net)
        del nets[name]
        removed_nets += 1

# touched nets lose their wires and take the ECO's guides
touched = set(new_nets) | (rewired & set(eco_nets))
for name in changed_insts:
    for iterm in start_insts[name].getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
# further nets by name or by a pin as the router prints it (inst/pin, brackets escaped)
asked = set()
if arguments.touch:
    with open(arguments.touch) as listing:
        for line in listing:
            name = line.strip()
            if not name or name in nets:
                asked.add(name)
                continue
            inst_name, _, pin = name.rpartition("/")
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            iterm = None if inst is None else inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"touched: no net found for {name}")
            asked.add(iterm.getNet().getName())
    asked.discard("")
    if asked & touched:
        sys.exit(f"touched: nets to route again that are routed again already: {sorted(asked & touched)}")
touched |= asked
touched = {name for name in touched if not nets[name].isSpecial()}

guides = 0
for name, net in nets.items():
    if net.isSpecial():
        continue
    net.clearGuides()
    if name not in touched:
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    for guide in eco_nets[name].getGuides():
        via_layer = guide.getViaLayer()
        copy = odb.dbGuide_create(net, database.getTech().findLayer(guide.getLayer().getName()),
                                  None if via_layer is None else database.getTech().findLayer(via_layer.getName()),
                                  guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        guides += 1

print(f"instances: {fill} fill and {removed} others removed, {added} added, {resized} resized to another "
      f"footprint, {swapped} swapped with the same pins, {moved} moved")
print(f"nets: {len(new_nets)} new, {removed_nets} removed, {len(rewired & set(eco_nets))} with other pins")
print(f"nets to route: {len(touched)} ({len(asked)} asked for), {guides} guides from the ECO's global route")

odb.write_db(database, arguments.output)

# checks on the database as written
written_database, written = read(arguments.output)
start_database, start = read(arguments.start)
netlist_misses = compare_netlists(written, eco)
equal, compared, wire_misses = compare_wires(written, start, touched, arguments.shapes)
wired = 0
unguided = 0
for name, net in logic_nets(written).items():
    if name in touched:
        wired += net.getWire() is not None
        unguided += len(terms_of(net)) > 1 and not list(net.getGuides())
    elif list(net.getGuides()) or (net.getWire() is None and len(terms_of(net)) > 1):
        unguided += 1
print(f"check: {len(netlist_misses)} differences to the ECO's netlist and placement")
print(f"check: {equal} untouched nets with A0's wire data, {compared} also shape by shape, {len(wire_misses)} differ")
print(f"check: {wired} touched nets with wires, {unguided} nets with wrong guides")
for miss in (netlist_misses + wire_misses)[:20]:
    print(f"  {miss}")
failed = netlist_misses or wire_misses or wired or unguided

if arguments.selftest:
    inst = next(inst for inst in written.getInsts() if inst.getName() not in changed_insts
                and inst.getMaster().getType() not in FILL_TYPES and not inst.getMaster().isBlock())
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)
    name = next(name for name, net in logic_nets(written).items() if name not in touched and net.getWire() is not None)
    odb.dbWire_destroy(written.findNet(name).getWire())
    caught_move = any(inst.getName() in miss for miss in compare_netlists(written, eco))
    caught_wire = name in compare_wires(written, start, touched, 0)[2]
    print(f"selftest: moved {inst.getName()} {'caught' if caught_move else 'missed'}, "
          f"lost wire of {name} {'caught' if caught_wire else 'missed'}")
    failed = failed or not caught_move or not caught_wire

if failed:
    sys.exit("touched: FAIL")
print("touched: PASS")
