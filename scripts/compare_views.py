#!/usr/bin/env python3
import os
import sys

# An ECO keeps the abstract and the pins, so each file equals the release's line for line
FILES = ["pollux_prml.lef", "pollux_prml_pins_west.csv", "pollux_prml_pins_east.csv"]


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    if len(sys.argv) != 3:
        print("usage: compare_views.py RELEASE_VIEWS ECO_VIEWS")
        return 2
    release, eco = sys.argv[1:]
    failed = 0
    for name in FILES:
        paths = [os.path.join(folder, name) for folder in (release, eco)]
        missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            print(f"FAIL {name}: missing or empty {', '.join(missing)}")
            failed += 1
            continue
        old, new = (read_lines(path) for path in paths)
        if old == new:
            print(f"PASS {name}: {len(old)} lines equal")
            continue
        for number, (old_line, new_line) in enumerate(zip(old + [""] * len(new), new + [""] * len(old)), 1):
            if old_line != new_line:
                print(f"FAIL {name}: line {number} differs: '{old_line.strip()}' became '{new_line.strip()}'")
                break
        failed += 1
    print(f"{len(FILES) - failed} of {len(FILES)} views equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
