# ------------------------------------------------------------------------------
# eco_patch.py  Metal patches on signal nets of the routed database
# ------------------------------------------------------------------------------
# Run as: openroad -python -no_init -exit flow/scripts/eco_patch.py
#   KITE_PATCH_IN    routed database to read
#   KITE_PATCH_OUT   database to write
#   KITE_PATCH_LIST  patches, one a line: NET LAYER X Y XMIN YMIN XMAX YMAX
#                    in database units (nm); '#' starts a comment
#
# Each patch adds one rectangle of metal to the wire of its net, anchored at
# (X, Y), which must lie on a shape of the same net on that layer and inside
# the rectangle. The script stops with an error, and writes nothing, when a
# net or layer is missing, the anchor is off the net, the rectangle overlaps a
# shape of another net, of a special net or of a cell on that layer, or lies
# closer to one than the layer's minimum spacing, or when any wire other than
# the patched ones changed. Patches that the router left on other nets (RECT
# entries) are not read, since the odb Python interface gives no access to
# their offsets. The script runs no design rule deck: the patched database is
# judged by signoff's drc group.
import math
import os
import sys

import odb


def fail(message):
    print(f"eco_patch: ERROR: {message}", flush=True)
    sys.exit(1)


def rect_distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def wire_boxes(wire, layer):
    """Boxes of a wire on one layer: segments and via enclosures. The odb
    Python interface gives no access to the offsets of a RECT entry, so
    patches already on the wire are not read."""
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    current = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and current is not None and current.getName() == layer.getName():
                half = current.getWidth() // 2
                ext = half
                boxes.append((min(point[0], x) - (half if point[0] == x else ext),
                              min(point[1], y) - (half if point[1] == y else ext),
                              max(point[0], x) + (half if point[0] == x else ext),
                              max(point[1], y) + (half if point[1] == y else ext)))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer.getName():
                    boxes.append((point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))
            if current is not None and via.getTopLayer().getName() == current.getName():
                current = via.getBottomLayer()
            else:
                current = via.getTopLayer()
    return boxes


def wire_state(block, skip):
    state = {}
    for net in block.getNets():
        if net.getName() in skip:
            continue
        wire = net.getWire()
        if wire is not None:
            state[net.getName()] = (wire.length(), wire.count())
    return state


def other_shapes(block, tech, layer, window, skip_net):
    """Shapes of other nets, special nets and cells on a layer near a window."""
    found = []
    for net in block.getNets():
        if net.getName() == skip_net:
            continue
        wire = net.getWire()
        if wire is not None:
            for box in wire_boxes(wire, layer):
                if overlaps(window, box):
                    found.append((net.getName(), box))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                if sbox.getTechLayer().getName() == layer.getName() and overlaps(
                        window, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())):
                    found.append((net.getName() + " (special)",
                                  (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
    for inst in block.getInsts():
        ibox = inst.getBBox()
        if not overlaps(window, (ibox.xMin(), ibox.yMin(), ibox.xMax(), ibox.yMax())):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        geometry = [box for box in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry.extend(mpin.getGeometry())
        for box in geometry:
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                continue
            rect = box.getBox()
            transform.apply(rect)
            found.append((inst.getName() + " (cell)", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return found


def read_patches(path):
    patches = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 8:
                fail(f"{path} line {number}: expected NET LAYER X Y XMIN YMIN XMAX YMAX")
            try:
                values = [int(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: coordinates must be integers in nm")
            patches.append((fields[0], fields[1], values[0], values[1], tuple(values[2:])))
    if not patches:
        fail(f"{path} holds no patch")
    return patches


def main():
    for name in ("KITE_PATCH_IN", "KITE_PATCH_OUT", "KITE_PATCH_LIST"):
        if name not in os.environ:
            fail(f"{name} is not set")
    patches = read_patches(os.environ["KITE_PATCH_LIST"])
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["KITE_PATCH_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block.getDefUnits() != 1000:
        fail(f"database units are {block.getDefUnits()} a micron, the list is in nm")

    patched = {net for net, *_ in patches}
    before = wire_state(block, patched)
    for net_name, layer_name, x, y, rect in patches:
        net = block.findNet(net_name)
        if net is None or net.getWire() is None:
            fail(f"no routed net {net_name}")
        layer = tech.findLayer(layer_name)
        if layer is None or layer.getType() != "ROUTING":
            fail(f"no routing layer {layer_name}")
        if not (rect[0] < rect[2] and rect[1] < rect[3]) or not inside(x, y, rect):
            fail(f"{net_name}: the rectangle {rect} is empty or does not hold the anchor ({x}, {y})")
        own = wire_boxes(net.getWire(), layer)
        if not any(inside(x, y, box) for box in own):
            fail(f"{net_name}: the anchor ({x}, {y}) lies on no {layer_name} shape of the net")
        spacing = layer.getSpacing()
        window = (rect[0] - 2 * spacing, rect[1] - 2 * spacing, rect[2] + 2 * spacing, rect[3] + 2 * spacing)
        nearest = None
        for owner, box in other_shapes(block, tech, layer, window, net_name):
            if overlaps(rect, box):
                fail(f"{net_name}: the rectangle {rect} overlaps {owner} at {box}")
            distance = rect_distance(rect, box)
            if distance < spacing:
                fail(f"{net_name}: the rectangle {rect} lies {distance:.1f} nm from {owner} at {box}, "
                     f"under the {layer_name} spacing of {spacing} nm")
            if nearest is None or distance < nearest[0]:
                nearest = (distance, owner)
        entries = net.getWire().count()
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)
        encoder.end()
        if net.getWire().count() <= entries:
            fail(f"{net_name}: the wire did not grow by the patch")
        near = f"nearest other {layer_name} shape {nearest[0]:.1f} nm ({nearest[1]})" if nearest \
            else f"no other {layer_name} shape within {2 * spacing} nm"
        print(f"eco_patch: {net_name} {layer_name} ({rect[0] / 1000:.3f} {rect[1] / 1000:.3f} "
              f"{rect[2] / 1000:.3f} {rect[3] / 1000:.3f}) um, {near}", flush=True)

    after = wire_state(block, patched)
    if after != before:
        changed = [name for name in before if before[name] != after.get(name)]
        fail(f"wires of unpatched nets changed: {changed[:5]}")
    print(f"eco_patch: {len(patches)} patches on {len(patched)} nets, "
          f"{len(before)} other routed nets unchanged", flush=True)
    odb.write_db(db, os.environ["KITE_PATCH_OUT"])


main()
