# ECO 1 route: only the nets whose pins the logic stage changed are routed, and every other wire
# of the released block stays as it is.
#
# A scratch session reads the logic stage's database as DEF, turns every other signal net into a
# special net whose wires become special wires of the same shapes, and routes what is left
# globally and in detail. The router neither routes nor rips up special nets, so their wires stand
# as fixed metal around the new routes, and their pins need no access point. The new routes are
# then copied, opcode by opcode, into the logic stage's own database, which is written out; no
# other net of it is touched.
#
# A new cell's pin or a changed net's pin can lie under a held wire, which the router cannot move,
# so that it stops on a short against it. The route is first run for ECO1_PROBE_ITERATIONS
# iterations. Where violations are left between a routed net and a held one, the held nets are
# direct neighbours of the change: they are added to ECO1_NEIGHBOURS with the violation, and the
# script exits with status 3, so that the next round destroys their wires too and routes them with
# the changed nets. A violation between routed nets alone adds the held nets with a wire within
# ECO1_REACH_UM of it. Only where no held net is near do the violations get the rest of the
# iterations.
#
# Environment: ECO1_INPUT (database of the logic stage), ECO1_TOUCHED (its changed nets),
# ECO1_LEFS, ECO1_SCRATCH (folder for the scratch DEF and the router's report), ECO1_OUTPUT,
# ECO1_ITERATIONS (router iterations, 64 by default), ECO1_PROBE_ITERATIONS (6 by default),
# ECO1_NEIGHBOURS (held nets routed again, one a line with its violation), ECO1_THREADS,
# ECO1_MARGIN_UM (10 by default), ECO1_REACH_UM (0.5 by default). Layers and adjustments are the flow's:
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, CLOCK_ROUTING_LAYERS.
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402

started = time.time()


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"ECO1 ROUTE ERROR: {name} is not set")
    return value


