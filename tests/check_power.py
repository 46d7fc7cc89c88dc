#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = "build/gates/power"
IDLE_LIMIT = 0.15
ANNOTATED_LEAST = 0.95
SDC = "constraints/lde_func.sdc"
SCOPE = "gate_tb/dut"
MACROS = ["512x64", "512x16", "256x32"]

# each run ends with the window whose activity it dumps
RUNS = [
    ("workload", "WORKLOAD", "full load, active part of a frame of the workload case"),
    ("idle", "IDLE", "idle, no input for longer than the idle timeout"),
    ("display_off", "DISPLAY OFF", "idle, display off with the input running"),
]


class CheckError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env).returncode


def tool(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"the command {name} is not set; tools/tools.mk gives it to make")
    return shlex.split(value)


def netlist_of(design):
    if design.endswith(".v"):
        return design
    if not design.endswith(".def"):
        raise CheckError(f"a design is a DEF or a Verilog netlist: {design}")
    netlist = f"{FOLDER}/netlist.v"
    env = dict(os.environ, DEF=design, NETLIST=netlist)
    if run(tool("PNR_RUN") + ["tests/gate_netlist.tcl"], f"{netlist}.log", env) != 0:
        raise CheckError(f"no netlist from {design}, see {netlist}.log")
    return netlist


