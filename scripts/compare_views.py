#!/usr/bin/env python3
import os
import sys

# An ECO keeps the abstract and the pins, so each file equals the release's line for line.
# A derivative in another outline keeps each pin's order, name and layer only.
FILES = ["pollux_prml.lef", "pollux_prml_pins_west.csv", "pollux_prml_pins_east.csv"]
ORDER_FILES = ["pollux_prml_pins_west.csv", "pollux_prml_pins_east.csv"]
ORDER_COLUMNS = 3


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    arguments = sys.argv[1:]
    orders = arguments[:1] == ["--orders"]
    if orders:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print("usage: compare_views.py [--orders] RELEASE_VIEWS OTHER_VIEWS")
        return 2
    release, eco = arguments
    files = ORDER_FILES if orders else FILES
    failed = 0
    for name in files:
        paths = [os.path.join(folder, name) for folder in (release, eco)]
        missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            print(f"FAIL {name}: missing or empty {', '.join(missing)}")
            failed += 1
            continue
        old, new = (read_lines(path) for path in paths)
        if orders:
            old, new = ([",".join(line.split(",")[:ORDER_COLUMNS]) for line in lines] for lines in (old, new))
        if old == new:
            print(f"PASS {name}: {len(old)} lines equal")
            continue
        for number, (old_line, new_line) in enumerate(zip(old + [""] * len(new), new + [""] * len(old)), 1):
            if old_line != new_line:
                print(f"FAIL {name}: line {number} differs: '{old_line.strip()}' became '{new_line.strip()}'")
                break
        failed += 1
    print(f"{len(files) - failed} of {len(files)} {'pin orders' if orders else 'views'} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
