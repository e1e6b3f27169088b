#!/usr/bin/env python3
USAGE = "usage: check_views.py FOLDER [--sdc FILE MODE]"

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
THREADS = os.environ.get("VIEW_THREADS", "4")
CELL_LIBS = {
    "slow": f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
    "fast": f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
# The kit's own SRAM views, as the chip team reads them; they are typical only
SRAM_LIBS = [f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
             for name in ("sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FILES = (["pollux_prml.gds", "pollux_prml.lef", "pollux_prml.v", "pollux_prml_capture.rpt",
          "pollux_prml_pins_west.csv", "pollux_prml_pins_east.csv"]
         + [f"pollux_prml_{mode}.sdc" for mode in MODES]
         + [f"pollux_prml_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")])
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense")
# Test pins of each mode, as the specification's mode table holds them
CASE_ANALYSIS = {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"scan_en": "1", "test_mode": "1"}}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}

failures = 0


def verdict(passed, text):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    return passed


def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600,
                                env=dict(os.environ, **(environment or {})))
    return result.returncode, open(log, errors="replace").read()


def tool_faults(text):
    """Every warning or error line of sta, OpenROAD or Yosys."""
    return [line for line in text.splitlines()
            if re.match(r"\s*(Warning|Error|ERROR)\b|\[(WARNING|ERROR) ", line)]


