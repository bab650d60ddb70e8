# Opens on routed nets, traced from the database's wires, vias and pin shapes
# openroad -python -no_init -no_splash -exit flow/common/net_opens.py, with
#   NET_OPENS_ODB     routed database
#   NET_OPENS_NETS    "clock" (clock nets and nets on a non-default rule, the default) or "all"
#   NET_OPENS_REPORT  report file (optional)
#   NET_OPENS_SHORTS  detailed router's marker report (optional): every net with wiring
#                     under a short against a held net's access piece (eco_hold_access_*)
#                     is listed as "short NAME", for the route fix to route again
# Fails when a net's pins lie in more than one connected piece, when a short against held
# wiring names a net, or on a missing input.

import os
import sys

import odb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


class Pieces:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def orient_point(orient, x, y):
    return {"R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
            "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x)}[orient]


def segment_box(first, second, width):
    # first and second: (x, y, extension)
    (x1, y1, ext1), (x2, y2, ext2) = sorted((first, second))
    half = width // 2
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    low, high = (first, second) if first[1] <= second[1] else (second, first)
    return (x1 - half, low[1] - low[2], x1 + half, high[1] + high[2])


def net_shapes(net):
    # (layer name, box, group, owner): shapes of one via share a group, so that the
    # cut joins its two metals; owner names the pin, or None for wiring
    shapes = []
    group = 0
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        width = 0
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                width = layer.getWidth()
                point = None
            elif opcode == odb.dbWireDecoder.RULE:
                width = decoder.getRule().getWidth()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if opcode == odb.dbWireDecoder.POINT:
                    x, y = decoder.getPoint()
                    next_point = (x, y, width // 2)
                else:
                    next_point = tuple(decoder.getPoint_ext())
                if point is not None:
                    group += 1
                    shapes.append((layer.getName(), segment_box(point, next_point, width), group, None))
                point = next_point
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                group += 1
                for via_box in via.getBoxes():
                    shapes.append((via_box.getTechLayer().getName(),
                                   (via_box.xMin() + point[0], via_box.yMin() + point[1],
                                    via_box.xMax() + point[0], via_box.yMax() + point[1]), group, None))
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer.getName() == bottom.getName() else bottom
                width = layer.getWidth()
                point = (point[0], point[1], width // 2)
            # RECT patches lie on their own wire and join nothing new
    for iterm in net.getITerms():
        inst = iterm.getInst()
        group += 1
        owner = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        origin_x, origin_y = inst.getOrigin()
        orient = inst.getOrient()
        for mpin in iterm.getMTerm().getMPins():
            for pin_box in mpin.getGeometry():
                layer = pin_box.getTechLayer()
                if layer is None:
                    continue
                corners = [orient_point(orient, x, y) for x, y in
                           ((pin_box.xMin(), pin_box.yMin()), (pin_box.xMax(), pin_box.yMax()))]
                xs = sorted(x + origin_x for x, _ in corners)
                ys = sorted(y + origin_y for _, y in corners)
                shapes.append((layer.getName(), (xs[0], ys[0], xs[1], ys[1]), group, owner))
    for bterm in net.getBTerms():
        group += 1
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if pin_box.getTechLayer() is not None:
                    shapes.append((pin_box.getTechLayer().getName(), box_tuple(pin_box), group, bterm.getName()))
    return shapes


def pieces_of(shapes):
    pieces = Pieces(len(shapes))
    first_of_group = {}
    for index, (_, _, group, _) in enumerate(shapes):
        if group in first_of_group:
            pieces.join(first_of_group[group], index)
        else:
            first_of_group[group] = index
    by_layer = {}
    for index, (layer, box, _, _) in enumerate(shapes):
        by_layer.setdefault(layer, []).append((box, index))
    # boxes that touch or overlap on one layer, by a sweep in x
    for boxes in by_layer.values():
        boxes.sort()
        active = []
        for box, index in boxes:
            active = [entry for entry in active if entry[0][2] >= box[0]]
            for other, other_index in active:
                if other[1] <= box[3] and box[1] <= other[3]:
                    pieces.join(index, other_index)
            active.append((box, index))
    owners = {}
    for index, (_, _, _, owner) in enumerate(shapes):
        if owner is not None:
            owners.setdefault(pieces.find(index), set()).add(owner)
    return owners


for name in ("NET_OPENS_ODB",):
    if name not in os.environ:
        fail(f"{name} is not set")
odb_file = os.environ["NET_OPENS_ODB"]
scope = os.environ.get("NET_OPENS_NETS", "clock")
if scope not in ("clock", "all"):
    fail(f"unknown NET_OPENS_NETS {scope}")
if not os.access(odb_file, os.R_OK):
    fail(f"cannot read {odb_file}")

database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock() if database.getChip() is not None else None
if block is None:
    fail(f"no block in {odb_file}")

# shorts against held wiring, as (layer, box in database units)
held_shorts = []
if "NET_OPENS_SHORTS" in os.environ:
    marker_file = os.environ["NET_OPENS_SHORTS"]
    if not os.access(marker_file, os.R_OK):
        fail(f"cannot read {marker_file}")
    units = block.getDbUnitsPerMicron()
    kind = None
    held = False
    with open(marker_file) as markers:
        for line in markers:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                held = False
            elif line.strip().startswith("srcs:"):
                held = "net:eco_hold_access_" in line
            elif line.strip().startswith("bbox") and kind == "Short" and held:
                numbers = [float(value) for value in
                           line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                           if value.replace(".", "", 1).replace("-", "", 1).isdigit()]
                layer = line.rsplit("on Layer", 1)[-1].strip()
                if len(numbers) != 4 or not layer:
                    fail(f"cannot read the marker line: {line.strip()}")
                held_shorts.append((layer, tuple(round(value * units) for value in numbers)))

checked = 0
unrouted = []
opens = []
shorted = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if scope == "clock" and net.getSigType() != "CLOCK" and net.getNonDefaultRule() is None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    checked += 1
    if net.getWire() is None:
        unrouted.append(net.getName())
        continue
    shapes = net_shapes(net)
    for layer, box in held_shorts:
        if any(shape_layer == layer and owner is None and shape_box[0] <= box[2] and box[0] <= shape_box[2]
               and shape_box[1] <= box[3] and box[1] <= shape_box[3]
               for shape_layer, shape_box, _, owner in shapes):
            shorted.append((net.getName(), layer, box))
            break
    owners = pieces_of(shapes)
    if len(owners) > 1:
        sizes = sorted((len(pins) for pins in owners.values()), reverse=True)
        opens.append((net.getName(), sizes, sorted(owners.values(), key=len)[0]))

lines = [f"net_opens: {checked} {scope} nets traced in {odb_file}"]
for name in unrouted:
    lines.append(f"unrouted {name}")
for name, sizes, smallest in opens:
    pins = " ".join(sorted(smallest)[:4])
    lines.append(f"open {name}: {len(sizes)} pieces of {'+'.join(map(str, sizes))} pins, smallest holds {pins}")
for name, layer, box in shorted:
    lines.append(f"short {name}: wiring under a short against held wiring on {layer} at "
                 f"{box[0] / block.getDbUnitsPerMicron():.3f} {box[1] / block.getDbUnitsPerMicron():.3f} um")
lines.append(f"net_opens: {len(opens)} open, {len(unrouted)} unrouted")
if held_shorts:
    lines.append(f"net_opens: {len(held_shorts)} shorts against held wiring, {len(shorted)} nets under them")
if "NET_OPENS_REPORT" in os.environ:
    with open(os.environ["NET_OPENS_REPORT"], "w") as report:
        report.write("\n".join(lines) + "\n")
shown = lines if len(lines) <= 42 else lines[:41] + lines[-1:]
print("\n".join(shown))
if opens or unrouted:
    print("FAIL: nets open")
if shorted:
    print("FAIL: nets under shorts against held wiring")
if opens or unrouted or shorted:
    sys.exit(1)
