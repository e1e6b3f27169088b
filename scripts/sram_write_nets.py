"""Routed length and driver of each port-0 input net of the north SRAM row.

Run as: openroad -python -no_init -exit scripts/sram_write_nets.py DATABASE [COUNT]
"""

import re
import sys

import odb

PORT0 = re.compile(r"^(din0|addr0|wmask0)\[\d+\]$|^(web0|csb0)$")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    database = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    north = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "BLOCK" and inst.getOrient() == "MX"]
    if not north:
        print("FAIL no SRAM in the north row")
        sys.exit(1)

    rows = []
    for macro in north:
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            if not PORT0.match(name) or not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            if net is None:
                print(f"FAIL {macro.getName()}/{name} is not connected")
                sys.exit(1)
            wire = net.getWire()
            length = wire.getLength() / dbu if wire is not None else float("nan")
            driver = driver_of(net)
            driver_name = driver.getName() if driver else "port"
            driver_master = driver.getMaster().getName().replace("sky130_fd_sc_hd__", "") if driver else "-"
            distance = float("nan")
            if driver:
                box = driver.getBBox()
                pin = iterm.getBBox()
                distance = (abs((box.xMin() + box.xMax()) / 2 - (pin.xMin() + pin.xMax()) / 2)
                            + abs((box.yMin() + box.yMax()) / 2 - (pin.yMin() + pin.yMax()) / 2)) / dbu
            rows.append((length, macro.getName(), name, net.getName(), driver_name, driver_master,
                         distance, len(net.getITerms()) - 1))

    rows.sort(reverse=True)
    print(f"{len(rows)} port-0 input pins on {len(north)} north SRAMs")
    print(f"{'routed um':>9}  {'driver to pin um':>16}  {'loads':>5}  pin, net, driver")
    for length, macro, pin, net, driver, master, distance, loads in rows[:count]:
        print(f"{length:9.0f}  {distance:16.0f}  {loads:5d}  {macro}/{pin}  {net}  {driver} ({master})")
    for macro in sorted({row[1] for row in rows}):
        lengths = [row[0] for row in rows if row[1] == macro]
        print(f"MACRO {macro} pins {len(lengths)} longest {max(lengths):.0f} um mean {sum(lengths) / len(lengths):.0f} um")


main()
