#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

CLOCK_PORTS = ["core_clk", "ring_clk"]

# 4K frame in core clocks
LINE_CLOCKS = 970
LINE_ACTIVE = 960
FRAME_LINES = 2200
FRAME_ACTIVE = 2160
FRAME_CLOCKS = LINE_CLOCKS * FRAME_LINES
ACTIVE_DUTY = LINE_ACTIVE * FRAME_ACTIVE / FRAME_CLOCKS
MAP_BLOCKS = 120 * 68
MAP_COLUMNS = 120
BACK_ROWS = 1080
VECTORS = 510

# the workload's frames are 160 by 66 pixels: 5 by 3 blocks, 33 back rows
WORKLOAD_BLOCKS = 5 * 3
WORKLOAD_COLUMNS = 5

UNITS = [
    "u_input",
    "u_lanes",
    "u_lanes.g_lane[0]",
    "u_lanes.g_lane[1]",
    "u_lanes.g_lane[2]",
    "u_lanes.g_lane[3]",
    "u_lanes.u_linebuf",
    "u_lanes.u_back_out",
    "u_map",
    "u_map.u_pool",
    "u_map.u_filter",
    "u_map.u_hblur",
    "u_map.u_vblur",
    "u_map.u_vinterp",
    "u_map.u_mv_loader",
    "map banks",
    "blurred map",
    "u_regfile",
    "u_shadow",
    "u_idle",
    "u_ring_node",
    "u_update",
    "rest",
]

PORT_UNITS = [
    ("front_", "u_lanes"),
    ("back_", "u_lanes.u_back_out"),
    ("mv_", "u_map.u_mv_loader"),
    ("ring_out_", "u_ring_node"),
]


class InputError(Exception):
    pass


def unit_of(name):
    if name.startswith("u_map.u_bank"):
        return "map banks"
    if name.startswith("u_map.u_blur_"):
        return "blurred map"
    match = re.match(r"u_lanes\.g_lane\[(\d+)\]\.", name)
    if match:
        return "u_lanes.g_lane[%s]" % match.group(1)
    for unit in UNITS:
        if "." in unit and name.startswith(unit + "."):
            return unit
    for unit in UNITS:
        if "." not in unit and name.startswith(unit + "."):
            return unit
    return "rest"


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return "rest"


def unescape(name):
    return name.replace("\\", "")


# inputs