def sta(script, environment, log):
    code, text = run(["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script], log, environment)
    return code, text, tool_faults(text)


# NETLIST
def netlist_ports(path):
    ports = set()
    text = open(path).read()
    header = text[:text.index(";", text.index("module pollux_prml"))]
    body = text[len(header):]
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return ports, len(re.findall(r"^\s*sky130_sram_\S+\s+\S+\s*\(", text, re.M))


# CONSTRAINTS
def sdc_statements(path):
    """(line number, text) of each statement, continuation lines joined."""
    statements = []
    pending, first = "", 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending:
            first = number
        pending += line
        if line.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        statements.append((first, pending))
        pending = ""
    return statements


def check_sdc(folder, sdc, mode, logs):
    name = os.path.basename(sdc)
    statements = sdc_statements(sdc)
    heading = " ".join(text for _, text in statements[:4] if text.startswith("#"))
    writer = re.search(r"[Ww]ritten by (\S+) from (\S+)", heading)
    verdict(writer is not None and os.path.isfile(os.path.join(ROOT, writer.group(1)))
            and os.path.isfile(os.path.join(ROOT, writer.group(2))),
            f"{name}: names the committed script that wrote it and the SDC that it read")
    missing = []
    for index, (number, text) in enumerate(statements):
        if text.split(" ", 1)[0] not in EXCEPTIONS:
            continue
        comment = statements[index - 1][1] if index else ""
        if not comment.startswith("#") or len(comment.lstrip("# ").split()) < 3:
            missing.append(f"line {number}")
    count = sum(1 for _, text in statements if text.split(" ", 1)[0] in EXCEPTIONS)
    verdict(count > 0 and not missing,
            f"{name}: {count} exceptions, each with its reason above it" +
            (f"; none at {', '.join(missing)}" if missing else ""))

    held = {port: value for value, port
            in re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", open(sdc).read(), re.M)}
    verdict(held == CASE_ANALYSIS[mode], f"{name}: case analysis {held} (mode {mode}: {CASE_ANALYSIS[mode]})")

    log = os.path.join(logs, f"check_sdc_{os.path.splitext(name)[0]}.log")
    code, text, faults = sta(os.path.join(ROOT, "scripts/check_sdc.tcl"), {
        "CHECK_LIBS": " ".join([CELL_LIBS["slow"]] + SRAM_LIBS),
        "CHECK_NETLIST": os.path.join(folder, "pollux_prml.v"),
        "CHECK_SPEF": os.path.join(folder, "pollux_prml_slow.spef"),
        "CHECK_SDC": sdc,
    }, log)
    for line in re.findall(r"^INFO (.*)$", text, re.M):
        print(f"  {mode}: {line}")
    problems = faults + re.findall(r"^FAIL .*$", text, re.M)
    for line in problems[:20]:
        print(f"  {mode}: {line}")
    verdict(code == 0 and "\nDONE" in text and not problems,
            f"{name} in a fresh sta on the final netlist, slow Liberty and SPEF: {len(faults)} warnings, "
            f"{len(problems) - len(faults)} faults (log {log})")


# LIBERTY
def liberty_arcs(path):
    """{(pin, related pin, timing type): the largest cell delay in its tables}"""
    arcs = {}
    pin, related, kind, table = None, "", "", ""
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            related, kind = "", ""
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) not in ("values", "index_1", "index_2"):
            table = match.group(1)
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and table in ("cell_rise", "cell_fall"):
            value = max(float(number) for number in match.group(1).split(","))
            key = (pin, related, kind)
            arcs[key] = max(arcs.get(key, value), value)
    return arcs


def liberty_pins(path):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', open(path).read(), re.M))


def check_liberty(folder, corner, ports, logs):
    path = os.path.join(folder, f"pollux_prml_{corner}.lib")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=logs, delete=False) as script:
        script.write(f"read_liberty {path}\n")
        script.write(f"puts \"CELLS [llength [get_lib_cells pollux_prml_{corner}/pollux_prml]]\"\n")
    log = os.path.join(logs, f"check_lib_{corner}.log")
    code, text, faults = sta(script.name, {}, log)
    os.unlink(script.name)
    verdict(code == 0 and "CELLS 1" in text and not faults,
            f"pollux_prml_{corner}.lib reads into sta with {len(faults)} warnings (log {log})")

    log = os.path.join(logs, f"check_lib_{corner}_yosys.log")
    code, text = run(["yosys", "-q", "-l", log + ".yosys", "-p", f"read_liberty -lib {path}"], log)
    text += open(log + ".yosys").read() if os.path.isfile(log + ".yosys") else ""
    faults = tool_faults(text)
    verdict(code == 0 and not faults, f"pollux_prml_{corner}.lib reads into yosys (read_liberty -lib) with "
            f"{len(faults)} warnings (log {log})")

    signals = liberty_pins(path) - {"VDD", "VSS"}
    verdict(signals == ports, f"pollux_prml_{corner}.lib has every port of the netlist and no other"
            + (f" (differ: {sorted(signals ^ ports)[:6]})" if signals != ports else ""))


# The fast view must not carry the slow corner's clock-to-output, as it does
# when both corners share a session
def check_corners(folder):
    slow = liberty_arcs(os.path.join(folder, "pollux_prml_slow.lib"))
    fast = liberty_arcs(os.path.join(folder, "pollux_prml_fast.lib"))
    kinds = ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")
    keys = [key for key in slow if key[2] in kinds]
    slower = [key for key in keys if key in fast and fast[key] >= slow[key]]
    verdict(keys and set(keys) == {key for key in fast if key[2] in kinds} and not slower,
            f"every one of {len(keys)} output and clock tree arcs is faster in the fast view than in the slow one"
            + (f" (not: {slower[:4]})" if slower else ""))


# PARASITICS
def spef_total(path):
    header, total = {}, 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
            elif line.startswith(("*DESIGN ", "*DIVIDER ", "*C_UNIT ")):
                header[line.split()[0]] = line.split(None, 1)[1].strip()
    return header, total


def check_spef(folder, logs):
    totals = {}
    for corner in CORNERS:
        header, totals[corner] = spef_total(os.path.join(folder, f"pollux_prml_{corner}.spef"))
        verdict(header.get("*DESIGN") == '"pollux_prml"' and header.get("*DIVIDER") == "|"
                and header.get("*C_UNIT") == "1 PF",
                f"pollux_prml_{corner}.spef is of pollux_prml with '|' as divider, {totals[corner]:.1f} pF "
                "of net capacitance")
    verdict(totals["slow"] > totals["fast"], "the slow SPEF (max RC) holds more capacitance than the fast one (min RC)")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=logs, delete=False) as script:
        for lib in [CELL_LIBS["fast"]] + SRAM_LIBS:
            script.write(f"read_liberty {lib}\n")
        script.write(f"read_verilog {folder}/pollux_prml.v\nlink_design pollux_prml\n")
        script.write(f"read_spef {folder}/pollux_prml_fast.spef\nputs DONE\n")
    log = os.path.join(logs, "check_spef_fast.log")
    code, text, faults = sta(script.name, {}, log)
    os.unlink(script.name)
    verdict(code == 0 and "DONE" in text and not faults,
            f"pollux_prml_fast.spef reads onto the final netlist in sta with {len(faults)} warnings (log {log})")


