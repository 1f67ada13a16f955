# Reroute of changed nets on a routed database

import os
import sys
import time

import odb
from openroad import Design, Tech

log = open(os.environ["ECO_ROUTE_REPORT"], "a")
RECT_OPCODE = 0x0E
# Pins that a changed net must reach: signal pins, and the clock pins of
# registers and gates, which the routed clock balance (flow/eco) reroutes
ROUTED_PIN_TYPES = ("SIGNAL", "CLOCK")


def note(message):
    print(f"metal_eco: {message}", flush=True)
    log.write(message + "\n")
    log.flush()


def fail(message):
    note(f"FAILED: {message}")
    log.close()
    sys.exit(1)


def raw_wire(wire):
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))


def patch_shapes(wire, raw):
    # Patches (RECT, 4 operands from the last point) are not path shapes
    deltas = [tuple(raw[i + k][1] for k in range(4))
              for i in range(len(raw)) if raw[i][0] & 0x1F == RECT_OPCODE]
    if not deltas:
        return []
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getNumber() == bottom.getNumber() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            if layer is None or point is None or len(shapes) >= len(deltas):
                fail(f"unreadable patch in the wire of {wire.getNet().getName()}")
            x1, y1, x2, y2 = deltas[len(shapes)]
            shapes.append(("box", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if len(shapes) != len(deltas):
        fail(f"{len(deltas)} patches in the wire of {wire.getNet().getName()}, {len(shapes)} read")
    return shapes


def wire_shapes(wire):
    # Metal boxes as written, and each via with its position
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, item.point.x(), item.point.y()))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes + patch_shapes(wire, raw_wire(wire))


def layer_boxes(shapes):
    # Every shape as (layer, box, via number); a via gives one box a layer
    boxes = []
    for number, shape in enumerate(shapes):
        if shape[0] == "box":
            boxes.append((shape[1].getName(), shape[2], shape[3], shape[4], shape[5], None))
        else:
            _, via, x, y = shape
            for box in via.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y, number))
    return boxes


def pin_boxes(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), None)
            for layer, rect in iterm.getGeometries() if layer is not None]


def pin_groups(net):
    # Count the groups of pins that the net's wires join, a pin's own
    # shapes counting as joined
    items = []
    owners = []
    if net.getWire() is not None:
        for box in layer_boxes(wire_shapes(net.getWire())):
            items.append(box)
            owners.append(None)
    for iterm in net.getITerms():
        if iterm.getSigType() not in ROUTED_PIN_TYPES:
            continue
        for box in pin_boxes(iterm):
            items.append(box)
            owners.append(iterm)
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(items):
        for j in range(i + 1, len(items)):
            b = items[j]
            same_via = a[5] is not None and a[5] == b[5]
            same_pin = owners[i] is not None and owners[j] is not None and owners[i].getId() == owners[j].getId()
            touching = a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
            if same_via or same_pin or touching:
                parent[find(i)] = find(j)
    groups = {}
    for i, owner in enumerate(owners):
        if owner is not None:
            groups.setdefault(find(i), set()).add(owner.getId())
    return len(groups)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ROUTE_IN"])
block = design.getBlock()
db_tech = block.getTech()
top_layer = db_tech.findLayer(os.environ["ECO_TOP_LAYER"])
if top_layer is None:
    fail(f"no layer {os.environ['ECO_TOP_LAYER']}")
top_number = top_layer.getNumber()
changed_names = [line.strip() for line in open(os.environ["ECO_ROUTE_NETS"]) if line.strip()]
changed = []
for name in changed_names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    changed.append(net)
changed_ids = {net.getId() for net in changed}
note(f"routing {len(changed)} changed nets up to {top_layer.getName()}")

# Check that every pin of the changed nets has a stored access point
# The router's own pin access crashed in writing its points back while the
# other nets were held (dbITerm::setAccessPoint), and pin access run in the
# same session left the router with the unheld nets, so the caller runs it.
missing = 0
for net in changed:
    for iterm in net.getITerms():
        if iterm.getSigType() in ROUTED_PIN_TYPES and len(iterm.getPrefAccessPoints()) == 0:
            missing += 1
if missing:
    fail(f"{missing} pins of the changed nets have no stored access point")

# Record the held nets' wires
# Every other signal net is held, routed or not, so that the router sees
# only the changed nets.
held = [net for net in block.getNets() if not net.isSpecial() and net.getId() not in changed_ids]
held_data = {net.getId(): raw_wire(net.getWire()) if net.getWire() is not None else None for net in held}
note(f"{len(held)} nets held, {sum(1 for data in held_data.values() if data is not None)} of them routed")

# Set every other net's guides aside
# The router stops at a guide above its top layer (DRT-0155).
saved_guides = []
for net in block.getNets():
    if net.getId() in changed_ids:
        continue
    for guide in list(net.getGuides()):
        box = guide.getBox()
        saved_guides.append((net, guide.getLayer(), guide.getViaLayer(), box.xMin(), box.yMin(),
                             box.xMax(), box.yMax(), guide.isCongested(), guide.isConnectedToTerm(),
                             guide.isJumper()))
        odb.dbGuide_destroy(guide)