def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError("%s: unexpected header" % path)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError("%s:%d: %d fields" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError("%s:%d: not a number" % (path, number))
            instances[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    block = ("foreach ", "set name ", "if {[info exists", "}")
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError("%s:%d: not a number" % (path, number))
            elif not line.strip().startswith(block):
                raise InputError("%s:%d: cannot parse: %s" % (path, number, line[:80]))
    return activity


def read_libraries(power_tcl):
    text = open(power_tcl).read()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise InputError("%s: no library list" % power_tcl)
    cells = {}
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.isabs(library):
            library = os.path.join(os.path.dirname(power_tcl), library)
        cell = None
        group = None
        for line in open(library):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = {"out": set(), "sequential": False, "gate": False}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                group = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and group is not None and match.group(1) == "output":
                cell["out"].add(group)
            if re.match(r"\s*(ff|latch)\s*\(", line):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in line:
                cell["gate"] = True
    for cell in cells.values():
        if cell["gate"]:
            cell["sequential"] = False
    return cells


def read_def(path):
    masters = {}
    port_direction = {}
    port_net = {}
    nets = {}
    section = None
    net = None
    connecting = False
    pin = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    masters[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    pin = unescape(fields[1])
                    if "+ NET" in stripped:
                        port_net[pin] = unescape(fields[fields.index("NET") + 1])
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if match and pin is not None:
                    port_direction[pin] = match.group(1)
            elif section == "NETS":
                if stripped.startswith("- "):
                    fields = stripped.split(None, 2)
                    net = unescape(fields[1])
                    nets[net] = []
                    connecting = True
                    stripped = fields[2] if len(fields) > 2 else ""
                if connecting:
                    cut = len(stripped)
                    for mark in ("+", ";"):
                        position = stripped.find(mark)
                        if position >= 0:
                            cut = min(cut, position)
                    for instance, pin_name in pair.findall(stripped[:cut]):
                        nets[net].append((unescape(instance), unescape(pin_name)))
                    if cut < len(stripped):
                        connecting = False
    return masters, port_direction, port_net, nets


# model

class Design:
    def __init__(self, instances, activity, cells, masters, port_direction, port_net, nets):
        self.instances = instances
        self.activity = activity
        self.cells = cells
        self.masters = masters
        for name, (cell, *_) in instances.items():
            if name not in masters:
                raise InputError("instance %s of the power report is not in the layout" % name)
            if cell not in cells:
                raise InputError("no Liberty cell %s" % cell)
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if port_direction.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(instance)
                if master is None:
                    raise InputError("net %s names unknown instance %s" % (net, instance))
                cell = cells.get(master)
                out = cell is not None and (pin in cell["out"] or re.sub(r"\[.*", "", pin) in cell["out"])
                if out:
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
        self.port_net = port_net

    def kind(self, name):
        master = self.masters[name]
        if master.startswith("RM_"):
            return "sram"
        cell = self.cells.get(master, {})
        if cell.get("gate"):
            return "gate"
        if cell.get("sequential"):
            return "register"
        if re.search(r"fill|decap|tap", master):
            return "fill"
        return "logic"

    def trace_clocks(self):
        # every cell that carries a clock, with its parent, from each clock pin
        self.parent = {}
        self.root = {}
        self.tree = []
        self.sinks = defaultdict(list)
        self.other = []
        for port in CLOCK_PORTS:
            net = self.port_net.get(port)
            if net is None:
                raise InputError("no net on clock port %s" % port)
            stack = [(net, "PIN:" + port)]
            while stack:
                net, parent = stack.pop()
                for instance, pin in self.loads.get(net, []):
                    if instance == "PIN":
                        continue
                    kind = self.kind(instance)
                    if kind in ("register", "sram"):
                        self.sinks[parent].append(instance)
                        self.parent.setdefault(instance, parent)
                        self.root[instance] = port
                    elif kind == "gate" and pin == "CLK" or kind == "logic" and len(self.outputs[instance]) == 1:
                        if instance in self.parent:
                            continue
                        self.parent[instance] = parent
                        self.root[instance] = port
                        self.tree.append(instance)
                        for out in self.outputs[instance]:
                            stack.append((out, instance))
                    else:
                        self.other.append((instance, pin))
        self.clock_cells = set(self.tree)
        self.children = defaultdict(list)
        for cell in self.tree:
            self.children[self.parent[cell]].append(cell)

    def sinks_below(self):
        below = {}
        order = []
        for port in CLOCK_PORTS:
            stack = ["PIN:" + port]
            while stack:
                node = stack.pop()
                order.append(node)
                stack.extend(self.children[node])
        for node in reversed(order):
            counts = defaultdict(int)
            for sink in self.sinks[node]:
                counts[unit_of(sink)] += 1
            for child in self.children[node]:
                for unit, count in below[child].items():
                    counts[unit] += count
            below[node] = counts
        self.below = below

    def branch_of(self, node):
        # nearest clock gate at or above the node
        while not node.startswith("PIN:"):
            if self.kind(node) == "gate":
                return node
            node = self.parent[node]
        return node

    def fanout_units(self):
        endpoints = {}
        memo = {}
        gate_units = {}
        for node in self.tree:
            if self.kind(node) == "gate":
                counts = self.below[node]
                gate_units[node] = max(counts, key=counts.get) if counts else unit_of(node)
        self.gate_units = gate_units

        def endpoint(instance, pin):
            if instance == "PIN":
                return port_unit(pin)
            kind = self.kind(instance)
            if kind == "gate":
                return gate_units.get(instance, unit_of(instance))
            if kind in ("register", "sram"):
                return unit_of(instance)
            if instance in self.clock_cells:
                return unit_of(instance)
            return None

        logic = [name for name in self.masters if self.kind(name) == "logic" and name not in self.clock_cells]
        visiting = set()
        for start in logic:
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in memo:
                    continue
                loads = [load for net in self.outputs[cell] for load in self.loads.get(net, [])]
                if not expanded:
                    if cell in visiting:
                        continue
                    visiting.add(cell)
                    stack.append((cell, True))
                    for instance, pin in loads:
                        if endpoint(instance, pin) is None and instance not in memo and instance not in visiting:
                            stack.append((instance, False))
                    continue
                units = set()
                for instance, pin in loads:
                    unit = endpoint(instance, pin)
                    if unit is not None:
                        units.add(unit)
                    elif memo.get(instance):
                        units |= memo[instance]
                memo[cell] = frozenset(units)
        self.cone = memo


def clock_energy(design):
    # clock-pin energy per transition of each register cell, from registers whose data never moves
    samples = defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in design.instances.items():
        if design.kind(name) != "register":
            continue
        clock = design.activity.get(name + ".CLK", (0, 0))[0]
        q = design.activity.get(name + ".Q", (0, 0))[0]
        d = design.activity.get(name + ".D", (0, 0))[0]
        if clock > 0 and q == 0 and d == 0:
            samples[cell].append(internal / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    if not energy:
        raise InputError("no register with still data to measure clock-pin energy")
    fallback = statistics.median(energy.values())
    return defaultdict(lambda: fallback, energy)


def duty_signal(activity, signal):
    if signal in activity:
        return activity[signal]
    for key, value in activity.items():
        if key.startswith(signal + "$") and key.endswith(".Q"):
            return value
    raise InputError("no activity for %s" % signal)


def workload_runs(activity, signal, period_ns, workload_ns):
    toggles, probability = duty_signal(activity, signal)
    runs = toggles * workload_ns * 1e-9 / 2
    clocks = probability * workload_ns / period_ns
    return runs, clocks


def duties(design, report):
    activity = design.activity
    # a power-only run reports no period, so the core clock's comes from design.json
    period = report["figures"].get("period_ns")
    if period is None:
        with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")) as handle:
            period = json.load(handle)["clocks"][0]["period_ns"]
    span = report["figures"]["workload_ns"]
    rows = {}

    def run_based(signal, items_workload, items_4k, runs_4k, text):
        runs, clocks = workload_runs(activity, signal, period, span)
        overhead = max(0.0, clocks / runs - items_workload) if runs >= 1 else 0.0
        duty_4k = runs_4k * (items_4k + overhead) / FRAME_CLOCKS
        return signal, duty_signal(activity, signal)[1], duty_4k, text % overhead

    active = "960/970 clocks x 2,160/2,200 lines"
    for unit in ("u_input", "u_lanes", "u_lanes.g_lane[0]", "u_lanes.g_lane[1]", "u_lanes.g_lane[2]",
                 "u_lanes.g_lane[3]", "u_lanes.u_linebuf"):
        rows[unit] = ("rx_valid", activity["rx_valid"][1], ACTIVE_DUTY, active)
    rows["u_lanes.u_back_out"] = ("back_valid", activity["back_valid"][1], ACTIVE_DUTY,
                                  active + ", 960 back pixels a line")
    rows["u_map.u_pool"] = ("u_map.u_pool.s1_valid", duty_signal(activity, "u_map.u_pool.s1_valid")[1],
                            ACTIVE_DUTY, active)
    for unit, signal in (("u_map.u_filter", "u_map.u_filter.running"),
                         ("u_map.u_hblur", "u_map.u_hblur.active"),
                         ("u_map.u_vblur", "u_map.u_vblur.active")):
        rows[unit] = run_based(signal, WORKLOAD_BLOCKS, MAP_BLOCKS, 1,
                               "8,160 blocks + %.0f clocks a pass, once a frame")
    rows["u_map"] = run_based("u_map.map_busy", 3 * WORKLOAD_BLOCKS + WORKLOAD_COLUMNS,
                              3 * MAP_BLOCKS + MAP_COLUMNS, 1,
                              "3 passes of 8,160 + row 0 of 120 + %.0f clocks, once a frame")
    rows["u_map.u_vinterp"] = run_based("u_map.u_vinterp.running", WORKLOAD_COLUMNS, MAP_COLUMNS,
                                        BACK_ROWS + 1,
                                        "120 columns + %.0f clocks a back row, 1,080 rows + row 0")
    vectors = duty_signal(activity, "u_map.u_mv_loader.word_valid")[1]
    rows["u_map.u_mv_loader"] = ("u_map.u_mv_loader.word_valid", vectors, VECTORS / FRAME_CLOCKS,
                                 "510 vectors a frame")

    def select_duty(prefix):
        values = [value[1] for key, value in activity.items()
                  if key.startswith(prefix) and key.endswith(".g_macro.u_macro.A_MEN")]
        if not values:
            raise InputError("no select activity for %s" % prefix)
        return sum(values) / len(values)

    # selects a frame per macro: pooling reads and writes 30 words a line, the filter reads both
    # banks a block and writes a word, the horizontal blur reads a word; the blurred map takes the
    # blur passes' words and two words a column of every back row
    bank_selects = 2 * 30 * FRAME_ACTIVE + 2040 + MAP_BLOCKS + 2040 + 2040
    blur_selects = 3 * 2040 + 2 * 30 * (BACK_ROWS + 1)
    rows["map banks"] = ("A_MEN of u_map.u_bank*", select_duty("u_map.u_bank"),
                         bank_selects / (8 * FRAME_CLOCKS), "counted accesses, 8 macros")
    rows["blurred map"] = ("A_MEN of u_map.u_blur_*", select_duty("u_map.u_blur_"),
                           blur_selects / (4 * FRAME_CLOCKS), "counted accesses, 4 macros")
    return rows


# tables

def rst_table(title, header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    for index, row in enumerate(table):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    lines.append("")
    return "\n".join(lines)


def mw(value):
    return "%.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and clock branch.",
                                     usage="%(prog)s SIGNOFF_FOLDER FINAL_DEF")
    parser.add_argument("signoff")
    parser.add_argument("layout")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        cells = read_libraries(os.path.join(args.signoff, "power", "power.tcl"))
        design = Design(instances, activity, cells, *read_def(args.layout))
        design.trace_clocks()
        design.sinks_below()
        design.fanout_units()
        energy = clock_energy(design)
        unit_duties = duties(design, report)
    except (InputError, OSError, KeyError, ValueError) as error:
        print("power_table: %s" % error, file=sys.stderr)
        return 1

    figures = report["figures"]
    signoff_total = figures["power_mw"] * 1e-3
    out = []
    out.append("Power of %s on %s, typical corner, functional mode, over the workload run (%.0f ns).\n"
               % (os.path.basename(os.path.normpath(args.signoff)), args.layout, figures["workload_ns"]))

    # by class
    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = design.kind(name)
        if name in design.clock_cells:
            group = "clock network"
        elif kind == "register":
            group = "registers"
        elif kind == "sram":
            group = "SRAMs"
        elif kind == "fill":
            group = "fill"
        else:
            group = "logic"
        counts[group] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            classes[group][index] += value
    rows = []
    grand = [0.0, 0.0, 0.0, 0.0]
    for group in ("clock network", "registers", "logic", "SRAMs"):
        values = classes[group]
        rows.append([group, counts[group]] + [mw(value) for value in values])
        grand = [a + b for a, b in zip(grand, values)]
    if abs(classes["fill"][3]) > 1e-9:
        rows.append(["fill, decap, tap", counts["fill"]] + [mw(value) for value in classes["fill"]])
        grand = [a + b for a, b in zip(grand, classes["fill"])]
    rows.append(["total", sum(counts[group] for group in classes if group != "fill")]
                + [mw(value) for value in grand])
    out.append(rst_table("Power by class", ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW",
                                            "Total mW"], rows))
    out.append("The sign-off reports %.3f mW (clock %.3f, sequential %.3f, combinational %.3f, macro %.3f).\n"
               % (figures["power_mw"], figures["clock_power_mw"], figures["sequential_power_mw"],
                  figures["combinational_power_mw"], figures["macro_power_mw"]))
    if abs(grand[3] - signoff_total) * 1e3 > 0.0005 + 1e-6 * figures["power_mw"]:
        print("\n".join(out))
        print("power_table: instances sum to %.4f mW, sign-off reports %.4f mW" % (grand[3] * 1e3,
              figures["power_mw"]), file=sys.stderr)
        return 1
    if design.other:
        out.append("Clock nets also reach %d pins that are neither sinks nor tree cells, e.g. %s.\n"
                   % (len(design.other), " ".join("%s/%s" % pin for pin in design.other[:3])))

    # by unit
    split = defaultdict(lambda: defaultdict(float))
    unassigned = 0
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = design.kind(name)
        dynamic = internal + switching
        if name in design.clock_cells:
            counts_below = design.below[name]
            sinks = sum(counts_below.values())
            if sinks == 0:
                shares = {unit_of(name): 1.0}
            else:
                shares = {unit: count / sinks for unit, count in counts_below.items()}
            # a gate's own clock input toggles every cycle, so only the cells below it follow its enable
            gated = design.kind(name) != "gate" and design.branch_of(name).startswith("clockgate")
            for unit, share in shares.items():
                split[unit]["tree"] += total * share
                split[unit]["leak"] += leakage * share
                split[unit]["follows" if gated else "fixed"] += dynamic * share
            continue
        if kind == "register":
            unit = unit_of(name)
            clock = activity.get(name + ".CLK", (0, 0))[0]
            clock_part = min(internal, energy[cell] * clock)
            gated = design.branch_of(design.parent.get(name, "PIN:none")).startswith("clockgate")
            split[unit]["registers"] += total
            split[unit]["register clock"] += clock_part
            split[unit]["leak"] += leakage
            split[unit]["follows"] += dynamic - (0 if gated else clock_part)
            split[unit]["fixed"] += 0 if gated else clock_part
            split[unit]["count"] += 1
            continue
        if kind == "sram":
            unit = unit_of(name)
            split[unit]["srams"] += total
            split[unit]["leak"] += leakage
            split[unit]["follows"] += dynamic
            continue
        if kind == "fill":
            units = {unit_of(name)}
        elif "." in name:
            units = {unit_of(name)}
        else:
            units = design.cone.get(name) or set()
            if not units:
                unassigned += 1
                units = {"rest"}
        for unit in units:
            share = 1.0 / len(units)
            split[unit]["logic"] += total * share
            split[unit]["leak"] += leakage * share
            split[unit]["follows"] += dynamic * share
    rows = []
    sums = defaultdict(float)
    columns = ("registers", "register clock", "logic", "tree", "srams")
    for unit in UNITS:
        values = split[unit]
        total = sum(values[column] for column in ("registers", "logic", "tree", "srams"))
        for column in columns + ("count",):
            sums[column] += values[column]
        sums["total"] += total
        rows.append([unit, int(values["count"])] + [mw(values[column]) for column in columns] + [mw(total)])
    rows.append(["total", int(sums["count"])] + [mw(sums[column]) for column in columns] + [mw(sums["total"])])
    out.append(rst_table("Power by unit", ["Unit", "Registers", "Registers mW", "of it clock pins mW",
                                           "Logic mW", "Clock tree mW", "SRAMs mW", "Total mW"], rows))
    out.append("Registers, SRAMs and named cells (spares, tie cells) belong to the unit in their name. Each "
               "flat-named logic cell is split evenly between the units of the registers, SRAMs, clock-gate "
               "enables and output ports in its fan-out cone (%d cells with an empty cone go to rest). Each "
               "clock-tree cell and gate is split between units in proportion to the register and SRAM clock "
               "pins below it. A register's clock-pin part is its cell's internal energy per clock edge, "
               "taken from the registers whose D and Q never toggle, times its clock pin's toggle rate.\n"
               % unassigned)
    if abs(sums["total"] - grand[3]) > 1e-6:
        print("\n".join(out))
        print("power_table: units sum to %.4f mW, classes to %.4f mW" % (sums["total"] * 1e3, grand[3] * 1e3),
              file=sys.stderr)
        return 1

    # clock tree by branch
    branches = defaultdict(lambda: defaultdict(float))
    gate_unit = design.gate_units
    for node in design.tree + [sink for sinks in design.sinks.values() for sink in sinks]:
        branch = design.branch_of(node if design.kind(node) == "gate" else design.parent[node])
        root = design.root[node]
        if branch.startswith("clockgate"):
            key = "inferred gates of " + gate_unit[branch]
        elif branch.startswith("PIN:"):
            key = "%s, before any gate" % root
        else:
            key = "%s through %s" % (root, branch.split(".")[0])
        entry = branches[key]
        if node in design.clock_cells:
            entry["gates" if design.kind(node) == "gate" else "buffers"] += 1
            if design.sinks.get(node):
                entry["leaves"] += 1
            entry["power"] += instances[node][4]
        else:
            entry["sinks"] += 1
            cell, internal = instances[node][0], instances[node][1]
            clock = activity.get(node + ".CLK", (0, 0))[0]
            if design.kind(node) == "register":
                entry["pins"] += min(internal, energy[cell] * clock)
    order = sorted(branches, key=lambda key: (not key.startswith("core_clk"), key.startswith("ring"),
                                              key.startswith("inferred"), key))
    rows = []
    total_row = defaultdict(float)
    for key in order:
        entry = branches[key]
        for column in ("gates", "buffers", "leaves", "sinks", "power", "pins"):
            total_row[column] += entry[column]
        rows.append([key, int(entry["gates"]), int(entry["buffers"]), int(entry["leaves"]), int(entry["sinks"]),
                     mw(entry["power"]), mw(entry["pins"])])
    rows.append(["total", int(total_row["gates"]), int(total_row["buffers"]), int(total_row["leaves"]),
                 int(total_row["sinks"]), mw(total_row["power"]), mw(total_row["pins"])])
    out.append(rst_table("Clock tree by branch", ["Branch", "Gates", "Buffers, inverters", "Leaves", "Sinks",
                                                  "Tree mW", "Sinks' clock pins mW"], rows))
    out.append("A branch holds the cells and sinks whose nearest clock gate above is its gate; a gate counts in "
               "its own branch. Leaves are tree cells or gates that drive a sink. Sinks are register and SRAM "
               "clock pins. Inferred gates are grouped by the unit of most of their registers.\n")

    # duty
    rows = []
    sums = defaultdict(float)
    for unit in UNITS:
        values = split[unit]
        total = sum(values[column] for column in ("registers", "logic", "tree", "srams"))
        follows = values["follows"]
        fixed = total - follows
        if unit in unit_duties:
            signal, workload, frame, how = unit_duties[unit]
            ratio = frame / workload if workload > 0 else 1.0
            duty_text = ["%.2f%%" % (100 * workload), "%.2f%%" % (100 * frame), how]
        else:
            signal, ratio = "(not frame-dependent)", 1.0
            duty_text = ["", "", "scaled by 1"]
        estimate = fixed + follows * ratio
        idle = values["fixed"]
        idle_workload = idle * (1 - unit_duties[unit][1]) if unit in unit_duties else 0.0
        idle_4k = idle * (1 - unit_duties[unit][2]) if unit in unit_duties else 0.0
        for column, value in (("total", total), ("follows", follows), ("fixed", fixed), ("estimate", estimate),
                              ("idle", idle_workload), ("idle 4k", idle_4k)):
            sums[column] += value
        rows.append([unit, signal] + duty_text + [mw(total), mw(follows), mw(fixed), mw(estimate),
                                                  mw(idle_workload), mw(idle_4k)])
    rows.append(["total", "", "", "", "", mw(sums["total"]), mw(sums["follows"]), mw(sums["fixed"]),
                 mw(sums["estimate"]), mw(sums["idle"]), mw(sums["idle 4k"])])
    out.append(rst_table("Duty and power in a 4K frame (estimate)",
                         ["Unit", "Busy signal", "Workload duty", "4K duty", "4K duty from",
                          "Workload mW", "Follows duty mW", "Fixed mW", "4K mW (estimate)",
                          "Idle clock, workload mW", "Idle clock, 4K mW"], rows))
    out.append("Workload duty is the static probability of the busy signal's register output or port in the "
               "sign-off's activity; a pass's overhead clocks are measured on the workload. Model: a unit's "
               "logic and register switching, its SRAM access power and the clock power behind inferred gates "
               "follow its duty, while leakage and the clock power of registers and tree cells that only the "
               "root, shadow or no gate stops do not; the 4K figure scales the first part by 4K duty over "
               "workload duty and is an estimate. The last two columns are the clock power of those ungated "
               "registers and their tree in the part of the workload and of a 4K frame where the unit is idle "
               "(units without a frame duty are left out).\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
