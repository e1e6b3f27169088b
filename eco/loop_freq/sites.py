#!/usr/bin/env python3
"""Free sites for the ECO's new cells.

usage: sites.py IN.odb CHANGED_NETS CELLS PLACES

Each cell named in CELLS stands at the spot that the ECO script wants for
it. This script looks for the nearest row position where the cell covers
only fill and empty sites and where no wire of an unchanged net runs on li1
or met1 over the cell. The unchanged wires are then held FIXED while the
changed nets are routed, so none of them has to give way to a new cell's
pins. Each line of PLACES is 'cell x y orient' in database units; the cells
are taken in the order of CELLS, each one after those placed before it. A cell with no such site within the search window stops the script.
"""
import os
import sys

import odb

DECODER = odb.dbWireDecoder
# Layers on which an unchanged wire may not cross a new cell
BLOCKING = {"li1", "met1"}
# Room kept between a new cell's outline and an unchanged wire, in microns
MARGIN_UM = 0.17
# Half the size of a via's landing on li1 or met1, in microns
VIA_HALF_UM = 0.2
# How far a site may lie from the spot that the script wants, in microns
REACH_X_UM = 60.0
REACH_ROWS = 12


def wire_boxes(wire, widths):
    """Rectangles of a wire on the blocking layers: segments and via landings."""
    decoder = DECODER()
    decoder.begin(wire)
    boxes = []
    layer = None
    last = None
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            point = decoder.getPoint() if op == DECODER.POINT else decoder.getPoint_ext()
            point = (point[0], point[1])
            name = layer.getName() if layer else ""
            if name in BLOCKING:
                half = widths[name]
                start = last if last is not None else point
                boxes.append((min(start[0], point[0]) - half, min(start[1], point[1]) - half,
                              max(start[0], point[0]) + half, max(start[1], point[1]) + half))
            last = point
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if op == DECODER.VIA else decoder.getTechVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            if last is not None and layers & BLOCKING:
                half = widths["via"]
                boxes.append((last[0] - half, last[1] - half, last[0] + half, last[1] + half))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif op == DECODER.RECT:
            # A patch lies at the last point; its size is not readable here, so
            # it counts as a via landing
            if last is not None and layer is not None and layer.getName() in BLOCKING:
                half = widths["via"]
                boxes.append((last[0] - half, last[1] - half, last[0] + half, last[1] + half))
        op = decoder.next()
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    source, changed_file, cells_file, places_file = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    with open(changed_file) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    fill_masters = set(os.environ.get("FILL_CELLS", "").split())
    if not fill_masters:
        print("sites.py: FAIL FILL_CELLS is not set")
        return 1
    with open(cells_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    new_cells = [block.findInst(name) for name in names]
    if not new_cells or None in new_cells:
        print(f"sites.py: FAIL the cells to place are not all in {source}")
        return 1
    new_names = {inst.getName() for inst in new_cells}

    rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()

    # Cells that a new cell may not cover: all but fill and the new cells themselves
    taken = {}
    for inst in block.getInsts():
        if inst.getName() in new_names or inst.getMaster().getName() in fill_masters:
            continue
        box = inst.getBBox()
        for y in range(box.yMin(), box.yMax(), row_height):
            taken.setdefault(y, []).append((box.xMin(), box.xMax()))

    widths = {"li1": 85, "met1": 70, "via": int(VIA_HALF_UM * micron)}
    for layer_name in ("li1", "met1"):
        layer = db.getTech().findLayer(layer_name)
        widths[layer_name] = layer.getWidth() // 2
    wires = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in changed:
            continue
        wires.extend(wire_boxes(net.getWire(), widths))
    # A coarse grid keeps the look-up short
    bucket = 10 * micron
    grid = {}
    for box in wires:
        for gx in range(box[0] // bucket, box[2] // bucket + 1):
            for gy in range(box[1] // bucket, box[3] // bucket + 1):
                grid.setdefault((gx, gy), []).append(box)

    def wire_free(area):
        for gx in range(area[0] // bucket, area[2] // bucket + 1):
            for gy in range(area[1] // bucket, area[3] // bucket + 1):
                for box in grid.get((gx, gy), ()):
                    if overlaps(area, box):
                        return False
        return True

    def cells_free(x_low, x_high, y):
        for low, high in taken.get(y, ()):
            if low < x_high and x_low < high:
                return False
        return True

    margin = int(MARGIN_UM * micron)
    reach = int(REACH_X_UM * micron)
    lines = []
    worst = 0
    for inst in new_cells:
        width = inst.getMaster().getWidth()
        want_x, want_y = inst.getLocation()
        best = None
        for row in rows:
            row_x, row_y = row.getOrigin()
            if abs(row_y - want_y) > REACH_ROWS * row_height:
                continue
            first = max(0, (want_x - reach - row_x) // site_width)
            last = min(row.getSiteCount() - width // site_width, (want_x + reach - row_x) // site_width)
            for index in range(first, last + 1):
                x = row_x + index * site_width
                cost = abs(x - want_x) + abs(row_y - want_y)
                if best is not None and cost >= best[0]:
                    continue
                if not cells_free(x, x + width, row_y):
                    continue
                if not wire_free((x - margin, row_y, x + width + margin, row_y + row_height)):
                    continue
                best = (cost, x, row_y, row.getOrient())
        if best is None:
            print(f"sites.py: FAIL no free site for {inst.getName()} within the window")
            return 1
        cost, x, y, orient = best
        taken.setdefault(y, []).append((x, x + width))
        worst = max(worst, cost)
        lines.append(f"{inst.getName()} {x} {y} {orient}")
        print(f"sites.py: {inst.getName()} at {x / micron:.2f} {y / micron:.2f}, "
              f"{cost / micron:.2f} um from its spot")
    with open(places_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sites.py: {len(lines)} cells placed on free sites, the farthest {worst / micron:.2f} um from its spot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