note(f"{len(saved_guides)} guides of other nets set aside")

# Give each changed net a guide box over its pins on every layer up to the top
# The box is the pins' extent on the global-route grid, widened by
# ECO_GUIDE_MARGIN grid cells so that the router can step around the base's wires.
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
margin = int(os.environ.get("ECO_GUIDE_MARGIN", "3"))
guide_layers = [layer for layer in db_tech.getLayers()
                if layer.getType() == "ROUTING" and layer.getNumber() <= top_number]


def grid_index(lines, value):
    index = 0
    for line in lines:
        if line > value:
            break
        index += 1
    return index - 1


routable = []
routable_ids = set()
for net in changed:
    pins = len(net.getITerms()) + len(net.getBTerms())
    if pins < 2:
        note(f"net {net.getName()}: {pins} pin, nothing to route")
        continue
    box = net.getTermBBox()
    x_low = max(0, grid_index(grid_x, box.xMin()) - margin)
    y_low = max(0, grid_index(grid_y, box.yMin()) - margin)
    x_high = grid_index(grid_x, box.xMax()) + margin + 1
    y_high = grid_index(grid_y, box.yMax()) + margin + 1
    x1, y1 = grid_x[x_low], grid_y[y_low]
    x2 = grid_x[x_high] if x_high < len(grid_x) else die.xMax()
    y2 = grid_y[y_high] if y_high < len(grid_y) else die.yMax()
    for layer in guide_layers:
        odb.dbGuide_create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)
    routable.append(net)
    routable_ids.add(net.getId())
    note(f"net {net.getName()}: {pins} pins, guide ({x1 / 1000:.3f} {y1 / 1000:.3f}) ({x2 / 1000:.3f} {y2 / 1000:.3f}) um")

# Hold the other nets as special wiring
# The router never moves a special net's shapes, so each held net's shapes
# become special wires for the run, and its own wire is detached untouched.
start = time.time()
held_wires = {}
for net in held:
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape[0] == "box":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
    wire.detach()
    held_wires[net.getId()] = wire
note(f"held nets made special in {time.time() - start:.0f} s")

# Route the changed nets between M2 and the top layer, M1 giving pin access
min_routing = block.getMinRoutingLayer()
max_routing = block.getMaxRoutingLayer()
design.evalTclString(f"set_routing_layers -signal M2-{top_layer.getName()}")
start = time.time()
design.evalTclString(f"detailed_route -droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '20')} "
                     f"-output_drc {os.environ['ECO_DRC_REPORT']} -verbose 1 -no_pin_access")
markers = int(design.evalTclString("detailed_route_num_drvs"))
note(f"detailed route: {len(routable)} nets, {markers} markers, {time.time() - start:.0f} s")
block.setMinRoutingLayer(min_routing)
block.setMaxRoutingLayer(max_routing)

# Give the held nets back their own wires and guides
for net in held:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getId() in held_wires:
        held_wires[net.getId()].attach(net)
for net, layer, via_layer, x1, y1, x2, y2, congested, connected, jumper in saved_guides:
    guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(x1, y1, x2, y2), congested)
    guide.setIsConnectedToTerm(connected)
    guide.setIsJumper(jumper)

# Check that every held wire is as it was
moved = [net.getName() for net in held
         if (raw_wire(net.getWire()) if net.getWire() is not None else None) != held_data[net.getId()]]
note(f"held nets with a changed wire: {len(moved)} of {len(held)}")
for name in moved[:20]:
    note(f"  changed: {name}")

# Check the changed nets: nothing above the top layer, no open
high = 0
opens = 0
for net in changed:
    wire = net.getWire()
    layers = set()
    if wire is not None:
        for box in layer_boxes(wire_shapes(wire)):
            layers.add(box[0])
    above = sorted(name for name in layers if db_tech.findLayer(name).getNumber() > top_number)
    if above:
        high += 1
        note(f"net {net.getName()} reaches {above}")
    groups = pin_groups(net) if net.getId() in routable_ids else 0
    if groups > 1:
        opens += 1
    length = wire.getLength() / block.getDbUnitsPerMicron() if wire is not None else 0.0
    note(f"  {net.getName():50s} {len(net.getITerms()):3d} pins {length:8.2f} um  "
         f"{'open, ' + str(groups) + ' pin groups' if groups > 1 else 'connected'}")

# Check antennas
antennas = int(design.evalTclString("check_antennas"))
note(f"antenna violations after routing: {antennas}")

problems = []
if markers:
    problems.append(f"{markers} routing markers (see {os.environ['ECO_DRC_REPORT']})")
if moved:
    problems.append(f"{len(moved)} held nets changed")
if high:
    problems.append(f"{high} changed nets above {top_layer.getName()}")
if opens:
    problems.append(f"{opens} changed nets open")
if antennas > int(os.environ.get("ECO_ANTENNAS_BEFORE", "0")):
    problems.append(f"antenna violations rose to {antennas}")
if problems:
    fail("; ".join(problems))

design.writeDb(os.environ["ECO_ROUTE_OUT"])
note(f"wrote {os.environ['ECO_ROUTE_OUT']}")
log.close()
