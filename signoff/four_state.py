#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to simulate")
    parser.add_argument("--patch", help="a patch on rtl/ to apply to a copy, as a bad input")
    parser.add_argument("--skip-reset", choices=["core", "adc", "ring"], help="never assert this reset")
    parser.add_argument("--work", default="build/ownchecks/four_state")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()
    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)

    # The RTL is simulated from a copy, so that a patch never touches rtl/
    if not os.path.isdir(args.rtl):
        print(f"no folder {args.rtl}")
        print("FOUR_STATE FAIL")
        return 1
    copy = os.path.join(args.work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(args.rtl, copy)
    if args.patch:
        patched = subprocess.run(["patch", "-p1", "-d", args.work, "-i", os.path.abspath(args.patch)],
                                 capture_output=True, text=True)
        print(patched.stdout.strip())
        if patched.returncode != 0:
            print(f"patch {args.patch} does not apply: {patched.stderr.strip()}")
            print("FOUR_STATE FAIL")
            return 1
    rtl = sorted(glob.glob(os.path.join(copy, "*.sv")))
    models = sorted(glob.glob("tb/models/*.v"))
    if not rtl or not models:
        print(f"no RTL in {args.rtl} or no models in tb/models")
        print("FOUR_STATE FAIL")
        return 1

    # COMPILE
    # Every file must be read. Concurrent assertions that Icarus cannot check
    # are left out by -gsupported-assertions, but a file that does not parse fails.
    binary = os.path.join(args.work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", binary]
    compiled = subprocess.run(command + rtl + models + ["signoff/four_state_tb.sv"],
                              capture_output=True, text=True, timeout=600)
    with open(os.path.join(args.work, "iverilog.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        unread = {}
        for line in (compiled.stdout + compiled.stderr).splitlines():
            match = re.match(r"(\S+):(\d+): (?:error|syntax error)(.*)", line)
            if match:
                unread.setdefault(match.group(1), set()).add(int(match.group(2)))
        for path, lines in sorted(unread.items()):
            print(f"iverilog cannot read {path.replace(copy, args.rtl)}:")
            source = open(path).read().splitlines() if os.path.isfile(path) else []
            for number in sorted(lines):
                text = source[number - 1].strip() if number <= len(source) else ""
                print(f"  line {number}: {text}")
        print(f"iverilog failed with code {compiled.returncode} (log {args.work}/iverilog.log)")
        print("FOUR_STATE FAIL")
        return 1

    # SIMULATE
    plusargs = [f"+skip_reset={args.skip_reset}"] if args.skip_reset else []
    try:
        simulated = subprocess.run(["vvp", "-n", binary] + plusargs,
                                   capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"vvp timed out after {args.timeout} s")
        print("FOUR_STATE FAIL")
        return 1
    output = simulated.stdout + simulated.stderr
    with open(os.path.join(args.work, "vvp.log"), "w") as log:
        log.write(output)
    for line in output.splitlines():
        if line.startswith("UNKNOWN") or line.startswith("FOUR_STATE demod_data") or line.startswith("FOUR_STATE read") \
                or "ERROR" in line \
                or "assert" in line.lower():
            print(line)
    summary = re.search(r"FOUR_STATE checked (\d+) core and (\d+) ring cycles, (\d+) with an unknown output", output)
    if simulated.returncode != 0 or not summary:
        print(f"vvp ended with code {simulated.returncode} and no summary (log {args.work}/vvp.log)")
        print("FOUR_STATE FAIL")
        return 1
    core_checks, ring_checks, unknowns = (int(value) for value in summary.groups())
    # Every mapped register is read over the ring after each reset; a read
    # that is not answered 0x81 never reached a register, so it fails
    reads = re.search(r"FOUR_STATE ring reads (\d+) sent, (\d+) answered 0x81", output)
    if not reads:
        print(f"no count of ring reads in the log (log {args.work}/vvp.log)")
        print("FOUR_STATE FAIL")
        return 1
    reads_sent, reads_answered = (int(value) for value in reads.groups())
    print(f"{len(rtl)} RTL files, {core_checks} clk_core and {ring_checks} clk_ring cycles checked, "
          f"{unknowns} with an unknown control output or register read; {reads_sent} register reads, "
          f"{reads_answered} answered 0x81; {time.time() - started:.0f} s")
    good = unknowns == 0 and core_checks > 0 and ring_checks > 0 and reads_sent > 0 and reads_answered == reads_sent
    print("FOUR_STATE PASS" if good else "FOUR_STATE FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
