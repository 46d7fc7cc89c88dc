#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NOT_FOUND = re.compile(r"\[WARNING STA-\d+\].*not found|\[ERROR STA-\d+\]")


def pending_keys(path):
    keys = []
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.append(row.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def router_violations(path):
    if not os.path.exists(path):
        return None
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type"))


def run_mode(arguments, mode, sdc, layout):
    environment = dict(os.environ, DEF=arguments.def_file, MODE=mode, SDC=sdc, SPEF=arguments.spef,
                       LAYOUT="1" if layout else "0")
    command = arguments.openroad.split() + ["-exit", "-no_init", "-threads", "8", "tests/check_route.tcl"]
    log_path = os.path.join(arguments.out, f"check_route_{mode}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    results = [line.split()[1:] for line in text.splitlines() if line.startswith("RESULT ")]
    return status, text, results, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of that layout")
    parser.add_argument("--drc", required=True, help="the router's last violation report")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="lde")
    parser.add_argument("--out", default="build/lde")
    parser.add_argument("--openroad", default="openroad", help="the layout tool that runs tests/check_route.tcl")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.spef):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            return 1
    if os.path.getmtime(arguments.spef) < os.path.getmtime(arguments.def_file):
        print(f"FAIL {arguments.spef} is older than {arguments.def_file}")
        return 1

    failures = []
    keys = pending_keys(arguments.pending) if os.path.exists(arguments.pending) else []

    violations = router_violations(arguments.drc)
    if violations is None:
        failures.append(f"no router report {arguments.drc}")
    else:
        print(f"router violations: {violations}")
        if violations:
            failures.append(f"{violations} router DRC violations")

    layout_checked = False
    for entry in arguments.mode:
        mode, sdc = entry.split("=", 1)
        status, text, results, log_path = run_mode(arguments, mode, sdc, not layout_checked)
        if status != 0:
            failures.append(f"{mode}: the timer stopped with status {status}, see {log_path}")
            continue
        for line in text.splitlines():
            if NOT_FOUND.search(line):
                failures.append(f"{mode}: constraint matches nothing: {line.strip()}")
        values = {}
        for fields in results:
            values.setdefault(fields[0], []).append(fields[1:])
        for kind in ("macro_unfixed", "macro_outside", "macro_off_grid", "macro_overlap",
                     "supply_unconnected", "supply_grid_broken", "unrouted_net", "unconstrained"):
            if not layout_checked or kind == "unconstrained":
                for fields in values.get(kind, []):
                    failures.append(f"{mode}: {kind} {' '.join(fields)}")
        needed = ["unannotated_drivers"]
        if not layout_checked:
            needed += ["macros", "supply_pins_unconnected", "unrouted_nets"]
        for kind in needed:
            if kind not in values:
                failures.append(f"{mode}: no figure {kind} in {log_path}")
        if not layout_checked:
            print(f"macros: {values.get('macros', [['?']])[0][0]}, unconnected supply pins: "
                  f"{values.get('supply_pins_unconnected', [['?']])[0][0]}, unrouted nets: "
                  f"{values.get('unrouted_nets', [['?']])[0][0]}")
            if values.get("macros", [["0"]])[0][0] != "15":
                failures.append("15 SRAMs expected")
            for kind in ("supply_pins_unconnected", "unrouted_nets"):
                if values.get(kind, [["1"]])[0][0] != "0":
                    failures.append(f"{kind}: {values.get(kind, [['?']])[0][0]}")
            layout_checked = True
        if values.get("unannotated_drivers", [["1"]])[0][0] != "0":
            failures.append(f"{mode}: {values.get('unannotated_drivers', [['?']])[0][0]} drivers without parasitics")
        if mode == arguments.mode[0].split("=", 1)[0]:
            if "unconstrained_endpoints" not in values:
                failures.append(f"{mode}: no figure unconstrained_endpoints in {log_path}")
            print(f"{mode}: unconstrained endpoints: {values.get('unconstrained_endpoints', [['?']])[0][0]}, "
                  f"data pins timed by a maximum delay alone: {values.get('max_delay_endpoints', [['?']])[0][0]}")
        slacks = values.get("slack", [])
        if len(slacks) != len(CORNERS):
            failures.append(f"{mode}: slack missing for some corner")
        for _, corner, setup, hold, tns in slacks:
            print(f"{mode} {corner}: setup {setup} ns (TNS {tns}), hold {hold} ns")
            for check, slack in (("setup", setup), ("hold", hold)):
                if float(slack) < 0:
                    key = f"{arguments.name}:slack:{check}/{mode}/{CORNERS[corner]}"
                    if listed(key, keys):
                        print(f"  {key} {slack} is listed in {arguments.pending}")
                    else:
                        failures.append(f"{key} {slack} ns, not listed in {arguments.pending}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check-route:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
