#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SDC = os.path.join(ROOT, "flow/constraints/pollux_prml.sdc")
MEASURE = os.path.join(ROOT, "signoff/clock_report.tcl")

# The specification's limits, in ns
LIMITS = {
    "core_insertion": 3.5,
    "core_skew": 0.6,
    "adc_insertion_min": 1.0,
    "adc_insertion_max": 2.0,
    "lane_skew": 0.4,
    "lane_to_lane_skew": 0.8,
}
# Direction in which a limit may be moved by --limit
TIGHTER = {"core_insertion": -1, "core_skew": -1, "adc_insertion_min": 1, "adc_insertion_max": -1,
           "lane_skew": -1, "lane_to_lane_skew": -1}


def repository_path(path):
    """The path inside the repository, also where a folder of it is a link."""
    real = os.path.realpath(path)
    for entry in sorted(os.listdir(ROOT)):
        top = os.path.realpath(os.path.join(ROOT, entry))
        if real == top or real.startswith(top + os.sep):
            return os.path.join(entry, os.path.relpath(real, top))
    return os.path.relpath(os.path.abspath(path), ROOT)


def measure(database, corner, views, spef, log_dir):
    environment = dict(os.environ, CLOCK_DB=database, CLOCK_CORNER=corner, CLOCK_VIEWS=views,
                       CLOCK_SDC=SDC, CLOCK_SPEF=spef or "")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    log = os.path.join(log_dir, f"clock_report_{corner}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", MEASURE],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if result.returncode != 0 or "\nDONE" not in text:
        raise RuntimeError(f"openroad stopped at corner {corner} (code {result.returncode}, log {log})")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    trees = {name: (int(buffers), int(sinks)) for name, buffers, sinks
             in re.findall(r"^TREE (\S+) port_buffers (\d+) port_sinks (\d+) port_diodes \d+$", text, re.M)}
    errors = re.findall(r"^ERROR (.*)$", text, re.M)
    sinks = re.findall(r"^SINK (.*)$", text, re.M)
    return figures, trees, errors, sinks, log


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of pollux_prml against the specification")
    parser.add_argument("database", help="odb with a built clock tree (cts, route or final)")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/flow/views"),
                        help="folder with the flow's SRAM Liberty copies")
    parser.add_argument("--spef-ss", help="parasitics for the slow corner (default: placement estimate)")
    parser.add_argument("--spef-ff", help="parasitics for the fast corner")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=NS",
                        help="tighten one limit (names: " + ", ".join(LIMITS) + ")")
    parser.add_argument("--log-dir", help="where the openroad logs go (default: a temporary folder)")
    parser.add_argument("--sinks", action="store_true", help="print each capture flop's figures")
    parser.add_argument("--view", help="write the capture skew view for chip integration to this file")
    arguments = parser.parse_args()

    limits = dict(LIMITS)
    for item in arguments.limit:
        name, _, value = item.partition("=")
        if name not in LIMITS:
            parser.error(f"unknown limit {name}")
        value = float(value)
        if (value - LIMITS[name]) * TIGHTER[name] < 0:
            parser.error(f"{name} = {value} would relax the specification's {LIMITS[name]}")
        limits[name] = value
    if not os.path.isfile(arguments.database):
        print(f"FAIL cannot read {arguments.database}")
        return 1

    log_dir = arguments.log_dir or tempfile.mkdtemp(prefix="clock_report_")
    os.makedirs(log_dir, exist_ok=True)
    database = os.path.abspath(arguments.database)
    spefs = {"ss": arguments.spef_ss, "ff": arguments.spef_ff}
    results = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(measure, database, corner, arguments.views, spefs[corner], log_dir)
                for corner in ("ss", "ff")}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {error}")
                return 1

    failures = 0

    def verdict(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    # TREES AND STRUCTURE
    for corner, (figures, trees, errors, sinks, log) in results.items():
        for error in errors:
            verdict(False, f"{corner}: {error}")
        if arguments.sinks:
            for line in sinks:
                print(f"  {corner} {line}")
    figures, trees, _, _, _ = results["ss"]
    for clock in ("clk_core", "clk_adc", "clk_ring"):
        buffers, sinks = trees.get(clock, (0, -1))
        verdict(buffers > 0 and sinks == 0,
                f"{clock} tree built: the port drives {buffers} buffers and {sinks} other sinks")
    verdict(figures["gates"] > 0 and figures["gates_on_scan_en"] == figures["gates"],
            f"clock gates with test enable from scan_en: {figures['gates_on_scan_en']:.0f} of {figures['gates']:.0f}")

    # CLK_CORE
    verdict(figures["core_insertion_ns"] < limits["core_insertion"],
            f"clk_core insertion at ss {figures['core_insertion_ns']:.3f} ns (limit {limits['core_insertion']}), "
            f"{figures['core_sinks']:.0f} sinks")
    verdict(figures["core_skew_ns"] < limits["core_skew"],
            f"clk_core skew at ss {figures['core_skew_ns']:.3f} ns (limit {limits['core_skew']}), "
            f"arrivals {figures['core_earliest_ns']:.3f} to {figures['core_insertion_ns']:.3f} ns, "
            f"flops alone {figures['core_flop_skew_ns']:.3f} ns")
    if figures.get("core_srams", 0) > 0:
        print(f"INFO SRAM clock pins ({figures['core_srams']:.0f}) within "
              f"{figures['core_sram_offset_ns']:.3f} ns of the flops' mean arrival {figures['core_flop_mean_ns']:.3f} ns")
    else:
        verdict(False, "no SRAM clock pin is clocked by clk_core")

    # CLK_ADC CAPTURE
    expected = 16
    verdict(figures.get("capture_flops", 0) == expected,
            f"capture flops found: {figures.get('capture_flops', 0):.0f} of {expected}")
    if figures.get("capture_flops", 0) > 0:
        verdict(figures["adc_earliest_ns"] >= limits["adc_insertion_min"]
                and figures["adc_insertion_ns"] <= limits["adc_insertion_max"],
                f"clk_adc insertion to the capture flops at ss {figures['adc_earliest_ns']:.3f} to "
                f"{figures['adc_insertion_ns']:.3f} ns (limits {limits['adc_insertion_min']} to "
                f"{limits['adc_insertion_max']})")
        for corner in ("ss", "ff"):
            figures = results[corner][0]
            for lane in ("adc_even", "adc_odd"):
                verdict(figures[f"{lane}_skew_ns"] < limits["lane_skew"],
                        f"{lane} capture skew at {corner} {figures[f'{lane}_skew_ns'] * 1000:.0f} ps "
                        f"(limit {limits['lane_skew'] * 1000:.0f})")
            verdict(figures["lane_to_lane_skew_ns"] < limits["lane_to_lane_skew"],
                    f"lane-to-lane capture skew at {corner} {figures['lane_to_lane_skew_ns'] * 1000:.0f} ps "
                    f"(limit {limits['lane_to_lane_skew'] * 1000:.0f})")

    # OTHER FIGURES
    for corner in ("ss", "ff"):
        figures = results[corner][0]
        print(f"INFO {corner}: clk_core {figures['core_earliest_ns']:.3f} to {figures['core_insertion_ns']:.3f} ns, "
              f"clk_adc registers up to {figures['clk_adc_insertion_ns']:.3f} ns (spread "
              f"{figures['clk_adc_skew_ns']:.3f}), clk_ring up to {figures['clk_ring_insertion_ns']:.3f} ns "
              f"(spread {figures['clk_ring_skew_ns']:.3f})")
    # CAPTURE VIEW
    if arguments.view:
        def judged(passed):
            return "PASS" if passed else "FAIL"

        with open(arguments.view, "w") as view:
            view.write(f"# pollux_prml ADC capture at the pins, from {repository_path(arguments.database)}\n")
            view.write("# corner lane[bit] data min max clock min max setup hold (ns, pin to D and pin to CK)\n")
            view.write("# corner lane skew NS limit NS verdict (spread of pin to D minus pin to CK)\n")
            view.write("# ss clk_adc insertion EARLIEST LATEST limits MIN MAX verdict (to the capture flops)\n")
            for corner in ("ss", "ff"):
                figures, _, _, sinks, _ = results[corner]
                for line in sinks:
                    view.write(f"{corner} {line}\n")
                for lane in ("adc_even", "adc_odd"):
                    if f"{lane}_skew_ns" in figures:
                        skew = figures[f"{lane}_skew_ns"]
                        view.write(f"{corner} {lane} skew {skew:.4f} limit {limits['lane_skew']:.4f} "
                                   f"{judged(skew < limits['lane_skew'])}\n")
                if "lane_to_lane_skew_ns" in figures:
                    skew = figures["lane_to_lane_skew_ns"]
                    view.write(f"{corner} lane_to_lane skew {skew:.4f} limit {limits['lane_to_lane_skew']:.4f} "
                               f"{judged(skew < limits['lane_to_lane_skew'])}\n")
            figures = results["ss"][0]
            if figures.get("capture_flops", 0) > 0:
                earliest, latest = figures["adc_earliest_ns"], figures["adc_insertion_ns"]
                view.write(f"ss clk_adc insertion {earliest:.4f} {latest:.4f} limits {limits['adc_insertion_min']:.4f} "
                           f"{limits['adc_insertion_max']:.4f} "
                           f"{judged(earliest >= limits['adc_insertion_min'] and latest <= limits['adc_insertion_max'])}\n")
        print(f"INFO capture view in {arguments.view}")
    print(f"INFO logs in {log_dir}")
    print(f"CLOCKS {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
