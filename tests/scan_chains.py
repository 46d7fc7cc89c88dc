#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

CORE_CHAINS = 16
CHAINS = CORE_CHAINS + 1
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["ring_clk"]
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp_\d+$")
KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_*_bm_bist.v",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def pin_directions(pdk_root):
    directions = {}
    for pattern in KIT_MODELS:
        for path in glob.glob(os.path.join(pdk_root, pattern)):
            with open(path) as text:
                module = None
                for line in text:
                    words = line.replace(";", " ; ").replace(",", " , ").split()
                    if words[:1] == ["module"]:
                        module = words[1].split("(")[0]
                        directions[module] = {}
                    elif words[:1] == ["endmodule"]:
                        module = None
                    elif module and words[:1] and words[0] in ("input", "output", "inout"):
                        for word in words[1:]:
                            if re.fullmatch(r"[A-Za-z_]\w*", word) and word not in ("wire", "reg"):
                                directions[module][word] = words[0]
    if not directions:
        raise NetlistError(f"no cell models found under {pdk_root}")
    return directions


def net_name(tokens, at):
    token = tokens[at]
    if token.startswith("\\"):
        return token, at + 1
    if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
        return f"{token}[{tokens[at + 2]}]", at + 4
    return token, at + 1


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.alias = {}
        self.top = None
        self.directions = directions
        with open(path) as text:
            tokens = TOKEN.findall(COMMENT.sub(" ", text.read()))
        self.parse(tokens, directions)
        self.connect(directions)

    def parse(self, tokens, directions):
        at = 0
        modules = 0
        while at < len(tokens):
            if tokens[at] != "module":
                at += 1
                continue
            modules += 1
            if modules > 1:
                raise NetlistError("the netlist holds more than one module; a flat netlist is needed")
            self.top = tokens[at + 1]
            at = tokens.index(";", at) + 1
            while tokens[at] != "endmodule":
                statement_end = tokens.index(";", at)
                self.statement(tokens[at:statement_end], directions)
                at = statement_end + 1
            at += 1
        if self.top is None:
            raise NetlistError("no module in the netlist")

    def statement(self, words, directions):
        head = words[0]
        if head in ("input", "output", "inout"):
            low = high = None
            names = words[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if name in (",", "wire"):
                    continue
                if high is None:
                    self.ports[name] = head
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            left, after = net_name(words, 1)
            if words[after] != "=":
                raise NetlistError(f"assign not understood: {' '.join(words)}")
            right, _ = net_name(words, after + 1)
            self.alias[left] = right
        else:
            if head not in directions:
                raise NetlistError(f"cell {head} has no model in the kit")
            instance = words[1]
            self.cells[instance] = head
            at = 3
            while at < len(words):
                if words[at] == ".":
                    pin = words[at + 1]
                    if words[at + 3] == ")":
                        at += 4
                        continue
                    net, at = net_name(words, at + 3)
                    self.pins[instance][pin] = net
                at += 1

    def find(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self, directions):
        self.loads = defaultdict(list)
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(port)] = ("port", port)
        self.port_loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "output":
                self.port_loads[self.find(port)].append(port)
        for instance, cell in self.cells.items():
            for pin, net in self.pins[instance].items():
                net = self.find(net)
                self.pins[instance][pin] = net
                if directions[cell].get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_scan_flop(self, instance):
        return "SCD" in self.directions[self.cells[instance]]

    def passthrough(self, instance):
        cell = self.cells[instance]
        if BUFFER.match(cell):
            return "X", 0
        if INVERTER.match(cell):
            return "Y", 1
        return None, 0

    # source port of a net through buffers, inverters and clock gates
    def root(self, net, through_gates):
        parity = 0
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None, parity
            instance, pin = source
            if instance == "port":
                return pin, parity
            output, invert = self.passthrough(instance)
            if output == pin:
                parity ^= invert
                net = self.pins[instance].get("A")
            elif through_gates and CLOCK_GATE.match(self.cells[instance]) and pin == "GCLK":
                net = self.pins[instance].get("CLK")
            else:
                return f"{instance}/{pin}", parity
        return None, parity