# ABSTRACT AND LAYOUT
def lef_contents(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER\s+(\S+)\s*;", body)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructed


def check_lef(folder, ports):
    size, pins, obstructed = lef_contents(os.path.join(folder, "pollux_prml.lef"))
    verdict(size is not None, f"pollux_prml.lef: SIZE {size}")
    supplies = {name: use for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
    verdict(sorted(supplies.values()) == ["GROUND", "POWER"]
            and all(pins[name][1] == SUPPLY_LAYERS for name in supplies),
            f"pollux_prml.lef: supply pins {sorted(supplies)} on met5 only")
    signals = {name: layers for name, (use, layers) in pins.items() if name not in supplies}
    verdict(set(signals) == ports, "pollux_prml.lef: a pin for every port of the netlist and no other")
    verdict(all(layers and layers <= SIGNAL_LAYERS for layers in signals.values()),
            "pollux_prml.lef: signal pins on met1 to met4")
    verdict(obstructed == SIGNAL_LAYERS, f"pollux_prml.lef: obstructions on {sorted(obstructed)}")
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", open(os.path.join(folder, "pollux_prml_func.sdc")).read(), re.M))
    used = {name for name, (use, _) in pins.items() if use == "CLOCK"}
    verdict(clocks and used == clocks, f"pollux_prml.lef: USE CLOCK on the clock ports of the func constraints {sorted(used)}")
    return size, pins


def check_gds(folder, size, srams):
    try:
        import klayout.db as layout_db
    except ImportError:
        verdict(False, "pollux_prml.gds: the klayout Python module is missing, so the layout is not checked")
        return
    layout = layout_db.Layout()
    layout.read(os.path.join(folder, "pollux_prml.gds"))
    tops = layout.top_cells()
    verdict([cell.name for cell in tops] == ["pollux_prml"], f"pollux_prml.gds: top cells {[cell.name for cell in tops]}")
    if len(tops) != 1:
        return
    box = tops[0].bbox().to_dtype(layout.dbu)
    verdict(size is not None and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
            and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
            f"pollux_prml.gds: extent {box} equals the abstract's SIZE {size}")
    masters = {}
    for instance in tops[0].each_inst():
        masters[instance.cell.name] = masters.get(instance.cell.name, 0) + 1
    found = sum(count for name, count in masters.items() if name.startswith("sky130_sram_"))
    fill = sum(count for name, count in masters.items() if "__fill_" in name or "__decap_" in name)
    verdict(found == srams, f"pollux_prml.gds: {found} SRAM macros, as in the netlist ({srams})")
    verdict(fill > 0, f"pollux_prml.gds: {fill} fill and decap cells")


def check_pins(folder, size, pins):
    for side in ("west", "east"):
        path = os.path.join(folder, f"pollux_prml_pins_{side}.csv")
        lines = open(path).read().splitlines()
        rows = [line.split(",") for line in lines[1:]]
        good = lines[:1] == ["order,pin,layer,x_um,y_um"] and rows and all(len(row) == 5 for row in rows)
        if good:
            orders = [int(row[0]) for row in rows]
            heights = [float(row[4]) for row in rows]
            edge = 0.0 if side == "west" else size[0]
            good = (orders == list(range(1, len(rows) + 1)) and heights == sorted(heights)
                    and all(row[1] in pins and pins[row[1]][1] == {row[2]} for row in rows)
                    and all(abs(float(row[3]) - edge) < 1.0 for row in rows))
        verdict(good, f"pollux_prml_pins_{side}.csv: {len(rows)} pins in order from south to north, "
                      f"each on its abstract pin's layer at the {side} edge")


def check_capture(folder):
    path = os.path.join(folder, "pollux_prml_capture.rpt")
    lines = open(path).read().splitlines()
    source = re.match(r"# pollux_prml ADC capture at the pins, from (\S+)$", lines[0]) if lines else None
    verdict(source is not None and not os.path.isabs(source.group(1))
            and os.path.isfile(os.path.join(ROOT, source.group(1))),
            f"pollux_prml_capture.rpt: names its database inside the repository "
            f"({source.group(1) if source else 'no first line'})")
    bits, skews, insertion, unparsed = set(), set(), [], []
    for line in lines:
        if line.startswith("#"):
            continue
        bit = re.match(r"(ss|ff) (adc_even|adc_odd)\[(\d)\] \S+ data \S+ \S+ clock \S+ \S+ setup \S+ hold \S+$", line)
        skew = re.match(r"(ss|ff) (adc_even|adc_odd|lane_to_lane) skew (\S+) limit (0\.4000|0\.8000) (PASS|FAIL)$", line)
        adc = re.match(r"ss clk_adc insertion (\S+) (\S+) limits 1\.0000 2\.0000 (PASS|FAIL)$", line)
        if bit:
            bits.add(bit.groups())
        elif skew and (skew.group(4) == "0.8000") == (skew.group(2) == "lane_to_lane"):
            skews.add(skew.group(1, 2))
            print(f"  capture: {line}")
        elif adc:
            insertion.append(line)
            print(f"  capture: {line}")
        else:
            unparsed.append(line)
    verdict(len(bits) == 32, f"pollux_prml_capture.rpt: pin-to-D and pin-to-CK delays of {len(bits)} of 32 lane bits "
                             "(16 at ss and 16 at ff)")
    verdict(len(skews) == 6, f"pollux_prml_capture.rpt: {len(skews)} of 6 lane and lane-to-lane skews with "
                             "their limits and verdicts")
    verdict(len(insertion) == 1, "pollux_prml_capture.rpt: clk_adc insertion to the capture flops at ss against "
                                 "1.0 to 2.0 ns")
    verdict(not unparsed, f"pollux_prml_capture.rpt: {len(unparsed)} lines not understood"
            + (f", first: {unparsed[0]}" if unparsed else ""))


# A SPEF read that misses names leaves the timing model without those nets'
# parasitics, with warnings only
def check_writers(logs):
    for name in [f"views_{corner}.log" for corner in CORNERS] + [f"views_sdc_{mode}.log" for mode in MODES]:
        path = os.path.join(logs, name)
        faults = tool_faults(open(path, errors="replace").read()) if os.path.isfile(path) else None
        verdict(faults == [], f"{name}: " + ("missing" if faults is None else f"{len(faults)} warnings")
                + (f", first: {faults[0]}" if faults else ""))


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (1, 4) or (len(arguments) == 4 and (arguments[1] != "--sdc" or arguments[3] not in MODES)):
        print(USAGE)
        return 2
    folder = os.path.abspath(arguments[0])
    logs = os.environ.get("VIEW_LOGS")
    if not logs:
        print("FAIL VIEW_LOGS must name the folder of the writers' logs")
        return 1
    os.makedirs(logs, exist_ok=True)

    if len(arguments) == 4:
        check_sdc(folder, os.path.abspath(arguments[2]), arguments[3], logs)
    else:
        absent = [name for name in FILES if not os.path.isfile(os.path.join(folder, name))
                  or os.path.getsize(os.path.join(folder, name)) == 0]
        if not verdict(not absent, f"{len(FILES) - len(absent)} of {len(FILES)} views in {folder}"
                       + (f"; missing {', '.join(absent)}" if absent else "")):
            print("VIEWS FAIL")
            return 1
        check_writers(logs)
        ports, srams = netlist_ports(os.path.join(folder, "pollux_prml.v"))
        verdict(len(ports) > 0 and srams > 0, f"pollux_prml.v: {len(ports)} port bits, {srams} SRAM macros")
        for mode in MODES:
            check_sdc(folder, os.path.join(folder, f"pollux_prml_{mode}.sdc"), mode, logs)
        for corner in CORNERS:
            check_liberty(folder, corner, ports, logs)
        check_corners(folder)
        check_spef(folder, logs)
        size, pins = check_lef(folder, ports)
        check_gds(folder, size, srams)
        check_pins(folder, size, pins)
        check_capture(folder)
    print(f"VIEWS {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