def write_file_list(netlist):
    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    lines = ["+define+FUNCTIONAL",
             f"{models}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{models}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{models}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    lines += [f"{models}/sg13g2_sram/verilog/RM_IHPSG13_1P_{macro}_c2_bm_bist.v" for macro in MACROS]
    lines += [netlist, "tests/gate_tb.sv"]
    path = f"{FOLDER}/files.f"
    with open(os.path.join(ROOT, path), "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def simulate(files, test, verdict, case):
    log = f"{FOLDER}/{test}.log"
    vcd = f"{FOLDER}/{test}.vcd"
    command = tool("SIM_RUN") + ["-f", files, "--top", "gate_tb", f"+test={test}", f"+vcd={vcd}",
                                 f"+case={case}"]
    status = run(command, log)
    with open(os.path.join(ROOT, log)) as text:
        lines = text.read().splitlines()
    verdicts = [line for line in lines if line.startswith(verdict + " ")]
    window = [line for line in lines if line.startswith("window ")]
    for line in lines:
        if line.startswith(("GATE FAIL", "outputs:")):
            print(f"  {test}: {line}")
    if status != 0 or not verdicts or verdicts[-1] != f"{verdict} PASS" or len(window) != 2:
        raise CheckError(f"the {test} simulation failed, see {log}")
    times = [float(re.search(r"(from|to) ([\d.]+) ns", line).group(2)) for line in window]
    return vcd, times[1] - times[0]


def report(design, spef, vcd, test):
    log = f"{FOLDER}/{test}_power.log"
    env = dict(os.environ, DESIGN=design, SPEF=spef, SDC=SDC, VCD=vcd, SCOPE=SCOPE, THREADS="1")
    status = run(tool("PNR_RUN") + ["tests/power.tcl"], log, env)
    with open(os.path.join(ROOT, log)) as text:
        content = text.read()
    if status != 0:
        raise CheckError(f"the power report of {test} failed, see {log}")
    return parse_report(content, log)


def parse_report(content, log):
    figures = {"notes": []}
    annotated = re.search(r"^vcd\s+(\d+)\s*$", content, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", content, re.M)
    if not annotated or not missing:
        raise CheckError(f"no activity annotation in {log}")
    total_pins = int(annotated.group(1)) + int(missing.group(1))
    figures["annotated"] = int(annotated.group(1)) / total_pins if total_pins else 0.0
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", content, re.M)
        if not row:
            raise CheckError(f"no {group} row in the power report, see {log}")
        try:
            figures[group] = [float(value) for value in row.groups()]
        except ValueError:
            raise CheckError(f"unreadable {group} row in the power report, see {log}")
    for line in content.splitlines():
        if line.startswith(("parasitics:", "clock port")):
            figures["notes"].append(line)
    figures["cells_w"] = figures["Total"][3] - figures["Macro"][3] - figures["Pad"][3]
    figures["macro_w"] = figures["Macro"][3]
    return figures


def main():
    parser = argparse.ArgumentParser(description="idle and full-load standard-cell power at the typical corner")
    parser.add_argument("design", nargs="?", default="build/lde/final.def", help="DEF or netlist")
    parser.add_argument("--spef", help="parasitics of a routed layout; default: the DEF's own .spef if it exists")
    parser.add_argument("--case", default="tests/cases/workload/", help="case folder of the workload")
    args = parser.parse_args()

    start = time.time()
    design = os.path.relpath(os.path.abspath(args.design), ROOT)
    spef = os.path.relpath(os.path.abspath(args.spef), ROOT) if args.spef else None
    if spef is None and design.endswith(".def") and os.path.exists(os.path.join(ROOT, design[:-4] + ".spef")):
        spef = design[:-4] + ".spef"
    case = args.case if args.case.endswith("/") else args.case + "/"
    try:
        if not os.path.exists(os.path.join(ROOT, design)):
            raise CheckError(f"no such design: {design}")
        if spef and not os.path.exists(os.path.join(ROOT, spef)):
            raise CheckError(f"no such parasitics file: {spef}")
        os.makedirs(os.path.join(ROOT, FOLDER), exist_ok=True)
        print(f"power: {design}, typical corner, core clock 7.8125 ns")
        netlist = netlist_of(design)
        files = write_file_list(netlist)

        windows = {}
        for test, verdict, _ in RUNS:
            begun = time.time()
            windows[test] = simulate(files, test, verdict, case)
            print(f"  {test}: simulated in {time.time() - begun:.0f} s, window {windows[test][1] / 1000:.1f} us")

        begun = time.time()
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {test: pool.submit(report, design, spef or "", windows[test][0], test) for test, _, _ in RUNS}
            figures = {test: job.result() for test, job in jobs.items()}
        print(f"  power reports in {time.time() - begun:.0f} s")
    except CheckError as error:
        print(f"power: FAIL, {error}")
        return 1

    for note in figures["workload"]["notes"]:
        print(f"  {note}")
    full = figures["workload"]["cells_w"]
    failed = False
    print(f"  {'window':52s} {'cells mW':>9s} {'ratio':>7s} {'macros mW (estimate)':>21s}")
    for test, _, title in RUNS:
        cells = figures[test]["cells_w"]
        ratio = cells / full if full > 0 else float("inf")
        print(f"  {title:52s} {cells * 1e3:9.3f} {ratio * 100:6.2f}% {figures[test]['macro_w'] * 1e3:21.3f}")
        if figures[test]["annotated"] < ANNOTATED_LEAST:
            print(f"  {test}: only {figures[test]['annotated'] * 100:.1f}% of the pins have simulated activity")
            failed = True
        if test != "workload" and ratio > IDLE_LIMIT:
            print(f"  {test}: idle standard-cell power is {ratio * 100:.1f}% of full load, over "
                  f"{IDLE_LIMIT * 100:.0f}%")
            failed = True
    print("  the SRAM figures are estimates, from the macros' Liberty power tables with the activity of their "
          "behavioral models")
    if full <= 0:
        print("  full-load power is not positive")
        failed = True

    summary = {"design": design, "spef": spef, "notes": figures["workload"]["notes"],
               "windows_ns": {test: windows[test][1] for test in windows},
               "cells_mw": {test: figures[test]["cells_w"] * 1e3 for test in figures},
               "macros_mw_estimate": {test: figures[test]["macro_w"] * 1e3 for test in figures}}
    with open(os.path.join(ROOT, FOLDER, "power.json"), "w") as out:
        json.dump(summary, out, indent=1)
    verdict = "FAIL" if failed else "PASS"
    print(f"power: {verdict} ({time.time() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
