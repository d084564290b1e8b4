# ============================================================================
# eco_route.py : detailed route of the changed nets alone, all else held
# ============================================================================
#
# Run by make eco-route through the flow's run target (openroad -python,
# with the flow's thread count), with
#
#   ECO_ROUTE_IN     database after the edits and their global route
#   ECO_ROUTE_NETS   the nets to route, one name a line; every other net
#                    keeps its wires exactly
#   ECO_ROUTE_OUT    routed database
#   ECO_ROUTE_DRC    the router's violation report
#   ECO_ROUTE_RELEASED  written: the held nets released and routed again
#   ECO_ROUTE_RELEASE   held nets to release before the first pass
#   ECO_ROUTE_PASSES, ECO_ROUTE_END_ITER  router passes (3) and the
#                    iterations of each (12)
#
# The router takes every net that has a guide through its passes and moves
# neighbours of the nets it routes, whatever their wire type. A net that
# it must leave alone is therefore made special for the route: its wire is
# detached from it and its shapes, segments, patches and vias, stand in as
# special wires, which the router treats as fixed obstructions of that net
# and never routes. After the route the special shapes go, the net is a
# signal net again and gets its own wire object back, untouched. Every held
# net's wire is compared with a record taken before the route.

import os
import sys

import odb
from openroad import Design, Tech


def stop(message):
    print(f"eco_route: FAIL {message}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value:
        stop(f"{name} is not set")
    return value


def wire_shapes(wire):
    """Every shape of a wire: ('box', layer, x1, y1, x2, y2) or
    ('via', via, x, y), in the order of the wire."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                if via is None:
                    stop(f"a via of net {wire.getNet().getName()} has no definition")
                point = pshape.point
                shapes.append(("via", via, point.getX(), point.getY()))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
    return shapes


# Raw opcodes of a wire (dbWireCodec), with the opcode in the low 5 bits
OP_PATH, OP_SHORT, OP_JUNCTION, OP_X, OP_Y = 0, 1, 2, 4, 5
OP_VIA, OP_TECH_VIA, OP_OPERAND, OP_VWIRE, OP_RECT = 7, 8, 11, 13, 14


def wire_patches(wire, tech, block):
    """The patches (RECT) of a wire as ('box', layer, x1, y1, x2, y2). The
    path iterator leaves them out. Each is given relative to the point
    before it, on the layer that the path has reached there."""
    patches = []
    state = []
    x = y = 0
    layer = None
    count = wire.length()
    i = 0
    while i < count:
        op = wire.getOpcode(i) & 0x1f
        data = wire.getData(i)
        if op == OP_PATH:
            layer = odb.dbTechLayer.getTechLayer(tech, data)
        elif op in (OP_SHORT, OP_JUNCTION, OP_VWIRE):
            if data < 0 or data >= len(state):
                stop(f"net {wire.getNet().getName()}: junction {data} at opcode {i} is not behind it")
            x, y, layer = state[data]
        elif op == OP_X:
            x = data
        elif op == OP_Y:
            y = data
        elif op in (OP_VIA, OP_TECH_VIA):
            via = (odb.dbVia.getVia(block, data) if op == OP_VIA
                   else odb.dbTechVia.getTechVia(tech, data))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if layer is None or layer.getId() not in (bottom.getId(), top.getId()):
                stop(f"net {wire.getNet().getName()}: via {via.getName()} at opcode {i} "
                     f"is not on layer {layer.getName() if layer else None}")
            layer = top if layer.getId() == bottom.getId() else bottom
        elif op == OP_RECT:
            if i + 3 >= count or any((wire.getOpcode(i + k) & 0x1f) != OP_OPERAND for k in (1, 2, 3)):
                stop(f"net {wire.getNet().getName()}: patch at opcode {i} lacks its operands")
            dx1, dy1, dx2, dy2 = data, wire.getData(i + 1), wire.getData(i + 2), wire.getData(i + 3)
            if layer is None:
                stop(f"net {wire.getNet().getName()}: patch at opcode {i} has no layer")
            patches.append(("box", layer, x + min(dx1, dx2), y + min(dy1, dy2),
                            x + max(dx1, dx2), y + max(dy1, dy2)))
            for _ in range(4):
                state.append((x, y, layer))
            i += 4
            continue
        state.append((x, y, layer))
        i += 1
    return patches


def opcode_counts(wire):
    """Vias and patches of a wire, read by the wire decoder."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    counts = {"via": 0, "rect": 0}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            counts["via"] += 1
        elif op == odb.dbWireDecoder.RECT:
            counts["rect"] += 1
    return counts


def signature(net, wire):
    """What must not change in a held net: its wire object and every opcode
    and datum of its encoding (as a hash)."""
    return (wire.getId(), wire.getLength(), wire.length(),
            hash(tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))))


