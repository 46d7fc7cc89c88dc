#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = (1.495, 1.505)
MAX_DIE_UM2 = 7.0e6
UTILIZATION = (0.60, 0.64)
HALO_UM = 10.0
CHANNEL_UM = (140.0, 160.0)
CHAINS = 17
SIGNAL_LAYERS = ("Metal1", "Metal5")
PIN_EDGES = [
    ("west", ("rx_",)),
    ("east", ("front_", "back_")),
    ("north", ("mv_", "ring_")),
    ("south", ("core_clk", "core_rst_n", "scan_")),
]
MAP_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
VECTOR_MASTER = "RM_IHPSG13_1P_512x16_c2_bm_bist"
BUFFER_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIRST_STAGE = re.compile(r"\.capture(\[|\$|$)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["unit"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    unit = design["unit"]
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        if "(" in words:
            at = words.index("(")
            design["components"][name] = (master, float(words[at + 1]) / unit, float(words[at + 2]) / unit, words[at + 4])
        else:
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = unescape(words[1])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                design["pins"][name] = (layer, float(words[at + 2]) / unit, float(words[at + 3]) / unit)
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [float(word) / unit for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(numbers[:4])
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        self.failures += not passed


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if found:
                values[found.group(1)] = found.group(2).strip()
    return values


def footprint(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_outline(report, design, config):
    left, bottom, right, top = (value / design["unit"] for value in design["die"])
    width, height = right - left, top - bottom
    report.check(ASPECT[0] <= width / height <= ASPECT[1], f"die {width:.2f} x {height:.2f} um is 3:2 ({width / height:.4f})")
    report.check(width * height <= MAX_DIE_UM2, f"die area {width * height / 1e6:.3f} mm2 within {MAX_DIE_UM2 / 1e6:.0f} mm2")
    core = [float(value) for value in config["CORE_AREA"].split()]
    return (left, bottom, right, top), core


def check_utilization(report, floorplan, sizes, core):
    # scan flops count at their plain twins' size, as synthesis left them
    area = 0.0
    for name, component in floorplan["components"].items():
        master = re.sub(r"^sg13g2_sdf(rbpq?_\d)$", r"sg13g2_df\1", component[0])
        if master not in sizes:
            report.check(False, f"{name} has a master {master} without a LEF size")
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report.check(UTILIZATION[0] <= share <= UTILIZATION[1], f"starting utilization {100 * share:.1f}% of the core")


def macros(design, master, pattern=""):
    return sorted((name, component) for name, component in design["components"].items()
                  if component[0] == master and pattern in name)


def check_keepouts(report, design, sizes):
    bare = []
    count = 0
    for name, component in design["components"].items():
        if component[0] not in (MAP_MASTER, VECTOR_MASTER, BUFFER_MASTER):
            continue
        count += 1
        box = footprint(component, sizes)
        covered = any(block[0] <= box[0] - HALO_UM + 0.01 and block[1] <= box[1] - HALO_UM + 0.01 and
                      block[2] >= box[2] + HALO_UM - 0.01 and block[3] >= box[3] + HALO_UM - 0.01
                      for block in design["blockages"])
        if not covered:
            bare.append(name)
    report.check(count == 15 and not bare,
                 f"{count} macros, each with a keep-out of {HALO_UM:.0f} um or more" + ("" if not bare else ": not " + ", ".join(bare)))


def check_macros(report, design, sizes, die):
    middle = (die[1] + die[3]) / 2
    rows = defaultdict(list)
    for name, component in macros(design, MAP_MASTER) + macros(design, VECTOR_MASTER):
        rows[round(component[2], 2)].append((name, component))
    heights = sorted(rows)
    report.check(len(heights) == 4, f"the 512x64 macros stand in {len(heights)} rows, 4 expected")
    if len(heights) != 4:
        return
    south_outer, south_inner, north_inner, north_outer = heights
    facing = {south_outer: "FS", south_inner: "N", north_inner: "FS", north_outer: "N"}
    turned = [f"{name} is {component[3]}" for height, members in rows.items()
              for name, component in members if component[3] != facing[height]]
    report.check(not turned, "every map and vector macro has its pin edge toward its channel"
                 + ("" if not turned else ": " + ", ".join(turned)))
    map_height = sizes[MAP_MASTER][1]
    for outer, inner, side in ((south_outer, south_inner, "south"), (north_inner, north_outer, "north")):
        channel = inner - outer - map_height if side == "south" else north_outer - north_inner - map_height
        report.check(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"{side} channel {channel:.1f} um")
    for pattern, north in (("u_bank0_", True), ("u_bank1_", False)):
        found = macros(design, MAP_MASTER, pattern)
        report.check(len(found) == 4 and all((component[2] > middle) == north for _, component in found),
                     f"map bank {pattern[-2]} lies in the {'north' if north else 'south'} sandwich")
    vectors = macros(design, VECTOR_MASTER)
    report.check(len(vectors) == 1 and round(vectors[0][1][2], 2) == north_outer,
                 "the vector memory stands in the north outer row")
    buffers = sorted(macros(design, BUFFER_MASTER), key=lambda item: item[1][2])
    report.check(len(buffers) == 2 and [component[3] for _, component in buffers] == ["FS", "N"]
                 and all(south_inner < component[2] < north_inner for _, component in buffers),
                 "the line buffers face each other in the middle band")


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, die):
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = [edge for edge, prefixes in PIN_EDGES if name.startswith(prefixes)]
        if not wanted or edge_of(x, y, die) != wanted[0]:
            wrong.append(f"{name} on the {edge_of(x, y, die)} edge")
        elif wanted[0] == "south" and not die[0] + 0.3 * (die[2] - die[0]) <= x <= die[0] + 0.7 * (die[2] - die[0]):
            wrong.append(f"{name} off the middle of the south edge")
        if layer not in ("Metal2", "Metal3"):
            wrong.append(f"{name} on {layer}")
    report.check(not wrong, "every signal pin on its edge and layer" + ("" if not wrong else ": " + ", ".join(wrong[:10])))


def check_chains(report, design):
    readers = defaultdict(list)
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                driven[(instance, pin)] = net
            else:
                readers[net].append((instance, pin))
    port_nets = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component[0].startswith("sg13g2_sdf")}

    # repair puts buffers, delay cells and inverter pairs on the scan wires
    passes = {"sg13g2_buf": "X", "sg13g2_dlygate": "X", "sg13g2_inv": "Y"}

    def through(instance, pin):
        master = components[instance][0]
        for prefix, output in passes.items():
            if pin == "A" and master.startswith(prefix):
                return driven.get((instance, output), "")
        return None

    def next_stage(net, seen):
        found = []
        for instance, pin in readers[net]:
            if pin == "SCD":
                found.append(instance)
            elif instance not in seen and through(instance, pin) is not None:
                seen.add(instance)
                found += next_stage(through(instance, pin), seen)
        return found

    def reaches(net, target, seen):
        if net == target:
            return True
        for instance, pin in readers[net]:
            if instance not in seen and through(instance, pin) is not None:
                seen.add(instance)
                if reaches(through(instance, pin), target, seen):
                    return True
        return False

    visited = set()
    problems = []
    lengths = []
    for chain in range(CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        out_net = port_nets.get(f"scan_out[{chain}]")
        if net is None or out_net is None:
            problems.append(f"chain {chain} has no scan port net")
            continue
        flop, length = None, 0
        stages = next_stage(net, set())
        while len(stages) == 1 and stages[0] not in visited:
            flop = stages[0]
            visited.add(flop)
            length += 1
            net = driven.get((flop, "Q"), "")
            stages = next_stage(net, set())
        if stages:
            problems.append(f"chain {chain} forks or loops after {flop}")
        elif flop is None or not reaches(net, out_net, set()):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif FIRST_STAGE.search(flop):
            problems.append(f"chain {chain} ends on the synchronizer stage {flop}")
        lengths.append(length)
    missing = len(scan_flops - visited)
    report.check(not problems and missing == 0,
                 f"{CHAINS} chains stitched, {sum(lengths)} flops, {min(lengths, default=0)} to {max(lengths, default=0)} a chain"
                 + (f", {missing} scan flops outside every chain" if missing else "")
                 + ("" if not problems else ": " + "; ".join(problems[:5])))
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_df|sg13g2_dl[hl]", component[0])]
    report.check(not plain, f"no flop or latch without scan ({len(plain)} found)")


def check_layers(report, config, layers_script):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check((low, high) == SIGNAL_LAYERS, f"flow signal layers {low} to {high}")
    with open(layers_script) as script:
        found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read())
    report.check(found is not None and found.groups() == SIGNAL_LAYERS, "router limited to Metal1 to Metal5")


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", default="build/lde/place.def")
    parser.add_argument("--floorplan", default="build/lde/floorplan.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layers", default="flow/layers.tcl")
    arguments = parser.parse_args()

    for path in (arguments.placed, arguments.floorplan, arguments.config, arguments.layers):
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing")
            return 1
    config = settings(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")] +
                      [os.path.join(sram, f"{master}.lef") for master in (MAP_MASTER, VECTOR_MASTER, BUFFER_MASTER)])

    report = Report()
    placed = read_def(arguments.placed)
    die, core = check_outline(report, placed, config)
    check_utilization(report, read_def(arguments.floorplan), sizes, core)
    check_keepouts(report, placed, sizes)
    check_macros(report, placed, sizes, die)
    check_pins(report, placed, die)
    check_chains(report, placed)
    check_layers(report, config, arguments.layers)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