def stop(message):
    print(f"ECO1 ROUTE ERROR: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"[{time.time() - started:7.1f} s] {message}", flush=True)


source_db_path = need("ECO1_INPUT")
touched_path = need("ECO1_TOUCHED")
lefs = need("ECO1_LEFS").split()
scratch_dir = need("ECO1_SCRATCH")
output_path = need("ECO1_OUTPUT")
iterations = int(os.environ.get("ECO1_ITERATIONS", "64"))
threads = int(need("ECO1_THREADS"))
probe_iterations = int(os.environ.get("ECO1_PROBE_ITERATIONS", "6"))
neighbours_path = need("ECO1_NEIGHBOURS")
min_layer = need("MIN_ROUTING_LAYER")
max_layer = need("MAX_ROUTING_LAYER")
clock_layers = need("CLOCK_ROUTING_LAYERS")
os.makedirs(scratch_dir, exist_ok=True)

with open(touched_path) as stream:
    touched = [line.strip() for line in stream if line.strip()]
if not touched:
    stop(f"{touched_path} lists no nets")
neighbours = []
if os.path.exists(neighbours_path):
    with open(neighbours_path) as stream:
        neighbours = [line.split()[0] for line in stream if line.strip()]

# the logic stage's database, which receives the new routes
target_db = odb.dbDatabase.create()
odb.read_db(target_db, source_db_path)
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
def_path = os.path.join(scratch_dir, "eco1_logic.def")
odb.write_def(target, def_path)
note(f"read {source_db_path}, wrote {def_path}")

for name in touched:
    net = target.findNet(name)
    if net is None:
        stop(f"the changed net {name} is not in {source_db_path}")
    if net.getWire() is not None:
        stop(f"the changed net {name} still has wires in {source_db_path}")
for name in neighbours:
    net = target.findNet(name)
    if net is None or name in touched:
        stop(f"the neighbour {name} is not an unchanged net of {source_db_path}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
routed = touched + neighbours
if neighbours:
    note(f"wires of {len(neighbours)} neighbours destroyed, to be routed again: {' '.join(neighbours)}")

# scratch session from the DEF
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(def_path)
block = design.getBlock()
note(f"scratch session: {len(block.getInsts())} cells, {len(block.getNets())} nets from {def_path}")

changed = set(routed)
for name in routed:
    if block.findNet(name) is None:
        stop(f"the changed net {name} is not in the DEF read back")

# unchanged nets without wires
unwired = [net.getName() for net in block.getNets()
           if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in changed
           and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unwired:
    stop(f"{len(unwired)} unchanged nets with two pins or more have no wires, e.g. {unwired[:5]}")

# The scratch session keeps only the window around the routed nets' cells and ports, widened by
# ECO1_MARGIN_UM; the rest of the die is blocked on every routing layer, so that no route can
# leave the window, and its cells and wires are left out, which saves the router most of its time
# and memory.
dbu = block.getDbUnitsPerMicron()
margin = int(float(os.environ.get("ECO1_MARGIN_UM", "10")) * dbu)
die = block.getDieArea()
boxes = []
for name in routed:
    net = block.findNet(name)
    for iterm in net.getITerms():
        boxes.append(iterm.getInst().getBBox())
    for bterm in net.getBTerms():
        boxes.append(bterm.getBBox())
window = (max(die.xMin(), min(box.xMin() for box in boxes) - margin),
          max(die.yMin(), min(box.yMin() for box in boxes) - margin),
          min(die.xMax(), max(box.xMax() for box in boxes) + margin),
          min(die.yMax(), max(box.yMax() for box in boxes) + margin))


def inside(x_min, y_min, x_max, y_max):
    return x_max >= window[0] and x_min <= window[2] and y_max >= window[1] and y_min <= window[3]


left_out = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)
        left_out += 1
blockages = 0
for layer in tech.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    for x_min, y_min, x_max, y_max in ((die.xMin(), die.yMin(), window[0], die.yMax()),
                                       (window[2], die.yMin(), die.xMax(), die.yMax()),
                                       (window[0], die.yMin(), window[2], window[1]),
                                       (window[0], window[3], window[2], die.yMax())):
        if x_max > x_min and y_max > y_min:
            odb.dbObstruction_create(block, layer, x_min, y_min, x_max, y_max)
            blockages += 1
note(f"window {window[0] / dbu:.2f} {window[1] / dbu:.2f} {window[2] / dbu:.2f} {window[3] / dbu:.2f} um: "
     f"{left_out} cells outside left out, {blockages} blockages around it")

# every other signal net becomes special, its wires in the window special wires of the same shapes
held = 0
held_shapes = 0
held_patches = 0
logic_nets = def_wiring.nets_section(def_path)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    swire = None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not inside(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                continue
            if swire is None:
                swire = odb.dbSWire_create(net, "ROUTED")
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            held_shapes += 1
    # RECT patches, with their corners from the DEF, on the layer of the path that they end
    patches = def_wiring.rects(logic_nets.get(net.getName(), ""))
    used = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            below = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == below.getName() else below
        elif op == odb.dbWireDecoder.RECT:
            if used >= len(patches) or point is None:
                stop(f"{net.getName()}: more RECT patches than its DEF entry gives")
            dx1, dy1, dx2, dy2 = patches[used]
            used += 1
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            if not inside(*box):
                continue
            if swire is None:
                swire = odb.dbSWire_create(net, "ROUTED")
            odb.dbSBox_create(swire, layer, *box, "NONE")
            held_shapes += 1
            held_patches += 1
    if used != len(patches):
        stop(f"{net.getName()}: {len(patches)} RECT patches in its DEF entry, {used} in its wire")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    if swire is not None:
        held += 1
note(f"held as special: {held} nets with {held_shapes} shapes in the window, {held_patches} of them "
     f"RECT patches")


def special_count():
    count = 0
    for net in block.getNets():
        for swire in net.getSWires():
            count += len(swire.getWires())
    return count


special_before = special_count()

# route of the changed nets
report = os.path.join(scratch_dir, "eco1_route_drc.rpt")
if os.path.exists(report):
    os.remove(report)


def tcl(command):
    """A Tcl command in the scratch session; an error in it stops the stage."""
    design.evalTclString(f"set ::eco1_failed [catch {{{command}}} ::eco1_message]")
    if design.evalTclString("set ::eco1_failed") != "0":
        stop(f"{command.split()[0]}: {design.evalTclString('set ::eco1_message')}")


# The router takes its threads from the session, not from the command line of a Python run.
tcl(f"set_thread_count {threads}")
# the flow's layers and adjustments (flow/grt_pre.tcl)
tcl(f"set_routing_layers -signal {min_layer}-{max_layer} -clock {clock_layers}")
tcl(f"set_global_routing_layer_adjustment {min_layer}-{max_layer} 0.25")
tcl("set_global_routing_layer_adjustment M2 0.55")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl("global_route -allow_congestion -verbose")
note("global route done")


def violations():
    """The router's report: each violation's type, nets and box."""
    if not os.path.exists(report):
        stop(f"the router wrote no report {report}")
    with open(report) as stream:
        text = stream.read()
    found = []
    for entry in re.split(r"(?=violation type:)", text):
        if not entry.strip():
            continue
        kind = re.search(r"violation type:\s*(.*)", entry)
        box = re.search(r"bbox = (.*)", entry)
        srcs = re.search(r"srcs:(.*)", entry)
        if not kind or not box:
            stop(f"unread entry in {report}: {entry[:200]}")
        nets = re.findall(r"net:(\S+)", srcs.group(1)) if srcs else []
        found.append((kind.group(1).strip(), nets, box.group(1).strip()))
    return found


def add_neighbours(conflicts, reason):
    """Lists held nets as neighbours for the next round, and ends this one with status 3."""
    with open(neighbours_path, "a") as stream:
        for net, why in sorted(conflicts.items()):
            stream.write(f"{net} {why}\n")
            print(f"neighbour {net}: {why}")
    print(f"ECO1 ROUTE AGAIN: {reason}, {len(conflicts)} held nets added as neighbours")
    sys.exit(3)


tcl(f"detailed_route -output_drc {report} -droute_end_iter {probe_iterations} -verbose 1")
note(f"detailed route, {probe_iterations} iterations, done")
left = violations()
if left:
    # the router's report of this round, kept beside the others
    rounds = 1 + sum(1 for name in os.listdir(scratch_dir) if name.startswith("eco1_route_drc_round"))
    with open(report) as source, open(os.path.join(scratch_dir, f"eco1_route_drc_round{rounds}.rpt"), "w") as kept:
        kept.write(source.read())
    # the scratch block as routed, for a look at what is left
    odb.write_def(block, os.path.join(scratch_dir, "eco1_scratch_violations.def"))
    conflicts = {}
    for kind, nets, box in left:
        held_nets = [net for net in nets if net not in changed]
        if len(held_nets) == len(nets):
            stop(f"a violation between held nets alone: {kind} {nets} {box}")
        for net in held_nets:
            conflicts.setdefault(net, f"{kind} with {' '.join(n for n in nets if n in changed)} at {box}")
    # A violation between routed nets alone, which the router leaves after its first iterations,
    # sits where held wires leave them too little room: the held signal nets with a wire within
    # ECO1_REACH_UM of it are neighbours too.
    reach = int(float(os.environ.get("ECO1_REACH_UM", "0.5")) * dbu)
    for kind, nets, box in left:
        if any(net not in changed for net in nets):
            continue
        corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", box.split(" on ")[0])]
        if len(corners) != 4:
            stop(f"unread box in {report}: {box}")
        x_min, y_min, x_max, y_max = (int(round(value * dbu)) for value in corners)
        for net in block.getNets():
            if net.getName() in changed or net.getName() in conflicts or not net.isSpecial() \
                    or net.getSigType() in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                if any(sbox.xMax() >= x_min - reach and sbox.xMin() <= x_max + reach and
                       sbox.yMax() >= y_min - reach and sbox.yMin() <= y_max + reach
                       for sbox in swire.getWires()):
                    conflicts[net.getName()] = (f"wire within {reach / dbu:g} um of {kind} between "
                                                f"{' '.join(nets)} at {box}")
                    break
    if conflicts:
        add_neighbours(conflicts, f"{len(left)} violations")
    tcl(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
    note(f"detailed route, up to {iterations} more iterations, done")
    left = violations()
    if left:
        stop(f"the route left {len(left)} violations ({report})")

# Corner spacing against held wires
# The router checks a new route's corners against other routes, but not against the special wires
# that hold the released nets: run r7-eco1a's sign-off found 9 corner spacing violations (M2.S.6
# and M3.S.6 of the deck) between routed and held nets where the router reported none. Each routed
# shape is therefore measured against the held shapes on its layer, corner to corner, with the
# technology LEF's LEF58_CORNERSPACING spacing (18 nm on M1, 20 nm on M2 and M3), where both
# corners are corners of their nets' merged shapes on the layer. A held net that
# comes that close is a neighbour, routed again in the next round, where the router checks it as
# one of its own. Measured in the square around the corner instead (run r7-eco1b), 42 held nets
# came within it after the second round, then 61 more after the fourth; measured corner to corner
# but between the rectangles alone (run r7-eco1c), 38 after the second round, most of them corners
# that another shape of the same net covers.
corner_spacing = {layer: int(round(nm * dbu / 1000)) for layer, nm in {"M1": 18, "M2": 20, "M3": 20}.items()}
routed_def_round = os.path.join(scratch_dir, "eco1_scratch_round.def")
odb.write_def(block, routed_def_round)
round_nets = def_wiring.nets_section(routed_def_round)


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def routed_shapes(net):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                found += via_boxes(shape.getTechVia() or shape.getVia(), x, y)
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax()))
    patches = def_wiring.rects(round_nets.get(net.getName(), ""))
    used = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            below = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == below.getName() else below
        elif op == odb.dbWireDecoder.RECT:
            if used >= len(patches) or point is None:
                stop(f"{net.getName()}: more RECT patches than its DEF entry gives")
            dx1, dy1, dx2, dy2 = patches[used]
            used += 1
            found.append((layer.getName(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    if used != len(patches):
        stop(f"{net.getName()}: {len(patches)} RECT patches in its DEF entry, {used} in its wire")
    return found


bucket = 1000
grid = {}
routed_by_net = {}
for name in routed:
    for shape in routed_shapes(block.findNet(name)):
        routed_by_net.setdefault(name, []).append(shape)
        if shape[0] not in corner_spacing:
            continue
        reach_box = corner_spacing[shape[0]]
        for gx in range((shape[1] - reach_box) // bucket, (shape[3] + reach_box) // bucket + 1):
            for gy in range((shape[2] - reach_box) // bucket, (shape[4] + reach_box) // bucket + 1):
                grid.setdefault((shape[0], gx, gy), []).append((name, shape))
def convex(corner, away, shape, others):
    """Whether the corner of shape that faces 'away' is a corner of the union of its net's shapes
    on the layer: no other shape covers the three points just outside it."""
    (x, y), (sx, sy) = corner, away
    probes = ((x + sx, y - sy), (x - sx, y + sy), (x + sx, y + sy))
    for other in others:
        if other is shape or other[0] != shape[0]:
            continue
        for px, py in probes:
            if other[1] <= px <= other[3] and other[2] <= py <= other[4]:
                return False
    return True


def facing(shape, other):
    """The corner of shape nearest a shape that lies diagonally from it, and the direction out."""
    sx = 1 if other[1] >= shape[3] else -1
    sy = 1 if other[2] >= shape[4] else -1
    return (shape[3] if sx > 0 else shape[1], shape[4] if sy > 0 else shape[2]), (sx, sy)


corner_conflicts = {}
for net in block.getNets():
    if net.getName() in changed or not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    held_shapes_of_net = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                held_shapes_of_net += via_boxes(sbox.getTechVia() or sbox.getBlockVia(), x, y)
            else:
                held_shapes_of_net.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(),
                                           sbox.xMax(), sbox.yMax()))
    shapes_here = held_shapes_of_net
    for held_shape in shapes_here:
        if held_shape[0] not in corner_spacing:
            continue
        spacing = corner_spacing[held_shape[0]]
        seen = set()
        for gx in range(held_shape[1] // bucket, held_shape[3] // bucket + 1):
            for gy in range(held_shape[2] // bucket, held_shape[4] // bucket + 1):
                for name, shape in grid.get((held_shape[0], gx, gy), []):
                    if (name, shape) in seen:
                        continue
                    seen.add((name, shape))
                    dx = max(shape[1] - held_shape[3], held_shape[1] - shape[3])
                    dy = max(shape[2] - held_shape[4], held_shape[2] - shape[4])
                    if dx > 0 and dy > 0 and dx * dx + dy * dy < spacing * spacing \
                            and convex(*facing(shape, held_shape), shape, routed_by_net[name]) \
                            and convex(*facing(held_shape, shape), held_shape, held_shapes_of_net):
                        corner_conflicts.setdefault(
                            net.getName(),
                            f"corner spacing {max(dx, dy) * 1000 / dbu:.0f} nm on {held_shape[0]} "
                            f"to {name} at ({held_shape[1] / dbu:.3f}, {held_shape[2] / dbu:.3f})")
if corner_conflicts:
    add_neighbours(corner_conflicts, f"{len(corner_conflicts)} held nets closer than the corner spacing")
note("corner spacing against held wires: none closer")
if special_count() != special_before:
    stop(f"special wires changed in the route: {special_before} before, {special_count()} after")

# copy of the new routes
layer_map = {}


def layer_of(layer):
    name = layer.getName()
    if name not in layer_map:
        found = target_tech.findLayer(name)
        if found is None:
            stop(f"no layer {name} in the target")
        layer_map[name] = found
    return layer_map[name]


def copy_wire(net, into):
    wire = net.getWire()
    if wire is None:
        stop(f"the changed net {net.getName()} has no wire after the route")
    # A RECT opcode's offsets come from the scratch DEF, in the order of the opcodes.
    patches = def_wiring.rects(routed_nets.get(net.getName(), ""))
    used = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    new_wire = odb.dbWire_create(into)
    last = None
    encoder = odb.dbWireEncoder()
    encoder.begin(new_wire)
    ids = {}
    ops = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        ops += 1
        if decoder.getColor() is not None:
            stop(f"{net.getName()}: a coloured shape, which this copy does not follow")
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = layer_of(decoder.getLayer())
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = target.findNonDefaultRule(decoder.getRule().getName())
                if rule is None:
                    stop(f"{net.getName()}: no rule {decoder.getRule().getName()} in the target")
            if op == odb.dbWireDecoder.PATH:
                if rule is None:
                    encoder.newPath(layer, kind)
                else:
                    encoder.newPath(layer, kind, rule)
            else:
                junction = ids[decoder.getJunctionValue()]
                if rule is None:
                    encoder.newPath(junction, kind)
                else:
                    encoder.newPath(junction, kind, rule)
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = (x, y)
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = (x, y)
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                stop(f"{net.getName()}: no via {decoder.getTechVia().getName()} in the target")
            ids[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            source = decoder.getVia()
            via = target.findVia(source.getName())
            if via is None:
                via = odb.dbVia_copy(target, source)
            ids[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            if used >= len(patches):
                stop(f"{net.getName()}: more RECT patches than its scratch DEF entry gives")
            encoder.addRect(*patches[used])
            used += 1
        else:
            stop(f"{net.getName()}: opcode {op}, which this copy does not follow")
    encoder.end()
    if used != len(patches):
        stop(f"{net.getName()}: {len(patches)} RECT patches in its scratch DEF entry, {used} copied")
    return ops


routed_def = os.path.join(scratch_dir, "eco1_scratch_routed.def")
odb.write_def(block, routed_def)
routed_nets = def_wiring.nets_section(routed_def)
copied = 0
for name in routed:
    copied += copy_wire(block.findNet(name), target.findNet(name))
note(f"copied the wires of {len(routed)} nets, {copied} opcodes")

# the copies must give the same wiring as the scratch routes, as the DEF writer gives it
copy_def = os.path.join(scratch_dir, "eco1_copied.def")
odb.write_def(target, copy_def)
copied_nets = def_wiring.nets_section(copy_def)
for name in routed:
    if def_wiring.wiring(routed_nets.get(name, "")) != def_wiring.wiring(copied_nets.get(name, "")) \
            or not def_wiring.wiring(copied_nets.get(name, "")):
        stop(f"the copy of {name} differs from its route")


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


outside = [name for name in routed for shape in shapes(target.findNet(name).getWire())
           if not inside(*shape)]
if outside:
    stop(f"routes outside the window: {sorted(set(outside))[:5]}")
odb.write_db(target_db, output_path)
note(f"wrote {output_path}")
print(f"ECO1 ROUTE: {len(touched)} changed nets and {len(neighbours)} neighbours routed with no "
      f"violations, {held} nets held, "
      f"in {time.time() - started:.0f} s")