tech = Tech()
design = Design(tech)
design.readDb(env("ECO_ROUTE_IN"))
block = design.getBlock()
db_tech = block.getDb().getTech()
output = env("ECO_ROUTE_OUT")
drc_report = env("ECO_ROUTE_DRC")

with open(env("ECO_ROUTE_NETS")) as handle:
    route_names = {line.strip() for line in handle if line.strip()}
if not route_names:
    stop("no net to route")

route_nets = []
held = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in route_names:
        route_nets.append(net)
    else:
        held.append(net)
missing = route_names - {net.getName() for net in route_nets}
if missing:
    stop(f"{len(missing)} nets to route are not in the database, first {sorted(missing)[0]}")
for net in route_nets:
    if net.getWire() is not None:
        stop(f"net {net.getName()} to route still has a wire")

# Hold every other signal net as special wires.
# ECO_ROUTE_PATCHES names a file for the patches read, to compare with DEF
dump = open(os.environ["ECO_ROUTE_PATCHES"], "w") if os.environ.get("ECO_ROUTE_PATCHES") else None
records = {}
guides = {}
boxes = vias = patches = 0
for net in held:
    wire = net.getWire()
    if wire is not None:
        counts = opcode_counts(wire)
        shapes = wire_shapes(wire)
        shape_vias = sum(1 for s in shapes if s[0] == "via")
        if shape_vias != counts["via"]:
            stop(f"net {net.getName()}: {shape_vias} vias read as shapes, {counts['via']} in the wire")
        rects = wire_patches(wire, db_tech, block)
        if len(rects) != counts["rect"]:
            stop(f"net {net.getName()}: {len(rects)} patches read, {counts['rect']} in the wire")
        shapes += rects
        patches += len(rects)
        if dump:
            for r in rects:
                dump.write(f"{net.getName()} {r[1].getName()} {r[2]} {r[3]} {r[4]} {r[5]}\n")
        xs = [v for shape in shapes for v in ((shape[2], shape[4]) if shape[0] == "box" else (shape[2],))]
        ys = [v for shape in shapes for v in ((shape[3], shape[5]) if shape[0] == "box" else (shape[3],))]
        extent = (min(xs), min(ys), max(xs), max(ys)) if xs else None
        records[net.getName()] = (wire, signature(net, wire), extent)
        wire.detach()
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
                vias += 1
            else:
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
                boxes += 1
    # The router reads every net's guides, special or not: a held net's
    # leave for the route and come back after it.
    guides[net.getName()] = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(),
                              g.isConnectedToTerm(), g.isJumper()) for g in net.getGuides()]
    net.clearGuides()
    net.setSpecial()
if dump:
    dump.close()
print(f"eco_route: {len(route_nets)} nets to route; {len(held)} nets held, "
      f"{len(records)} with wires: {boxes} segments and patches, {vias} vias "
      f"({patches} patches in the wires)", flush=True)

# Pin access is made again by the router before each pass. Its writer
# crashed on the access points that the base's route had left in the
# database once nets were held.
def clear_access_points():
    aps = list(block.getAccessPoints())
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for ap in aps:
        odb.dbAccessPoint.destroy(ap)
    return len(aps)


def restore_guides(net):
    for layer, via_layer, box, congested, to_term, jumper in guides.pop(net.getName()):
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


# A released net's base guides need not cover its pins (an island's tie net
# stopped the router with DRT-0218 on its own), so it gets new guides: its
# pins' and old wire's box, widened by 6 um to the gcell grid, on every layer from M1
# to the top routing layer.
def net_box(net):
    """(x1, y1, x2, y2) around a net's cell pins."""
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    if not boxes:
        stop(f"released net {net.getName()} has no cell pin")
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def set_box_guides(net, box):
    guides.pop(net.getName(), None)
    net.clearGuides()
    step = 6 * block.getDbUnitsPerMicron()
    die = block.getDieArea()
    # on the gcell grid, which the router reads guides by
    grid = block.getGCellGrid()
    xs, ys = list(grid.getGridX()) + [die.xMax()], list(grid.getGridY()) + [die.yMax()]
    x1 = max([x for x in xs if x <= box[0] - step] or [die.xMin()])
    y1 = max([y for y in ys if y <= box[1] - step] or [die.yMin()])
    x2 = min([x for x in xs if x >= box[2] + step] or [die.xMax()])
    y2 = min([y for y in ys if y >= box[3] + step] or [die.yMax()])
    wide = odb.Rect(x1, y1, x2, y2)
    top = db_tech.findLayer(os.environ.get("MAX_ROUTING_LAYER", "M7")).getRoutingLevel()
    for layer in db_tech.getLayers():
        if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= top:
            odb.dbGuide.create(net, layer, layer, wide, False)