def next_elements(netlist, net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_loads.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD":
                found.append(("flop", instance, parity))
                continue
            output, invert = netlist.passthrough(instance)
            if output and pin == "A" and output in netlist.pins[instance]:
                stack.append((netlist.pins[instance][output], parity ^ invert))
    return found


def trace(netlist):
    errors = []
    flops = sorted(instance for instance in netlist.cells if netlist.is_scan_flop(instance))
    for instance, cell in netlist.cells.items():
        if "CLK" in netlist.pins[instance] and not netlist.is_scan_flop(instance) and not CLOCK_GATE.match(cell):
            errors.append(f"{instance} ({cell}) is clocked but is not a scan flop")

    for instance in flops:
        for pin in ("SCD", "SCE", "CLK", "Q"):
            if pin not in netlist.pins[instance]:
                errors.append(f"{instance} has no {pin} connection")
        source, parity = netlist.root(netlist.pins[instance].get("SCE"), False)
        if source != "scan_en" or parity:
            errors.append(f"scan enable of {instance} comes from {source}{' inverted' if parity else ''}, not scan_en")

    owner = {}
    chains = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise NetlistError(f"the netlist has no port {port}")
        net = netlist.find(port)
        parity = 0
        members = []
        end = None
        while True:
            found = next_elements(netlist, net, parity)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                errors.append(f"chain {chain} after {members[-1][0] if members else port}: "
                              f"net {net} leads to {names}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                end = (name, parity)
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} starts at {port} but ends at {name}")
                break
            if name in owner:
                errors.append(f"chain {chain} reaches {name} again, which is already in chain {owner[name]}")
                break
            owner[name] = chain
            clock, _ = netlist.root(netlist.pins[name].get("CLK"), True)
            if clock != CHAIN_CLOCKS[chain]:
                errors.append(f"chain {chain} holds {name}, clocked from {clock}, not {CHAIN_CLOCKS[chain]}")
            members.append((name, parity))
            net = netlist.pins[name].get("Q")
            if net is None:
                break
        chains.append({"chain": chain, "clock": CHAIN_CLOCKS[chain], "flops": members,
                       "out_inverted": end[1] if end else None})

    missing = [instance for instance in flops if instance not in owner]
    for instance in missing[:20]:
        errors.append(f"{instance} is on no chain")
    if len(missing) > 20:
        errors.append(f"{len(missing) - 20} more scan flops are on no chain")
    return chains, flops, errors


def reference(instance):
    if instance.startswith("\\"):
        return f"dut.{instance} "
    return f"dut.{instance}"


def write_include(path, chains):
    lengths = [len(chain["flops"]) for chain in chains]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit OUT_INVERTED [CHAINS] = '{"
        + ", ".join(str(int(chain["out_inverted"])) for chain in chains) + "};",
        "",
        "task automatic check_flops(input int clock);",
    ]
    for chain in chains:
        for position, (instance, inverted) in enumerate(chain["flops"]):
            lines.append(f"  expect_flop({chain['chain']}, {position}, 1'b{inverted}, clock, {reference(instance)}.Q);")
    lines.append("endtask")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="derive the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="bench include to write")
    parser.add_argument("--json", help="chain order to write")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        print("scan chains: PDK_ROOT is not set", file=sys.stderr)
        return 2
    try:
        netlist = Netlist(args.netlist, pin_directions(pdk_root))
        chains, flops, errors = trace(netlist)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2

    for chain in chains:
        inverted = sum(parity for _, parity in chain["flops"])
        print(f"chain {chain['chain']:2d} ({chain['clock']}): {len(chain['flops'])} flops, "
              f"{inverted} held inverted")
    print(f"{len(flops)} scan flops, {sum(len(chain['flops']) for chain in chains)} on chains")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(chains, out, indent=1)
    for error in errors[:50]:
        print(f"scan chains: {error}", file=sys.stderr)
    if errors:
        print(f"scan chains: {len(errors)} faults in the chain structure", file=sys.stderr)
        return 1
    write_include(args.include, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
