# ------------------------------------------------------------------------------
# eco_resize.py  Larger cells in place on the routed database, every wire kept
# ------------------------------------------------------------------------------
# Run as: openroad -python -no_init -exit flow/scripts/eco_resize.py
#   KITE_RESIZE_IN    routed database to read
#   KITE_RESIZE_OUT   database to write
#   KITE_RESIZE_LIST  resizes, one a line: INSTANCE OLD_MASTER NEW_MASTER;
#                     '#' starts a comment
#
# Each instance takes a master of the same height that is wider to its
# right only: every pin and obstruction shape of the old master on a routing
# or cut layer must lie in the new master at the same place, apart from
# supply rails, which may grow with the width. A pin whose shapes differ is
# accepted only if, for every via of its net whose metal meets the old
# shapes, each part where they meet lies inside a shape of the new pin. The instance keeps its origin and
# orientation (R0 or MX, which leave x unmirrored). The sites it grows into
# must hold only filler cells of its row, which are removed, and the sites
# left over are filled again with the row's filler masters. The script
# stops with an error, and writes nothing, when any of this fails or when a
# wire changed.
import os
import sys

import odb


def fail(message):
    print(f"eco_resize: ERROR: {message}", flush=True)
    sys.exit(1)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def routing_or_cut(layer):
    return layer is not None and layer.getType() in ("ROUTING", "CUT")


def master_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if routing_or_cut(box.getTechLayer()):
                    shapes.add((box.getTechLayer().getName(),) + box_tuple(box))
        pins[mterm.getName()] = (mterm.getSigType(), shapes)
    return pins


def master_obstructions(master):
    return {(box.getTechLayer().getName(),) + box_tuple(box)
            for box in master.getObstructions() if routing_or_cut(box.getTechLayer())}


def wire_vias(wire):
    """(via name, x, y) of every via on a wire."""
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias.append((via, point))
    return vias


def placed_shapes(inst, shapes):
    """Shapes of a master at an instance's placement (R0 or MX), in database units."""
    box = inst.getBBox()
    height = inst.getMaster().getHeight()
    mirrored = inst.getOrient() == "MX"
    placed = []
    for layer, x0, y0, x1, y1 in shapes:
        if mirrored:
            y0, y1 = height - y1, height - y0
        placed.append((layer, box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1))
    return placed


def wire_state(block):
    return {net.getName(): (net.getWire().length(), net.getWire().count())
            for net in block.getNets() if net.getWire() is not None}


