#!/usr/bin/env python3
"""Bad input for wires.py's shape check: the wire encoder is replaced by one
that moves the last point of each wire by 0.1 um, so a wire that is set to a
new type comes back with another shape. wires.py must then stop with its
'changed shape' line and exit code 1. The same nets are first set by the
unchanged script, which must pass.

usage: openroad -python -exit tests/wires_shape_mutant.py ROUTED.odb WORK_DIR [NET...]
Without nets, the first five routed signal nets of the block are taken.
"""
import importlib.util
import io
import contextlib
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "eco", "loop_freq", "wires.py")


def load():
    spec = importlib.util.spec_from_file_location("wires", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(module, routed, work, nets, tag):
    listed = os.path.join(work, f"{tag}_nets.txt")
    with open(listed, "w") as handle:
        handle.write("\n".join(nets) + "\n")
    sys.argv = ["wires.py", "release", routed, os.path.join(work, f"{tag}.odb"), os.devnull, listed]
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        code = module.main()
    return code, text.getvalue().strip()


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    routed, work, nets = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not nets:
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, routed)
        nets = [net.getName() for net in db.getChip().getBlock().getNets()
                if not net.isSpecial() and net.getWire() is not None][:5]
        db.destroy(db)
        if len(nets) < 5:
            print("FAIL fewer than five routed nets in " + routed)
            return 1
    os.makedirs(work, exist_ok=True)

    control = load()
    code, text = run(control, routed, work, nets, "control")
    print(f"control: exit {code}: {text}")
    if code != 0:
        print("FAIL the unchanged script did not pass on these nets")
        return 1

    mutant = load()
    decoder = mutant.DECODER
    original = mutant.write_wire

    def write_wire_moved(wire, items, wire_type):
        points = [index for index, item in enumerate(items) if item[0] in (decoder.POINT, decoder.POINT_EXT)]
        if points:
            last = points[-1]
            op, point, junction = items[last]
            items = list(items)
            items[last] = (op, (point[0] + 100,) + tuple(point[1:]), junction)
        original(wire, items, wire_type)

    mutant.write_wire = write_wire_moved
    code, text = run(mutant, routed, work, nets, "mutant")
    print(f"mutant wire_moved: exit {code}: {text}")
    if code == 1 and "changed shape when its type was set" in text:
        print("mutant wire_moved: caught")
        return 0
    print("FAIL mutant wire_moved: not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
