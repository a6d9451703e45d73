import os
import sys

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(rect, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"


def level(layer):
    return layer.getRoutingLevel() if layer.getType() == "ROUTING" else 0


def inside(rect, covers):
    return any(cover[0] <= rect[0] and cover[1] <= rect[1] and rect[2] <= cover[2] and rect[3] <= cover[3]
               for cover in covers)


for name in ("LANE_DB", "LANE_LEF", "TECH_LEF"):
    if name not in os.environ:
        print(f"check_lane_lef: FAIL, {name} is not set")
        sys.exit(1)
    if not os.path.isfile(os.environ[name]):
        print(f"check_lane_lef: FAIL, {os.environ[name]} does not exist")
        sys.exit(1)

# routed partition
routed = odb.dbDatabase.create()
odb.read_db(routed, os.environ["LANE_DB"])
block = routed.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = routed.getTech()
top_layer = tech.findLayer(os.environ.get("TOP_LAYER", "M5"))
top_level = top_layer.getRoutingLevel()
supply_layer = os.environ.get("SUPPLY_LAYER", "M5")

# abstract, read on its own technology
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["TECH_LEF"])
odb.read_lef(abstract, os.environ["LANE_LEF"])
masters = [master for library in abstract.getLibs() for master in library.getMasters()]
master = next((item for item in masters if item.getName() == block.getName()), None)
if master is None:
    print(f"check_lane_lef: FAIL, {os.environ['LANE_LEF']} has no macro {block.getName()}")
    sys.exit(1)
lef_dbu = abstract.getTech().getDbUnitsPerMicron()
if lef_dbu != dbu:
    print(f"check_lane_lef: FAIL, the LEF has {lef_dbu} units a micron and the database {dbu}")
    sys.exit(1)

# outline
die = box_tuple(block.getDieArea())
if master.getType() != "BLOCK":
    fail(f"the macro's class is {master.getType()}, not BLOCK")
if die[0] != 0 or die[1] != 0:
    fail(f"the die does not start at the origin: {microns(die, dbu)}")
if (master.getWidth(), master.getHeight()) != (die[2] - die[0], die[3] - die[1]):
    fail(f"size {master.getWidth() / dbu:g} x {master.getHeight() / dbu:g} against the die's "
         f"{(die[2] - die[0]) / dbu:g} x {(die[3] - die[1]) / dbu:g}")
else:
    passed(f"size {master.getWidth() / dbu:g} x {master.getHeight() / dbu:g} um")


# pins: name, direction, use and every shape
lef_pins = {}
for mterm in master.getMTerms():
    shapes = set()
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes.add((box.getTechLayer().getName(), box_tuple(box)))
    lef_pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)

db_pins = {}
for bterm in block.getBTerms():
    shapes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.add((box.getTechLayer().getName(), box_tuple(box)))
    db_pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)

for name in sorted(set(db_pins) - set(lef_pins)):
    fail(f"pin {name} of the database is missing from the LEF")
for name in sorted(set(lef_pins) - set(db_pins)):
    fail(f"pin {name} of the LEF is not in the database")

supplies = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        supplies[net.getName()] = net

signal_count = 0
failures_before = len(failures)
for name in sorted(set(lef_pins) & set(db_pins)):
    lef_direction, lef_use, lef_shapes = lef_pins[name]
    db_direction, db_use, db_shapes = db_pins[name]
    if lef_direction != db_direction or lef_use != db_use:
        fail(f"pin {name} is {lef_direction} {lef_use} in the LEF and {db_direction} {db_use} in the database")
    if name in supplies:
        continue
    signal_count += 1
    for layer, rect in sorted(lef_shapes - db_shapes):
        fail(f"pin {name} has {layer} {microns(rect, dbu)} in the LEF only")
    for layer, rect in sorted(db_shapes - lef_shapes):
        fail(f"pin {name} has {layer} {microns(rect, dbu)} in the database only")
if len(failures) == failures_before:
    passed(f"{signal_count} signal pins, the same name, direction and shapes in both")

# Supply pins are compared with the straps themselves, not with the pins
# that the power grid stage made of them.
for name, net in sorted(supplies.items()):
    straps = set()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == supply_layer:
                straps.add((supply_layer, box_tuple(sbox)))
    if not straps:
        fail(f"net {name} has no {supply_layer} strap in the database")
    if name not in lef_pins:
        continue
    lef_shapes = lef_pins[name][2]
    missing = straps - lef_shapes
    extra = lef_shapes - straps
    for layer, rect in sorted(missing)[:10]:
        fail(f"{name} strap {layer} {microns(rect, dbu)} is not a pin shape of the LEF")
    for layer, rect in sorted(extra)[:10]:
        fail(f"{name} pin shape {layer} {microns(rect, dbu)} of the LEF is no strap of the database")
    if not missing and not extra:
        passed(f"{name}: {len(straps)} {supply_layer} straps, the same in the LEF")

# obstructions and pins of the LEF, by layer
covers = {}
for box in master.getObstructions():
    covers.setdefault(box.getTechLayer().getName(), []).append(box_tuple(box))
for _, _, shapes in lef_pins.values():
    for layer, rect in shapes:
        covers.setdefault(layer, []).append(rect)
abstract_tech = abstract.getTech()
for name in sorted(covers):
    layer = abstract_tech.findLayer(name)
    if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
        fail(f"the LEF blocks {name}, above the partition's top layer {top_layer.getName()}")

# every routed shape of the database, by layer
shapes = {}


def add(layer, rect):
    shapes.setdefault(layer.getName(), []).append(rect)


# A via counts by its outline on both of its metal layers, which can only
# overstate it.
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        add(layer, box_tuple(shape))
                else:
                    add(shape.getTechLayer(), box_tuple(shape))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    add(layer, box_tuple(sbox))
            else:
                add(sbox.getTechLayer(), box_tuple(sbox))

# Cells count by their outline on each layer that their masters use.
master_layers = {}
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.getName() not in master_layers:
        layers = set()
        for mterm in cell.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layers.add(box.getTechLayer())
        for box in cell.getObstructions():
            layers.add(box.getTechLayer())
        master_layers[cell.getName()] = layers
    outline = box_tuple(inst.getBBox())
    for layer in master_layers[cell.getName()]:
        add(layer, outline)

for name in sorted(shapes, key=lambda item: (level(tech.findLayer(item)), item)):
    layer = tech.findLayer(name)
    if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
        fail(f"the database has {len(shapes[name])} shapes on {name}, above {top_layer.getName()}")
        continue
    if layer.getType() != "ROUTING":
        continue
    outside = [rect for rect in shapes[name] if not inside(rect, covers.get(name, []))]
    if outside:
        fail(f"{len(outside)} of {len(shapes[name])} {name} shapes lie outside the LEF's obstructions and pins, "
             f"the first {microns(outside[0], dbu)}")
    else:
        passed(f"{name}: {len(shapes[name])} shapes inside the LEF's obstructions and pins")

if failures:
    print(f"check_lane_lef: FAIL, {len(failures)} problems")
    sys.exit(1)
print("check_lane_lef: PASS")
