#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
OWN_MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
              "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
              "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_adc", "clk_ring"]
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w+_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode|tap)\w*$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {result.returncode} (log {log})")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances[name] = (master, pins)
    if not instances:
        raise CheckError(f"no cell instances in {path}")
    return text, instances


def trace_chains(instances):
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = (name, pin)

    def clock_port(net):
        for _ in range(64):
            if net in CHAIN_CLOCKS:
                return net
            if net not in drivers:
                return f"undriven net {net}"
            name, pin = drivers[net]
            master, pins = instances[name]
            if BUFFER.search(master) or INVERTER.search(master):
                net = pins["A"]
            elif CLOCK_GATE.search(master):
                net = pins["CLK"]
            else:
                return f"{master} {name}"
        return f"a loop at {net}"

    def next_stage(net):
        found = []
        stack = [(net, 0)]
        while stack:
            net, parity = stack.pop()
            if re.fullmatch(r"scan_out\[\d\]", net):
                found.append(("port", net, parity))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "A" and BUFFER.search(master):
                    stack.append((pins["X"], parity))
                elif pin == "A" and INVERTER.search(master):
                    stack.append((pins["Y"], parity ^ 1))
                elif pin == "SCD" and SCAN_FLOP.search(master):
                    found.append(("flop", name, parity))
        return found

    chains = []
    chained = set()
    for chain in range(8):
        flops = []
        parity = 0
        net = f"scan_in[{chain}]"
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise CheckError(f"chain {chain}: {where} reaches {len(found)} scan inputs or ports, not one")
            kind, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {target}")
                break
            if target in chained:
                raise CheckError(f"chain {chain}: {target} is reached twice")
            chained.add(target)
            flops.append(target)
            net = instances[target][1].get("Q", "")
        clocks = {clock_port(instances[flop][1].get("CLK", "")) for flop in flops}
        chains.append({"flops": flops, "parity": parity, "clocks": clocks})

    unchained = [name for name, (master, pins) in instances.items()
                 if SCAN_FLOP.search(master) and name not in chained]
    return chains, unchained


# CELL MODELS
# Liberty functions give every cell but the clock gate, whose model is our own,
# as are the SRAM models. Cells without a function must be physical only.
def write_models(instances, work):
    masters = {master for master, pins in instances.values()}
    own = {os.path.basename(path)[:-2] for path in OWN_MODELS}
    wanted = sorted(master for master in masters if master.startswith("sky130_fd_sc_hd__") and master not in own)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
         f"select {' '.join(wanted)}; write_verilog -noattr -selected {work}/cells.v"],
        os.path.join(work, "yosys.log"), 300, work)
    modelled = set(re.findall(r"^module (\w+)", open(os.path.join(work, "cells.v")).read(), re.M))
    stubs = []
    for master in wanted:
        if master in modelled:
            continue
        pins = {pin for name, (cell, connections) in instances.items() if cell == master for pin in connections}
        if not PHYSICAL.search(master):
            raise CheckError(f"no model for {master}")
        stubs.append(f"module {master}({', '.join(sorted(pins))});\n"
                     + "".join(f"  input {pin};\n" for pin in sorted(pins)) + "endmodule\n")
    with open(os.path.join(work, "stubs.v"), "w") as out:
        out.write("".join(stubs))
    missing = masters - modelled - own - set(wanted)
    if missing:
        raise CheckError(f"no model for {', '.join(sorted(missing))}")


# BREAK
# Ties the scan input of the middle flop of a chain low, as a cut link would
def cut_link(text, instances, flops):
    victim = flops[len(flops) // 2]
    start = re.search(rf"\s{re.escape(victim)}\s+\(", text).start()
    end = text.index(");", start)
    body = text[start:end]
    body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", body)
    print(f"break: SCD of {victim} tied low")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/flow/db/place.odb")
    parser.add_argument("--work", default="build/ownchecks/scan_shift")
    parser.add_argument("--break", dest="broken", type=int, choices=range(8), help="cut one link of this chain")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    started = time.time()
    os.chdir(ROOT)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Copy first: the flow may be rewriting its database
    if not os.path.isfile(args.database):
        raise CheckError(f"no database {args.database}")
    shutil.copyfile(args.database, os.path.join(work, "design.odb"))
    with open(os.path.join(work, "write.tcl"), "w") as out:
        out.write("read_db design.odb\nwrite_verilog design.v\n")
    run(["openroad", "-no_init", "-exit", "write.tcl"], os.path.join(work, "openroad.log"), 600, work)
    text, instances = read_netlist(os.path.join(work, "design.v"))

    chains, unchained = trace_chains(instances)
    if args.broken is not None:
        text = cut_link(text, instances, chains[args.broken]["flops"])
    with open(os.path.join(work, "netlist.v"), "w") as out:
        out.write(text)
    write_models(instances, work)

    # SIMULATION
    sources = ["netlist.v", "cells.v", "stubs.v"] + [os.path.join(ROOT, path) for path in OWN_MODELS]
    sources.append(os.path.join(ROOT, "signoff/scan_shift_tb.sv"))
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", "4", "-CFLAGS", "-O1", "--Mdir", "obj"] + sources,
        os.path.join(work, "verilator.log"), args.timeout, work)
    plusargs = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
    invert = sum(chain["parity"] << index for index, chain in enumerate(chains))
    plusargs += [f"+invert={invert}", "+half_period=20"]
    run([os.path.join(work, "obj/Vscan_shift_tb")] + plusargs, os.path.join(work, "sim.log"), args.timeout, work)
    results = {}
    for line in open(os.path.join(work, "sim.log")):
        match = re.match(r"CHAIN (\d) checked (\d+) errors (\d+) first_error (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    # REPORT
    failed = False
    print(f"{'chain':>5} {'length':>6} {'clock':>8} {'bits':>6} {'errors':>6}  result")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        checked, errors, first_error = results.get(index, (0, -1, -1))
        clock = " ".join(sorted(chain["clocks"]))
        good = (chain["clocks"] == {CHAIN_CLOCKS[index]} and length > 0
                and checked == 2 * (length + 16) and errors == 0)
        failed |= not good
        note = f"  (first wrong bit {first_error})" if errors > 0 else ""
        print(f"{index:>5} {length:>6} {clock:>8} {checked:>6} {errors:>6}  {'PASS' if good else 'FAIL'}{note}")
    if unchained:
        failed = True
        print(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    print(f"{sum(len(chain['flops']) for chain in chains)} flops in {time.time() - started:.0f} s from {args.database}")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        sys.exit(1)
