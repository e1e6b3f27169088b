#!/usr/bin/env python3
"""Compare ref_adapt with the reference model's pair update on random decided pairs."""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
from pollux_model import PATTERN_INDEX, TARGET_LEVELS, ref_update  # noqa: E402

# Each update lands on the fourth edge after its pair is presented, and the trace line of a
# cycle is written after that cycle's edge.
LAG = 3
SHIFTS = (0, 1, 2, 4, 8, "changing")
SEEDS = (1, 2)
PAIRS = 3000

# A pair's update takes the REF_SHIFT of the cycle after the pair's own, in which its error is
# registered. In the changing runs REF_SHIFT takes a new value from 0 to 15 in about one cycle
# of three, so every pair of settings meets in both directions.
SHIFT_TAKEN = 1
CHANGE_RATE = 0.3


def stimulus(seed):
    """Runs of 3 to 14 bits, so that every window is one of the twelve patterns, with long
    runs common, random samples and a gap in about one cycle of ten."""
    rnd = random.Random(seed)
    bits = []
    value = 0
    while len(bits) < 2 * PAIRS:
        bits += [value] * rnd.choice([3, 3, 4, 5, 6, 8, 11, 14, 14])
        value ^= 1
    rows = []
    pair = 0
    while pair < PAIRS:
        if rnd.random() < 0.1:
            rows.append((0, 0, 0, 0, 0))
            continue
        rows.append((1, bits[2 * pair], bits[2 * pair + 1], rnd.randint(-512, 511), rnd.randint(-512, 511)))
        pair += 1
    return rows


def shift_plan(setting, seed, cycles):
    if setting != "changing":
        return [setting] * cycles
    rnd = random.Random(1000 + seed)
    shifts = []
    shift = 15
    for _ in range(cycles):
        if rnd.random() < CHANGE_RATE:
            shift = rnd.randint(0, 15)
        shifts.append(shift)
    return shifts


def model_trace(rows, shifts):
    levels = [level << 6 for level in TARGET_LEVELS]
    history = []
    trace = []
    for cycle, (valid, bit0, bit1, y0, y1) in enumerate(rows):
        shift = shifts[min(cycle + SHIFT_TAKEN, len(shifts) - 1)]
        if valid:
            if len(history) >= 4:
                window = history[-4:] + [bit0, bit1]
                pattern0 = int("".join(str(b) for b in window[0:5]), 2)
                pattern1 = int("".join(str(b) for b in window[1:6]), 2)
                ref_update(levels, y0, y1, PATTERN_INDEX[pattern0], PATTERN_INDEX[pattern1], shift)
            history += [bit0, bit1]
        trace.append(list(levels))
    return trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "ref_adapt.sv"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "ref_adapt"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # BUILD
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models")))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", "ref_adapt_tb", "--Mdir", os.path.join(args.work, "obj"), "-o", "ref_adapt_tb",
               os.path.join(ROOT, "tests", "ref_adapt", "ref_adapt_tb.sv"), args.rtl,
               os.path.join(ROOT, "rtl", "clock_gate.sv")] + models
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL build, see {args.work}/build.log")
            return 1
    binary = os.path.join(args.work, "obj", "ref_adapt_tb")

    # RUNS
    failed = 0
    for shift in SHIFTS:
        for seed in SEEDS:
            rows = stimulus(seed)
            shifts = shift_plan(shift, seed, len(rows))
            name = os.path.join(args.work, f"shift{shift}_seed{seed}")
            with open(name + ".stim", "w") as handle:
                for (valid, bit0, bit1, y0, y1), row_shift in zip(rows, shifts):
                    handle.write(f"{valid} {bit0} {bit1} {y0 & 1023} {y1 & 1023} {row_shift}\n")
            result = subprocess.run([binary, f"+stimulus={name}.stim", f"+trace={name}.trace"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
            if result.returncode != 0 or not os.path.exists(name + ".trace"):
                print(f"FAIL REF_SHIFT {shift} seed {seed}: the simulation did not finish")
                failed += 1
                continue
            got = [[int(field) for field in line.split()] for line in open(name + ".trace")]
            expected = model_trace(rows, shifts)
            if len(got) != len(rows) + 6:
                print(f"FAIL REF_SHIFT {shift} seed {seed}: {len(got)} trace lines for {len(rows)} cycles")
                failed += 1
                continue
            mismatch = next((cycle for cycle in range(len(rows)) if got[cycle + LAG] != expected[cycle]), None)
            if mismatch is None:
                print(f"PASS REF_SHIFT {shift} seed {seed}: {len(rows)} cycles, {PAIRS} pairs, every level equal")
            else:
                level = next(p for p in range(12) if got[mismatch + LAG][p] != expected[mismatch][p])
                print(f"FAIL REF_SHIFT {shift} seed {seed}: cycle {mismatch}, level {level} is "
                      f"{got[mismatch + LAG][level]}, the model gives {expected[mismatch][level]}")
                failed += 1
    print("REF_ADAPT PASS" if failed == 0 else f"REF_ADAPT FAIL ({failed} runs)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
