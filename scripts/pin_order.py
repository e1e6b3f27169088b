#!/usr/bin/env python3
USAGE = "usage: pin_order.py DATABASE.odb (--out FOLDER | --rst)"

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    if os.environ.get("PIN_ORDER_REEXEC"):
        raise
    os.environ["PIN_ORDER_REEXEC"] = "1"
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

SIDES = ("west", "east")


def edge_pins(block):
    """Signal pins on the west and east edges, each list ordered from south to north."""
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    found = {side: [] for side in SIDES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() == die.xMin():
                    side = "west"
                elif box.xMax() == die.xMax():
                    side = "east"
                else:
                    continue
                centre_x = (box.xMin() + box.xMax()) / 2 / scale
                centre_y = (box.yMin() + box.yMax()) / 2 / scale
                found[side].append((centre_y, centre_x, bterm.getName(), box.getTechLayer().getName()))
    return {side: sorted(pins) for side, pins in found.items()}


def write_csv(pins, folder):
    for side in SIDES:
        path = os.path.join(folder, f"pollux_prml_pins_{side}.csv")
        with open(path, "w") as handle:
            handle.write("order,pin,layer,x_um,y_um\n")
            for order, (y, x, name, layer) in enumerate(pins[side], 1):
                handle.write(f"{order},{name},{layer},{x:.3f},{y:.3f}\n")
        print(f"{path}: {len(pins[side])} pins")


def write_rst(pins):
    for side in SIDES:
        rows = [(str(order), f"``{name}``", layer, f"{x:.3f}", f"{y:.3f}")
                for order, (y, x, name, layer) in enumerate(pins[side], 1)]
        header = ("order", "pin", "layer", "x (um)", "y (um)")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(f"{side.capitalize()} edge, from south to north:")
        print()
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 2 and arguments[1] == "--rst":
        mode = "rst"
    elif len(arguments) == 3 and arguments[1] == "--out":
        mode = "csv"
    else:
        print(USAGE)
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    pins = edge_pins(block)
    for side in SIDES:
        if not pins[side]:
            print(f"FAIL no pin on the {side} edge of {arguments[0]}")
            return 1
    if mode == "rst":
        write_rst(pins)
    else:
        write_csv(pins, arguments[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
