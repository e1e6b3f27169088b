#!/usr/bin/env python3
import sys

import odb

USAGE = "usage: wires.py fix|release IN.odb OUT.odb CHANGED_NETS FIXED_NETS"
DECODER = odb.dbWireDecoder
PATHS = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)


# Raw opcode of a patch rectangle in the wire's data, followed by three operands
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def patch_rects(wire):
    """The patch rectangles of a wire in order, read from its raw data, since the
    decoder's getRect returns its values through references that Python lacks."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


# The router keeps the wires of a FIXED net, so the ECO routes its own nets
# with every other wire FIXED and then gives them back their ROUTED type. The
# wire type sits in each path, so a wire is decoded and encoded again.
def read_wire(wire):
    decoder = DECODER()
    decoder.begin(wire)
    rects = iter(patch_rects(wire))
    items = []
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op == DECODER.PATH:
            items.append((op, decoder.getLayer()))
        elif op in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            items.append((op, decoder.getLayer(), decoder.getJunctionValue()))
        elif op == DECODER.POINT:
            items.append((op, tuple(decoder.getPoint()), decoder.getJunctionId()))
        elif op == DECODER.POINT_EXT:
            items.append((op, tuple(decoder.getPoint_ext()), decoder.getJunctionId()))
        elif op == DECODER.VIA:
            items.append((op, decoder.getVia(), decoder.getJunctionId()))
        elif op == DECODER.TECH_VIA:
            items.append((op, decoder.getTechVia(), decoder.getJunctionId()))
        elif op == DECODER.ITERM:
            items.append((op, decoder.getITerm()))
        elif op == DECODER.BTERM:
            items.append((op, decoder.getBTerm()))
        elif op == DECODER.RULE:
            items.append((op, decoder.getRule()))
        elif op == DECODER.RECT:
            rect = next(rects, None)
            if rect is None:
                return None
            items.append((op, rect))
        else:
            return None
        op = decoder.next()
    return items


def write_wire(wire, items, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for index, item in enumerate(items):
        op = item[0]
        rule = items[index + 1][1] if index + 1 < len(items) and items[index + 1][0] == DECODER.RULE else None
        extra = (rule,) if rule is not None else ()
        if op == DECODER.PATH:
            encoder.newPath(item[1], wire_type, *extra)
        elif op == DECODER.JUNCTION:
            encoder.newPath(junctions[item[2]], wire_type, *extra)
        elif op == DECODER.SHORT:
            encoder.newPathShort(junctions[item[2]], item[1], wire_type, *extra)
        elif op == DECODER.VWIRE:
            encoder.newPathVirtualWire(junctions[item[2]], item[1], wire_type, *extra)
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            junctions[item[2]] = encoder.addPoint(*item[1])
        elif op == DECODER.VIA:
            junctions[item[2]] = encoder.addVia(item[1])
        elif op == DECODER.TECH_VIA:
            junctions[item[2]] = encoder.addTechVia(item[1])
        elif op == DECODER.ITERM:
            encoder.addITerm(item[1])
        elif op == DECODER.BTERM:
            encoder.addBTerm(item[1])
        elif op == DECODER.RECT:
            encoder.addRect(*item[1])
    encoder.end()


def shape(items):
    return [tuple(part.getName() if hasattr(part, "getName") else part for part in item) for item in items]


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("fix", "release"):
        print(USAGE)
        return 2
    mode, source, target, changed_file, fixed_file = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    if mode == "fix":
        # Every wire but those of the changed nets is held
        with open(changed_file) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        names = [net.getName() for net in block.getNets()
                 if not net.isSpecial() and net.getWire() is not None and net.getName() not in changed]
        wire_type = "FIXED"
    else:
        with open(fixed_file) as handle:
            names = [line.strip() for line in handle if line.strip()]
        wire_type = "ROUTED"

    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            print(f"wires.py: FAIL net {name} has no wire")
            return 1
        items = read_wire(net.getWire())
        if items is None:
            print(f"wires.py: FAIL the wire of {name} has an item that this script cannot read")
            return 1
        write_wire(net.getWire(), items, wire_type)
        if shape(read_wire(net.getWire())) != shape(items):
            print(f"wires.py: FAIL net {name} changed shape when its type was set")
            return 1

    if mode == "fix":
        with open(fixed_file, "w") as handle:
            handle.write("\n".join(names) + "\n")
    odb.write_db(db, target)
    print(f"wires.py: {len(names)} wires set {wire_type}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