def read_violations(report):
    """Each violation of a router report as (type, [net names])."""
    found = []
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                found.append((line.split(":", 1)[1].strip(), []))
            elif line.startswith("srcs:"):
                if not found:
                    stop(f"{report}: sources before a violation")
                found[-1][1].extend(src[4:] for src in line.split()[1:] if src.startswith("net:"))
    return found


# A held net that the router cannot pass (a short or spacing fault between
# it and a routed net, most often at a spare's pin under a held wire) is
# released: it loses its held shapes and old wire and is routed again
# inside its own guides in the next pass. Each released net is a net that
# the change did not touch but that is routed again, and is listed.
# openroad -python does not hand its -threads to the router: without this
# the router ran on one thread (cpu time equal to elapsed time).
design.evalTclString(f"set_thread_count {int(env('NUM_CORES'))}")
passes = int(os.environ.get("ECO_ROUTE_PASSES", "3"))
end_iter = int(os.environ.get("ECO_ROUTE_END_ITER", "12"))
released = []
held_names = {net.getName() for net in held}
def release(name, when):
    net = block.findNet(name)
    if net is None or name not in held_names:
        stop(f"{when}: {name} is not a held net")
    net.destroySWires()
    net.clearSpecial()
    box = net_box(net)
    if name in records:
        wire, _, extent = records.pop(name)
        if extent is not None:
            box = (min(box[0], extent[0]), min(box[1], extent[1]),
                   max(box[2], extent[2]), max(box[3], extent[3]))
        odb.dbWire.destroy(wire)
    set_box_guides(net, box)
    held.remove(net)
    held_names.discard(name)
    route_nets.append(net)
    released.append(name)
    print(f"eco_route: {when}, held net {name} released", flush=True)


# ECO_ROUTE_RELEASE names held nets to release before the first pass.
for name in os.environ.get("ECO_ROUTE_RELEASE", "").split():
    release(name, "before pass 1")
for route_pass in range(1, passes + 1):
    print(f"eco_route: pass {route_pass}, {clear_access_points()} access points cleared, "
          f"{len(route_nets)} nets to route", flush=True)
    report = drc_report if route_pass == passes else f"{drc_report}.{route_pass}"
    design.evalTclString(
        f"detailed_route -output_drc {report} -output_maze {output}.maze.log "
        f"-droute_end_iter {end_iter} -verbose 1 -drc_report_iter_step 5")
    if not os.path.exists(report):
        stop(f"pass {route_pass}: the router wrote no report (see the router's errors above)")
    found = read_violations(report)
    print(f"eco_route: pass {route_pass}, {len(found)} violations left by the router", flush=True)
    for kind, nets in found:
        print(f"eco_route:   {kind}: {' '.join(nets)}", flush=True)
    if not found:
        if report != drc_report:
            os.replace(report, drc_report)
        break
    blockers = sorted({name for _, nets in found for name in nets if name in held_names})
    if not blockers or route_pass == passes:
        if report != drc_report:
            os.replace(report, drc_report)
        break
    for name in blockers:
        release(name, f"pass {route_pass}")
violations = len(found)
with open(env("ECO_ROUTE_RELEASED"), "w") as handle:
    for name in released:
        handle.write(name + "\n")
print(f"eco_route: {len(released)} held nets released and routed again", flush=True)

# Give the held nets back their own wires.
for net in held:
    net.destroySWires()
    net.clearSpecial()
    if net.getName() in records:
        wire = records[net.getName()][0]
        if net.getWire() is not None:
            stop(f"held net {net.getName()} got a wire from the router")
        wire.attach(net)
    restore_guides(net)
changed = 0
for net in held:
    if net.getName() in records:
        wire, before, _ = records[net.getName()]
        if net.getWire() is None or signature(net, net.getWire()) != before:
            print(f"eco_route: held net {net.getName()} changed", flush=True)
            changed += 1
    elif net.getWire() is not None:
        print(f"eco_route: held net {net.getName()} without wires got one", flush=True)
        changed += 1
if changed:
    stop(f"{changed} held nets changed")
# A rewired net left with one pin (a driver whose loads moved to spares)
# needs no wire.
single = [net.getName() for net in route_nets
          if len(list(net.getITerms())) + len(list(net.getBTerms())) < 2]
unrouted = [net.getName() for net in route_nets if net.getWire() is None and net.getName() not in single]
print(f"eco_route: {len(single)} nets to route have one pin and need no wire", flush=True)
if unrouted:
    stop(f"{len(unrouted)} nets to route have no wire, first {unrouted[0]}")
print(f"eco_route: {len(records)} held nets have their wires as before; "
      f"{len(route_nets)} nets routed", flush=True)

design.writeDb(output)
if violations:
    stop(f"{violations} violations; routed database written to {output}")
print("eco_route: done", flush=True)
