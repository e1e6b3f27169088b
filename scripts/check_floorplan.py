#!/usr/bin/env python3
USAGE = ("usage: check_floorplan.py [--settings FILE.mk] [--limits FILE.toml] [--mutate NAME] [--routed] DATABASE.odb"
         " | --list-mutations")

import os
import re
import subprocess
import sys
import tomllib

MUTATIONS = ["utilization", "overlap", "channel", "orientation", "keep_out", "pin_side", "layer", "chain", "outline"]
if "--list-mutations" in sys.argv[1:]:
    print(" ".join(MUTATIONS))
    sys.exit(0)

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_REEXEC"):
        raise
    os.environ["CHECK_FLOORPLAN_REEXEC"] = "1"
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_PCT = 0.5
# Release 1.0's outline at RTL freeze, in um; a later synthesis must not move it.
# A derivative is held to its limits' die area instead.
FROZEN_DIE_UM = (2649.28, 1324.64)
SRAM_MASTERS = ("sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
PIN_SIDES = [
    (r"adc_.*|clk_adc|rst_adc_n", "west"),
    (r"demod_.*", "east"),
    (r"clk_core|rst_core_n|clk_ring|rst_ring_n|ring_.*", "north"),
    (r"scan_.*|test_mode", "south"),
]
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_adc", "clk_ring"]


def read_settings(extra):
    settings = {}
    paths = [os.path.join(PROJECT_DIR, "flow", name)
             for name in ("config.mk", "floorplan.mk", "place.mk", "cts.mk", "route.mk")]
    for path in paths + extra:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def boxes_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def macro_key(inst):
    for key in ("u_dly_in", "u_dly_out", "u_surv_a0", "u_surv_a1", "u_surv_b0", "u_surv_b1"):
        if ("/%s/" % key) in "/" + inst.getName():
            return key
    return inst.getName()


def mutate(name, block, settings):
    macros = sorted((i for i in block.getInsts() if i.getMaster().getType() == "BLOCK"), key=macro_key)
    by_key = {macro_key(inst): inst for inst in macros}
    if name == "utilization":
        cells = [i for i in block.getInsts() if i.getMaster().getType() != "BLOCK"]
        for inst in cells[: len(cells) // 2]:
            odb.dbInst.destroy(inst)
    elif name == "overlap":
        inst = by_key["u_surv_b0"]
        inst.setPlacementStatus("PLACED")
        box = by_key["u_surv_a0"].getBBox()
        inst.setLocation(box.xMin() + 100000, inst.getBBox().yMin())
    elif name == "channel":
        inst = by_key["u_surv_b0"]
        inst.setPlacementStatus("PLACED")
        box = by_key["u_surv_a0"].getBBox()
        inst.setLocation(box.xMax() + 30000, inst.getBBox().yMin())
    elif name == "orientation":
        inst = by_key["u_surv_a0"]
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
    elif name == "keep_out":
        row = block.getRows()[0]
        box = by_key["u_dly_out"].getBBox()
        site = row.getSite()
        odb.dbRow.create(block, "intruder", site, box.xMin(), box.yMax(), "R0", "HORIZONTAL", 10, site.getWidth())
    elif name == "pin_side":
        die = block.getDieArea()
        for bpin in block.findBTerm("clk_adc").getBPins():
            shape = bpin.getBoxes()[0]
            layer = shape.getTechLayer()
            odb.dbBox.destroy(shape)
            odb.dbBox.create(bpin, layer, die.xMax() - 300, die.yMax() // 2, die.xMax(), die.yMax() // 2 + 300)
    elif name == "layer":
        settings["MAX_ROUTING_LAYER"] = "met5"
    elif name == "chain":
        for inst in block.getInsts():
            scan_input = inst.findITerm("SCD")
            if scan_input is not None and scan_input.getNet() is not None:
                scan_input.disconnect()
                break
    elif name == "outline":
        die = block.getDieArea()
        height = die.yMax() + 27200
        block.setDieArea(odb.Rect(0, 0, 2 * height, height))
    else:
        raise SystemExit("unknown mutation %s" % name)


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        net = None
        for pin in ("CLK", "A", "A_N"):
            term = inst.findITerm(pin)
            if term is not None and term.getNet() is not None:
                net = term.getNet()
                break
    return None


def next_scan_inputs(net):
    """Scan inputs reached from a net, through the buffers that repair inserts."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                found.append(inst)
            elif re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf)", master):
                output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def main():
    arguments = sys.argv[1:]
    extra_settings = []
    die_limit = None
    while len(arguments) >= 3 and arguments[0] in ("--settings", "--limits"):
        if arguments[0] == "--settings":
            extra_settings.append(arguments[1])
        else:
            with open(arguments[1], "rb") as handle:
                goals = [g for g in tomllib.load(handle).get("goal", []) if g.get("figure") == "die_area_um2"]
            if len(goals) != 1 or "max" not in goals[0]:
                print("check_floorplan: FAIL %s holds no single die_area_um2 maximum" % arguments[1])
                return 1
            die_limit = float(goals[0]["max"])
        arguments = arguments[2:]
    mutation = None
    if len(arguments) >= 3 and arguments[0] == "--mutate":
        mutation = arguments[1]
        arguments = arguments[2:]
    # A routed database holds fill, and its utilization grew with the tree and
    # repairs after placement, where the target applies. Fill is left out of it,
    # and utilization is reported but judged only on a placed database.
    routed = arguments[:1] == ["--routed"]
    if routed:
        arguments = arguments[1:]
    if len(arguments) != 1:
        print(USAGE)
        return 2

    settings = read_settings(extra_settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments[0])
    block = db.getChip().getBlock()
    if mutation:
        mutate(mutation, block, settings)

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    failures = []
    results = []

    def check(condition, message):
        (results if condition else failures).append(message)

    # UTILIZATION
    cell_area = 0
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if routed and re.match(r"sky130_fd_sc_hd__fill_\d+$", master.getName()):
            continue
        if master.getType() == "BLOCK":
            macros.append(inst)
        else:
            cells.append(inst)
        cell_area += master.getWidth() * master.getHeight()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * cell_area / core_area
    target = float(settings["TARGET_UTILIZATION"])
    if routed:
        print("check_floorplan: NOT JUDGED utilization %.2f%% of the routed database, fill left out; the target of "
              "%.1f%% +- %.1f applies at placement" % (utilization, target, TOLERANCE_PCT))
    else:
        check(abs(utilization - target) <= TOLERANCE_PCT,
              "utilization %.2f%% (cells, taps and macros over the core), target %.1f%% +- %.1f"
              % (utilization, target, TOLERANCE_PCT))
    ratio = die.dx() / die.dy()
    check(abs(ratio - 2.0) < 0.001, "outline %.2f x %.2f um, ratio %.4f" % (die.dx() / dbu, die.dy() / dbu, ratio))
    if die_limit is None:
        check(round(die.dx() / dbu, 2) == FROZEN_DIE_UM[0] and round(die.dy() / dbu, 2) == FROZEN_DIE_UM[1],
              "outline %.2f x %.2f um, frozen at %.2f x %.2f um" % (die.dx() / dbu, die.dy() / dbu, *FROZEN_DIE_UM))
    else:
        die_area = die.dx() * die.dy() / dbu / dbu
        check(die_area <= die_limit, "die area %.0f um2, limit %.0f um2" % (die_area, die_limit))

    # SRAMS
    edge = float(settings["MACRO_EDGE_UM"]) * dbu
    channel = float(settings["MACRO_CHANNEL_UM"]) * dbu
    halo = float(settings["MACRO_HALO_UM"]) * dbu
    check(len(macros) == 6 and all(m.getMaster().getName() in SRAM_MASTERS for m in macros),
          "%d SRAM macros of the two kit masters" % len(macros))
    middle = (core.yMin() + core.yMax()) / 2.0
    for inst in macros:
        box = inst.getBBox()
        name = macro_key(inst)
        north = (box.yMin() + box.yMax()) / 2.0 > middle
        orient = inst.getOrient()
        expected = "MX" if north else "R0"
        check(orient == expected, "%s in the %s row is %s (expected %s)"
              % (name, "north" if north else "south", orient, expected))
        gap = core.yMax() - box.yMax() if north else box.yMin() - core.yMin()
        check(gap >= edge, "%s is %.2f um from the %s core edge" % (name, gap / dbu, "north" if north else "south"))
        reads = [t.getBBox() for t in inst.getITerms() if t.getMTerm().getName().startswith("dout1")]
        read_y = sum((b.yMin() + b.yMax()) / 2.0 for b in reads) / max(1, len(reads))
        centre = (box.yMin() + box.yMax()) / 2.0
        facing = read_y < centre if north else read_y > centre
        check(bool(reads) and facing, "%s read port (dout1) faces the middle band" % name)
        check(box.xMin() % 5 == 0 and box.yMin() % 5 == 0, "%s on the manufacturing grid" % name)
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        for other in macros[index + 1:]:
            near = other.getBBox()
            check(not boxes_overlap(box, near), "%s and %s do not overlap" % (macro_key(inst), macro_key(other)))
            if box.yMin() < near.yMax() and near.yMin() < box.yMax():
                gap = max(near.xMin() - box.xMax(), box.xMin() - near.xMax())
                check(gap >= channel, "channel between %s and %s is %.2f um"
                      % (macro_key(inst), macro_key(other), gap / dbu))
            if box.xMin() < near.xMax() and near.xMin() < box.xMax():
                gap = max(near.yMin() - box.yMax(), box.yMin() - near.yMax())
                check(gap >= channel, "band between %s and %s is %.2f um"
                      % (macro_key(inst), macro_key(other), gap / dbu))
    # Cells can only be legalized onto rows, so the keep-outs hold once no row
    # enters them; the cells themselves are judged once they are legal.
    keep_outs = [macro.getBBox() for macro in macros]
    crossing_rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in keep_outs:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                    and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                crossing_rows += 1
    check(crossing_rows == 0, "%d rows inside the SRAM keep-outs (%.0f um halo)" % (crossing_rows, halo / dbu))
    row_heights = {row.getBBox().yMin() for row in block.getRows()}
    legal = all(inst.getBBox().yMin() in row_heights for inst in cells)
    if legal:
        intruders = 0
        for inst in cells:
            cell = inst.getBBox()
            for box in keep_outs:
                if (cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax()
                        and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax()):
                    intruders += 1
        check(intruders == 0, "%d standard cells inside the SRAM keep-outs" % intruders)
    else:
        results.append("cells not legalized yet (global placement): keep-outs judged by rows only")

    # PINS
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, name)), None)
        boxes = [p.getBBox() for p in bterm.getBPins()]
        if side is None or not boxes:
            failures.append("port %s has no planned side or no pin" % name)
            continue
        box = boxes[0]
        actual = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                  "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if not actual[side]:
            failures.append("port %s is not on the %s edge" % (name, side))
    results.append("every port on its planned edge")
    scale = core.dx() / (float(settings["PLAN_WIDTH_UM"]) * dbu)
    clock = block.findBTerm("clk_core").getBPins()[0].getBBox()
    planned = float(settings["PIN_CLK_CORE_UM"])
    offset = abs((clock.xMin() - core.xMin()) / scale - planned * dbu) / dbu
    check(offset <= 20.0, "clk_core %.1f um (plan scale) from the central channel at %.0f um" % (offset, planned))

    # LAYERS
    check(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
          "signal layers %s..%s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    high_pins = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                 for p in b.getBPins() for s in p.getBoxes() if s.getTechLayer().getName() == "met5"]
    check(not high_pins, "no signal pin on met5 %s" % high_pins[:3])
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() == "met5":
                high_wires += 1
                break
    check(high_wires == 0, "%d signal nets with met5 wiring" % high_wires)

    # SCAN CHAINS
    flops = [i for i in cells if re.match(r"sky130_fd_sc_hd__s?df", i.getMaster().getName())]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")
             and "/stage1" not in "/" + i.getName()]
    check(not plain, "%d flops outside synchronizer first stages are not scan flops %s" % (len(plain), plain[:3]))
    chained = 0
    for chain, clock_name in enumerate(CHAIN_CLOCKS):
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        length = 0
        clocks = set()
        broken = None
        visited = set()
        while True:
            reached = next_scan_inputs(net)
            if len(reached) != 1:
                broken = "%d scan inputs on net %s" % (len(reached), net.getName())
                break
            inst = reached[0]
            if inst.getName() in visited:
                broken = "loop at %s" % inst.getName()
                break
            visited.add(inst.getName())
            length += 1
            clocks.add(clock_port(inst.findITerm("CLK")))
            if "/stage1" in "/" + inst.getName():
                broken = "synchronizer first stage %s in the chain" % inst.getName()
                break
            net = inst.findITerm("Q").getNet()
            if net is None:
                broken = "%s has no Q net" % inst.getName()
                break
            ends = [t for t in next_scan_inputs(net)]
            reaches_port = False
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                if any(b.getName() == "scan_out[%d]" % chain for b in current.getBTerms()):
                    reaches_port = True
                    break
                for iterm in current.getITerms():
                    master = iterm.getInst().getMaster().getName()
                    if iterm.isInputSignal() and re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf)", master):
                        output = next((t for t in iterm.getInst().getITerms() if t.isOutputSignal()), None)
                        if output is not None and output.getNet() is not None:
                            pending.append(output.getNet())
            if reaches_port and not ends:
                break
        chained += length
        check(broken is None and clocks == {clock_name},
              "chain %d: %d flops from scan_in to scan_out on %s%s"
              % (chain, length, "/".join(sorted(str(c) for c in clocks)), "" if broken is None else ", " + broken))
    scan_flops = sum(1 for i in flops if i.getMaster().getName().startswith("sky130_fd_sc_hd__sdf"))
    check(chained == scan_flops, "%d of %d scan flops in the eight chains" % (chained, scan_flops))

    for line in results:
        print("check_floorplan: PASS " + line)
    for line in failures:
        print("check_floorplan: FAIL " + line)
    print("check_floorplan: %d passed, %d failed%s" % (len(results), len(failures),
                                                      " (mutation %s)" % mutation if mutation else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