def read_list(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                fail(f"{path} line {number}: expected INSTANCE OLD_MASTER NEW_MASTER")
            lines.append(tuple(fields))
    if not lines:
        fail(f"{path} holds no resize")
    return lines


def main():
    for name in ("KITE_RESIZE_IN", "KITE_RESIZE_OUT", "KITE_RESIZE_LIST"):
        if name not in os.environ:
            fail(f"{name} is not set")
    resizes = read_list(os.environ["KITE_RESIZE_LIST"])
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["KITE_RESIZE_IN"])
    block = db.getChip().getBlock()
    before = wire_state(block)

    for inst_name, old_name, new_name in resizes:
        inst = block.findInst(inst_name)
        if inst is None:
            fail(f"no instance {inst_name}")
        old = inst.getMaster()
        if old.getName() != old_name:
            fail(f"{inst_name} is {old.getName()}, not {old_name}")
        new = db.findMaster(new_name)
        if new is None:
            fail(f"no master {new_name}")
        if new.getHeight() != old.getHeight() or new.getWidth() < old.getWidth():
            fail(f"{new_name} is not as high as {old_name} and at least as wide")
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            fail(f"{inst_name} has orientation {orient}; only R0 and MX keep its pins in x")
        old_obs = master_obstructions(old)
        new_obs = master_obstructions(new)
        if not old_obs <= new_obs:
            fail(f"{new_name} lacks obstruction shapes of {old_name}")
        old_pins = master_pins(old)
        new_pins = master_pins(new)
        if set(old_pins) != set(new_pins):
            fail(f"{new_name} and {old_name} have different pins")
        for pin, (sig_type, shapes) in old_pins.items():
            new_type, new_shapes = new_pins[pin]
            if sig_type in ("POWER", "GROUND") or shapes <= new_shapes:
                continue
            # A pin whose shapes changed: every via of its net on the old
            # shapes must land on the new ones
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if net is None or net.getWire() is None:
                fail(f"{inst_name}/{pin} changes shape and has no routed net")
            old_placed = placed_shapes(inst, shapes)
            new_placed = placed_shapes(inst, new_shapes)
            landed = 0
            for via, point in wire_vias(net.getWire()):
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    rect = (point[0] + box.xMin(), point[1] + box.yMin(),
                            point[0] + box.xMax(), point[1] + box.yMax())
                    overlaps = [(max(rect[0], shape[1]), max(rect[1], shape[2]),
                                 min(rect[2], shape[3]), min(rect[3], shape[4]))
                                for shape in old_placed if shape[0] == layer.getName()]
                    overlaps = [o for o in overlaps if o[0] < o[2] and o[1] < o[3]]
                    if not overlaps:
                        continue
                    for overlap in overlaps:
                        if not any(shape[0] == layer.getName() and inside(overlap, shape[1:])
                                   for shape in new_placed):
                            fail(f"{inst_name}/{pin}: the {layer.getName()} of the via {via.getName()} "
                                 f"at {point} meets the old pin where {new_name}'s pin has no shape")
                    landed += 1
            if landed == 0:
                fail(f"{inst_name}/{pin}: no via of net {net.getName()} lands on the pin")
            print(f"eco_resize: {inst_name}/{pin} changes shape; {landed} via landings of "
                  f"{net.getName()} lie on the new pin", flush=True)

        # Sites the larger cell grows into: fillers of its row only
        box = inst.getBBox()
        grow = new.getWidth() - old.getWidth()
        span = (box.xMax(), box.xMax() + grow)
        fillers = []
        for other in block.getInsts():
            if other is inst:
                continue
            other_box = other.getBBox()
            if other_box.yMin() >= box.yMax() or other_box.yMax() <= box.yMin():
                continue
            if other_box.xMax() <= span[0] or other_box.xMin() >= span[1]:
                continue
            if other.getMaster().getType() != "CORE_SPACER":
                fail(f"{inst_name} would grow over {other.getName()} ({other.getMaster().getName()})")
            fillers.append(other)
        if grow and not fillers:
            row_end = max((r.getBBox().xMax() for r in block.getRows()
                           if r.getBBox().yMin() == box.yMin()), default=0)
            if span[1] > row_end:
                fail(f"{inst_name} would grow past the end of its row")
        filler_masters = sorted({f.getMaster().getName() for f in fillers})
        free_from = span[1]
        free_to = max([f.getBBox().xMax() for f in fillers], default=span[1])
        for filler in fillers:
            odb.dbInst.destroy(filler)
        location = inst.getLocation()
        inst.swapMaster(new)
        if inst.getLocation() != location or inst.getOrient() != orient:
            fail(f"{inst_name} moved")
        # Fill the sites left over with the widest fillers that fit
        masters = sorted({db.findMaster(name) for name in filler_masters} |
                         {m for lib in db.getLibs() for m in lib.getMasters()
                          if m.getType() == "CORE_SPACER" and m.getName().endswith(old_name[-2:])},
                         key=lambda m: -m.getWidth())
        x = free_from
        refilled = 0
        while x < free_to:
            fit = [m for m in masters if m.getWidth() <= free_to - x and m.getHeight() == new.getHeight()]
            if not fit:
                fail(f"no filler fits {free_to - x} nm beside {inst_name}")
            filler = odb.dbInst.create(block, fit[0], f"FILLER_ECO_{inst_name.replace('/', '_')}_{refilled}")
            filler.setOrient(orient)
            filler.setLocation(x, box.yMin())
            filler.setPlacementStatus("PLACED")
            x += fit[0].getWidth()
            refilled += 1
        print(f"eco_resize: {inst_name} {old_name} -> {new_name}, {len(fillers)} fillers "
              f"({', '.join(filler_masters) or 'none'}) taken, {refilled} placed", flush=True)

    if wire_state(block) != before:
        fail("a wire changed")
    print(f"eco_resize: {len(resizes)} cells resized in place, {len(before)} routed nets unchanged",
          flush=True)
    odb.write_db(db, os.environ["KITE_RESIZE_OUT"])


if __name__ == "__main__":
    main()
