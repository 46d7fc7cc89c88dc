#!/usr/bin/env python3
"""Derive the functional patch that turns the base layout's netlist into the ECO netlist.

Both netlists are simulated on the same random words at every register output, memory
output and input port. Nets of the ECO netlist whose words equal those of a base net (or
their complement) are taken from the base. Each register, memory input or output port
whose next value differs from the base's, and each new register, gets the rest of its
fan-in cone copied from the ECO netlist. The result is a Tcl file of network edits in
OpenROAD's commands and a report.
"""
import argparse
import difflib
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 32
# a net whose words hold fewer ones or zeros than this is too rare an event to match on
RARE = 64
PREFIX = 'eco_'


# liberty

def liberty_groups(text, start, end):
    """Yield (kind, name, body_start, body_end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'([A-Za-z_]+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find('{', index, end)
            close = text.find('}', index, end)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        library = next(liberty_groups(text, 0, len(text)))
        for kind, name, body_start, body_end in liberty_groups(text, library[2], library[3]):
            if kind != 'cell':
                continue
            cell = {'inputs': [], 'outputs': {}, 'ff': None, 'latch': False, 'gate': False}
            for sub_kind, sub_name, sub_start, sub_end in liberty_groups(text, body_start, body_end):
                body = text[sub_start:sub_end]
                if sub_kind == 'pin':
                    own = re.sub(r'\{[^{}]*\}', '', body)
                    while re.search(r'\{[^{}]*\}', own):
                        own = re.sub(r'\{[^{}]*\}', '', own)
                    direction = attribute(own, 'direction')
                    if direction == 'input':
                        cell['inputs'].append(sub_name)
                    elif direction == 'output':
                        cell['outputs'][sub_name] = attribute(own, 'function')
                elif sub_kind == 'ff':
                    cell['ff'] = {'next_state': attribute(body, 'next_state'),
                                  'clocked_on': attribute(body, 'clocked_on'),
                                  'clear': attribute(body, 'clear'),
                                  'preset': attribute(body, 'preset')}
                elif sub_kind in ('latch', 'statetable'):
                    cell['latch'] = True
            if 'clock_gating_integrated_cell' in text[body_start:body_end]:
                cell['gate'] = True
            cells[name] = cell
    return cells


def compile_function(expression):
    """Turn a Liberty function into a Python expression over a dict of words named v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^&|()']", expression)
    output = []
    previous_operand = False
    for token in tokens:
        operand = token not in "!*+^&|()'" or token == '('
        if operand and previous_operand:
            output.append('&')
        if token in ('*', '&'):
            output.append('&')
        elif token in ('+', '|'):
            output.append('|')
        elif token == '^':
            output.append('^')
        elif token == '!':
            output.append('~')
        elif token == "'":
            # postfix not applies to the operand or group just closed
            depth = 0
            index = len(output) - 1
            while index >= 0:
                if output[index] == ')':
                    depth += 1
                elif output[index] == '(':
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            output.insert(index, '~')
        elif token in '()':
            output.append(token)
        elif token == '0':
            output.append('ZERO')
        elif token == '1':
            output.append('ONE')
        else:
            output.append('v[%r]' % token)
        previous_operand = token not in "!*+^&|('" or token == ')'
        if token == "'":
            previous_operand = True
    return compile(' '.join(output), expression, 'eval')


# verilog netlists

def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        body = text[text.index(';') + 1:]
        for statement in re.split(r';\s*\n', body):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ('input', 'output'):
                self.declare(statement, self.inputs if keyword == 'input' else self.outputs)
            elif keyword in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            elif keyword == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                self.assigns.append((clean(left), clean(right.rstrip(';'))))
            else:
                match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;?\s*$', statement, re.S)
                if not match:
                    raise ValueError('unparsed statement in %s: %s' % (path, statement[:120]))
                master = match.group(1)
                name = clean(match.group(2))
                pins = {}
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)', match.group(3)):
                    if net.startswith('{'):
                        # a bus pin joined to a list of nets, most significant first
                        bits = [clean(bit) for bit in net.strip('{}').split(',')]
                        for index, bit in enumerate(bits):
                            pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
                        continue
                    net = clean(net)
                    if net:
                        pins[pin] = net
                self.instances[name] = (master, pins)
        self.cells = cells

    @staticmethod
    def declare(statement, into):
        match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        names = [clean(name) for name in match.group(4).split(',')]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    into.append('%s[%d]' % (name, bit))
            else:
                into.append(name)

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return 'macro'
        if cell['gate']:
            return 'gate'
        if cell['ff']:
            return 'flop'
        if cell['latch']:
            return 'latch'
        if not cell['outputs']:
            return 'physical'
        return 'logic'


def seed_words(label):
    digest = hashlib.sha256(label.encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
    return generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


def simulate(netlist, held, forced=None):
    """Words on every net. Sources are flop and latch outputs, macro outputs, gate outputs and inputs."""
    cells = netlist.cells
    value = {'1\'b0': ZERO, '1\'b1': ONE, '1\'h0': ZERO, '1\'h1': ONE}
    for port in netlist.inputs:
        value[port] = ZERO if port in held else seed_words('port:' + port)
    drivers = {}
    waiting = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind in ('flop', 'latch', 'macro', 'gate'):
            for pin, net in pins.items():
                if kind == 'macro' and not pin.startswith(('A_DOUT', 'B_DOUT')):
                    continue
                if kind != 'macro' and pin not in cells[master]['outputs']:
                    continue
                value[net] = seed_words('source:%s/%s' % (name.split('$')[0], pin))
        elif kind == 'logic':
            for pin in cells[master]['outputs']:
                if pin in pins:
                    drivers[pins[pin]] = name
            waiting[name] = [pins[pin] for pin in cells[master]['inputs'] if pin in pins]
    for left, right in netlist.assigns:
        drivers[left] = ('assign', right)
    if forced:
        value.update(forced)

    compiled = {}
    import sys as _sys
    _sys.setrecursionlimit(100000)
    stack = list(drivers)
    environment = {'ZERO': ZERO, 'ONE': ONE}
    while stack:
        net = stack[-1]
        if net in value:
            stack.pop()
            continue
        driver = drivers.get(net)
        if driver is None:
            value[net] = seed_words('undriven:' + net)
            stack.pop()
            continue
        if isinstance(driver, tuple):
            source = driver[1]
            if source in value:
                value[net] = value[source]
                stack.pop()
            else:
                stack.append(source)
            continue
        master, pins = netlist.instances[driver]
        missing = [pins[pin] for pin in cells[master]['inputs'] if pin in pins and pins[pin] not in value]
        if missing:
            stack.extend(missing)
            continue
        words = {pin: value[pins[pin]] for pin in cells[master]['inputs'] if pin in pins}
        for pin, function in cells[master]['outputs'].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            value[pins[pin]] = eval(compiled[key], environment, {'v': words})
        stack.pop()
    return value


def biased(netlist, specs):
    """Forced words on the outputs of registers given as NAME=V1,V2: word w holds value w % (n + 1) or stays random."""
    forced = {}
    for spec in specs:
        name, values = spec.split('=')
        values = [int(value, 0) for value in values.split(',')]
        bit = 0
        while '%s[%d]' % (name, bit) in netlist.register:
            instance = netlist.register['%s[%d]' % (name, bit)]
            net = netlist.instances[instance][1]['Q']
            words = seed_words('source:%s[%d]/Q' % (name, bit)).copy()
            for index in range(64 * WORDS):
                choice = index % (len(values) + 1)
                if choice < len(values):
                    mask = np.uint64(1) << np.uint64(index % 64)
                    if (values[choice] >> bit) & 1:
                        words[index // 64] |= mask
                    else:
                        words[index // 64] &= ~mask
            forced[net] = words
            bit += 1
        if bit == 0:
            raise SystemExit('no register %s to bias' % name)
    return forced


def next_state(netlist, name, value):
    master, pins = netlist.instances[name]
    function = netlist.cells[master]['ff']['next_state']
    words = {pin: value.get(pins.get(pin), ZERO) for pin in netlist.cells[master]['inputs']}
    return eval(compile_function(function), {'ZERO': ZERO, 'ONE': ONE}, {'v': words})


def key(words):
    return words.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist of the base layout')
    parser.add_argument('--eco', required=True, help='synthesized netlist of the ECO RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--positions', required=True, help='DEF of the base layout, for component places')
    parser.add_argument('--scan-master', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--hold', nargs='*', default=['scan_en'])
    parser.add_argument('--no-rewire', action='store_true', help='copy whole cones, with no rewiring inside them')
    parser.add_argument('--bias', action='append', default=[],
                        help='REGISTER=V1,V2: the bits of REGISTER hold these values in most words, so that decodes '
                             'of them are seen')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    held = set(arguments.hold)
    for netlist in (base, eco):
        netlist.register = {}
        for name in list(netlist.instances):
            if netlist.kind(name) == 'flop':
                netlist.register[name.split('$')[0]] = name
    # registers pair by name without the synthesis suffix ($_DFF_PP0_, $_DFFE_PP0P_)
    base_value = simulate(base, held, biased(base, arguments.bias))
    eco_value = simulate(eco, held, biased(eco, arguments.bias))

    # places of the base's components, in database units
    places = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
    definition = open(arguments.positions).read()
    for match in pattern.finditer(definition):
        places[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))

    # base nets by their words, with the place of a pin on each
    net_place = {}
    for name, (master, pins) in base.instances.items():
        if name in places:
            for net in pins.values():
                net_place.setdefault(net, places[name])
    by_words = defaultdict(list)
    for net, words in base_value.items():
        if net in net_place or net in base.inputs:
            by_words[key(words)].append(net)

    base_flops = set(base.register)
    eco_flops = set(eco.register)
    new_flops = sorted(eco_flops - base_flops)
    lost_flops = sorted(base_flops - eco_flops)
    lost_flops = [name for name in lost_flops if not name.startswith(('scan', 'lockup'))]

    # nets of the ECO netlist that a new register reaches through logic
    eco_fanout = defaultdict(list)
    for name, (master, pins) in eco.instances.items():
        if eco.kind(name) == 'logic':
            outputs = [pins[pin] for pin in cells[master]['outputs'] if pin in pins]
            for pin in cells[master]['inputs']:
                if pin in pins:
                    eco_fanout[pins[pin]].extend(outputs)
    eco.reached_drivers = {}
    for name, (master, pins) in eco.instances.items():
        if eco.kind(name) == 'logic':
            for pin in cells[master]['outputs']:
                if pin in pins:
                    eco.reached_drivers[pins[pin]] = name
    reached = set()
    frontier = [eco.instances[eco.register[name]][1]['Q'] for name in new_flops]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        frontier.extend(eco_fanout.get(net, []))

    # ends whose next value changed, or may change on an event too rare for the random words
    changed = []
    for name in sorted(eco_flops & base_flops):
        eco_next = next_state(eco, eco.register[name], eco_value)
        base_next = next_state(base, base.register[name], base_value)
        eco_pins = eco.instances[eco.register[name]][1]
        if key(eco_next) != key(base_next) or eco_pins.get('D') in reached:
            changed.append(name)
    changed_outputs = []
    for port in eco.outputs:
        if port.startswith('scan_out'):
            continue
        eco_net = port
        base_net = port
        if key(eco_value.get(eco_net, ZERO)) != key(base_value.get(base_net, ZERO)):
            changed_outputs.append(port)
    changed_macro_pins = []
    for name in eco.instances:
        if eco.kind(name) != 'macro':
            continue
        for pin, net in eco.instances[name][1].items():
            if pin.startswith(('A_DOUT', 'B_DOUT')):
                continue
            base_net = base.instances[name][1].get(pin)
            if base_net is None or key(eco_value.get(net, ZERO)) != key(base_value.get(base_net, ZERO)):
                changed_macro_pins.append((name, pin))

    # where a new register's influence joins a net that the base has (b) through a small ECO cone (r), the base's
    # loads of b can take r instead; the base's own logic after b then gives the ECO's function at the ends
    rewires = []
    fixed_ends = set()
    if not arguments.no_rewire:
        rewires, fixed_ends = find_rewires(base, eco, cells, base_value, eco_value, held, new_flops, reached,
                                           changed, by_words, net_place, biased(eco, arguments.bias))
        changed = [register for register in changed if register not in fixed_ends]

    edits = []
    counter = [0]
    created = {}
    new_cells = []
    inverters = {}

    def nearest(candidates, anchor):
        def distance(net):
            place = net_place.get(net)
            if place is None:
                return float('inf')
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(candidates, key=distance)

    eco_drivers = {}
    for name, (master, pins) in eco.instances.items():
        if eco.kind(name) == 'logic':
            for pin in cells[master]['outputs']:
                if pin in pins:
                    eco_drivers[pins[pin]] = name

    def materialize(net, anchor):
        """A base net, existing or new, that carries the ECO net's value."""
        if net in created:
            return created[net]
        words = eco_value[net]
        ones = int(sum(bin(int(word)).count('1') for word in words))
        # a net that a new register reaches has no equal in the base, however alike its words
        rare = min(ones, 64 * WORDS - ones) < RARE or net in reached
        candidates = None if rare else by_words.get(key(words))
        if candidates:
            created[net] = nearest(candidates, anchor)
            return created[net]
        inverse = None if rare else by_words.get(key(~words))
        if inverse:
            source = nearest(inverse, anchor)
            if source not in inverters:
                counter[0] += 1
                instance = '%sinv_%d' % (PREFIX, counter[0])
                output = '%snet_%d' % (PREFIX, counter[0])
                edits.append(('cell', instance, 'sg13g2_inv_1'))
                edits.append(('net', output))
                edits.append(('connect', source, instance, 'A'))
                edits.append(('connect', output, instance, 'Y'))
                new_cells.append(instance)
                inverters[source] = output
            created[net] = inverters[source]
            return created[net]
        driver = eco_drivers.get(net)
        if driver is None:
            raise SystemExit('no base net and no driver for ECO net %s' % net)
        master, pins = eco.instances[driver]
        counter[0] += 1
        instance = '%s%d' % (PREFIX, counter[0])
        edits.append(('cell', instance, master))
        new_cells.append(instance)
        outputs = {}
        for pin in cells[master]['outputs']:
            if pin in pins:
                output = '%snet_%d_%s' % (PREFIX, counter[0], pin)
                edits.append(('net', output))
                edits.append(('connect', output, instance, pin))
                created[pins[pin]] = output
                outputs[pin] = output
        for pin in cells[master]['inputs']:
            if pin in pins:
                edits.append(('connect', materialize(pins[pin], anchor), instance, pin))
        return created[net]

    # new registers: each joins the clock leaf and scan chain of a base register on its clock
    eco_clock_users = defaultdict(list)
    for name in eco_flops:
        eco_clock_users[eco.instances[eco.register[name]][1]['CLK']].append(name)
    anchors = {}
    for name in new_flops:
        siblings = [other for other in eco_clock_users[eco.instances[eco.register[name]][1]['CLK']]
                    if other in base_flops]
        if not siblings:
            raise SystemExit('new register %s has no base register on its clock' % name)
        # the sibling of the same unit with the most similar name (cut_threshold for fast_threshold)
        # keeps a new register beside the registers that it resembles
        unit, leaf = name.rsplit('.', 1) if '.' in name else ('', name)

        def likeness(other):
            other_unit, other_leaf = other.rsplit('.', 1) if '.' in other else ('', other)
            return (other_unit == unit, difflib.SequenceMatcher(None, leaf, other_leaf).ratio(), other)
        anchors[name] = base.register[max(siblings, key=likeness)]
    # registers on a chain: Q net -> the flops whose SCD it drives
    scan_next = defaultdict(list)
    for name, (master, pins) in base.instances.items():
        if 'SCD' in pins:
            scan_next[pins['SCD']].append(name)

    for name in new_flops:
        anchor_flop = anchors[name]
        anchor_master, anchor_pins = base.instances[anchor_flop]
        anchor = places.get(anchor_flop, (0, 0))
        eco_master, eco_pins = eco.instances[eco.register[name]]
        name = eco.register[name]
        edits.append(('cell', name, arguments.scan_master))
        new_cells.append(name)
        edits.append(('flop', name, anchor_flop))
        created_q = eco_pins['Q']
        output = '%sq_%d' % (PREFIX, len(new_cells))
        created[created_q] = output
        edits.append(('net', output))
        edits.append(('connect', output, name, 'Q'))
        edits.append(('connect', anchor_pins['CLK'], name, 'CLK'))
        edits.append(('connect', anchor_pins['SCE'], name, 'SCE'))
        # scan: anchor -> new -> anchor's old successor
        anchor_q = anchor_pins['Q']
        edits.append(('connect', anchor_q, name, 'SCD'))
        for successor in scan_next.get(anchor_q, []):
            edits.append(('disconnect', anchor_q, successor, 'SCD'))
            edits.append(('connect', output, successor, 'SCD'))
        scan_next[output] = scan_next.pop(anchor_q, [])
        scan_next[anchor_q] = [name]

    cone_cells = defaultdict(int)
    for register in new_flops:
        before = len(new_cells)
        name = eco.register[register]
        eco_master, eco_pins = eco.instances[name]
        anchor = places.get(anchors[register], (0, 0))
        edits.append(('connect', materialize(eco_pins['D'], anchor), name, 'D'))
        reset = eco_pins.get('RESET_B')
        anchor_reset = base.instances[anchors[register]][1].get('RESET_B')
        if reset is not None:
            if anchor_reset is not None and key(base_value[anchor_reset]) == key(eco_value[reset]):
                edits.append(('connect', anchor_reset, name, 'RESET_B'))
            else:
                edits.append(('connect', materialize(reset, anchor), name, 'RESET_B'))
        cone_cells[register.split('[')[0]] += len(new_cells) - before

    for operation, eco_net, base_net, loads in rewires:
        before = len(new_cells)
        net = materialize(eco_net, net_place.get(base_net, (0, 0)))
        if operation in ('or', 'and'):
            counter[0] += 1
            instance = '%s%s_%d' % (PREFIX, operation, counter[0])
            output = '%snet_%d' % (PREFIX, counter[0])
            edits.append(('cell', instance, 'sg13g2_%s2_1' % operation))
            edits.append(('net', output))
            edits.append(('connect', base_net, instance, 'A'))
            edits.append(('connect', net, instance, 'B'))
            edits.append(('connect', output, instance, 'X'))
            new_cells.append(instance)
            net = output
        for instance, pin in loads:
            edits.append(('disconnect', base_net, instance, pin))
            edits.append(('connect', net, instance, pin))
        cone_cells['rewire of ' + base_net] += len(new_cells) - before

    for register in changed:
        before = len(new_cells)
        eco_master, eco_pins = eco.instances[eco.register[register]]
        name = base.register[register]
        base_master, base_pins = base.instances[name]
        anchor = places.get(name, (0, 0))
        net = materialize(eco_pins['D'], anchor)
        edits.append(('disconnect', base_pins['D'], name, 'D'))
        edits.append(('connect', net, name, 'D'))
        cone_cells[register.split('[')[0]] += len(new_cells) - before

    for name, pin in changed_macro_pins:
        anchor = places.get(name, (0, 0))
        net = materialize(eco.instances[name][1][pin], anchor)
        old = base.instances[name][1].get(pin)
        if old is not None:
            edits.append(('disconnect', old, name, pin))
        edits.append(('connect', net, name, pin))

    if changed_outputs:
        raise SystemExit('output ports change, which the frozen pins forbid: %s' % ' '.join(changed_outputs))

    # gates of the base that drive nothing once the ends have moved
    loads = defaultdict(set)
    for name, (master, pins) in base.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell['outputs']:
                loads[net].add((name, pin))
    for edit in edits:
        if edit[0] == 'disconnect':
            loads[edit[1]].discard((edit[2], edit[3]))
        elif edit[0] == 'connect':
            loads[edit[1]].add((edit[2], edit[3]))
    ports = set(base.outputs) | {right for left, right in base.assigns}
    base_driver = {}
    for name, (master, pins) in base.instances.items():
        if base.kind(name) == 'logic':
            for pin in cells[master]['outputs']:
                if pin in pins:
                    base_driver[pins[pin]] = name
    removed = []
    queue = [name for name in base.instances if base.kind(name) == 'logic']
    gone = set()
    while queue:
        name = queue.pop()
        if name in gone:
            continue
        master, pins = base.instances[name]
        outputs = [pins[pin] for pin in cells[master]['outputs'] if pin in pins]
        if master.startswith(('sg13g2_tiehi', 'sg13g2_tielo')) or not outputs:
            continue
        if any(loads[net] or net in ports for net in outputs):
            continue
        gone.add(name)
        removed.append(name)
        for pin in cells[master]['inputs']:
            if pin in pins:
                loads[pins[pin]].discard((name, pin))
                if pins[pin] in base_driver:
                    queue.append(base_driver[pins[pin]])
    with open(arguments.tcl, 'w') as handle:
        handle.write('# generated by eco/netlist_patch.py from the base layout and the ECO netlist; do not edit\n')
        for edit in edits:
            if edit[0] == 'cell':
                handle.write('make_instance %s %s\n' % (tcl_name(edit[1]), edit[2]))
            elif edit[0] == 'net':
                handle.write('make_net %s\n' % tcl_name(edit[1]))
            elif edit[0] == 'connect':
                handle.write('connect_pin %s %s\n' % (tcl_name(edit[1]), tcl_name(edit[2] + '/' + edit[3])))
            elif edit[0] == 'disconnect':
                handle.write('disconnect_pin %s %s\n' % (tcl_name(edit[1]), tcl_name(edit[2] + '/' + edit[3])))
            elif edit[0] == 'flop':
                handle.write('# %s joins the clock leaf and scan chain of %s\n' % (edit[1], edit[2]))
        touched = set()
        for edit in edits:
            if edit[0] in ('connect', 'disconnect'):
                touched.add(edit[1])
        for name in removed:
            master, pins = base.instances[name]
            for pin, net in pins.items():
                touched.add(net)
            handle.write('delete_instance %s\n' % tcl_name(name))
        for name in removed:
            master, pins = base.instances[name]
            for pin in cells[master]['outputs']:
                if pin in pins:
                    handle.write('delete_net %s\n' % tcl_name(pins[pin]))
                    touched.discard(pins[pin])
        handle.write('set eco_anchors {\n')
        for register in new_flops:
            handle.write('  %s %s\n' % (tcl_name(eco.register[register]), tcl_name(anchors[register])))
        handle.write('}\n')
        handle.write('set eco_nets {\n')
        for net in sorted(touched):
            handle.write('  %s\n' % tcl_name(net))
        handle.write('}\n')
    with open(arguments.report, 'w') as handle:
        handle.write('new registers %d\n' % len(new_flops))
        for name in new_flops:
            handle.write('  %s on the clock and chain of %s\n' % (name, anchors[name]))
        handle.write('changed registers %d\n' % len(changed))
        for name in changed:
            handle.write('  %s\n' % name)
        handle.write('rewired base nets %d\n' % len(rewires))
        for operation, eco_net, base_net, loads in rewires:
            handle.write('  %s %s %s at %d loads\n' % (base_net, operation, eco_net, len(loads)))
        handle.write('ends mended by rewiring %d\n' % len(fixed_ends))
        handle.write('changed memory pins %d\n' % len(changed_macro_pins))
        handle.write('base registers not in the ECO netlist %d\n' % len(lost_flops))
        for name in lost_flops:
            handle.write('  %s\n' % name)
        handle.write('cells added %d\n' % len(new_cells))
        for register, count in sorted(cone_cells.items()):
            handle.write('  %d in the cones of %s\n' % (count, register))
        handle.write('cells removed %d\n' % len(removed))
    print(open(arguments.report).read())


def find_rewires(base, eco, cells, base_value, eco_value, held, new_flops, reached, changed, by_words, net_place,
                 bias):
    """Nets r of the ECO netlist that can stand in for base nets b at some of b's loads."""
    # the ECO netlist with every new register at 0 and at 1: a cone that only adds the new registers' terms
    # then equals a base net
    new_outputs = [eco.instances[eco.register[name]][1]['Q'] for name in new_flops]
    cofactors = []
    for words in (ZERO, ONE):
        forced = dict(bias)
        forced.update({net: words for net in new_outputs})
        cofactors.append(simulate(eco, held, forced))

    # base connectivity
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in base.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell['outputs']:
                loads[net].append((name, pin))
            elif base.kind(name) == 'logic':
                driver[net] = name
    compiled = {}

    def evaluate(name, value, overrides):
        master, pins = base.instances[name]
        words = {}
        for pin in cells[master]['inputs']:
            if pin in pins:
                words[pin] = overrides.get((name, pin), value.get(pins[pin], ZERO))
        result = {}
        for pin, function in cells[master]['outputs'].items():
            if pin in pins:
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(function)
                result[pins[pin]] = eval(compiled[(master, pin)], {'ZERO': ZERO, 'ONE': ONE}, {'v': words})
        return result

    def base_end(name, value, overrides):
        master, pins = base.instances[name]
        words = {pin: overrides.get((name, pin), value.get(pins.get(pin), ZERO)) for pin in cells[master]['inputs']}
        return eval(compile_function(cells[master]['ff']['next_state']), {'ZERO': ZERO, 'ONE': ONE}, {'v': words})

    def trial(overrides, value):
        """Words of the nets and ends that the overrides reach."""
        changed_nets = {}
        ends = set()
        pending = [instance for instance, pin in overrides]
        order = []
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            if base.kind(name) != 'logic':
                ends.add(name)
                continue
            order.append(name)
            master, pins = base.instances[name]
            for pin in cells[master]['outputs']:
                if pin in pins:
                    pending.extend(instance for instance, _ in loads[pins[pin]])
        # gates in an order where each comes after the gates of the set that drive it
        members = set(order)
        ranked = {}

        def rank(name):
            if name in ranked:
                return ranked[name]
            ranked[name] = 0
            master, pins = base.instances[name]
            best = 0
            for pin in cells[master]['inputs']:
                source = driver.get(pins.get(pin))
                if source in members:
                    best = max(best, rank(source) + 1)
            ranked[name] = best
            return best
        for name in order:
            rank(name)
        merged = dict(value)
        for name in sorted(order, key=lambda item: ranked[item]):
            result = evaluate(name, merged, overrides)
            merged.update(result)
            changed_nets.update(result)
        return merged, ends

    def end_words(name, merged, overrides):
        if base.kind(name) == 'flop':
            return base_end(name, merged, overrides), next_state(eco, eco.register[name.split('$')[0]], eco_value)
        return None

    rewires = []
    fixed = set()
    open_ends = set(changed)
    overrides = {}
    value = base_value
    # a pure new term t (0 or 1 with the new registers at 0 or 1) joins a base net b of an open end's cone
    # through one OR or AND gate; a join is kept when it mends patterns of some ends and harms none
    def mismatch(name, merged, trial_overrides):
        register = name.split('$')[0]
        if base.kind(name) != 'flop' or register not in eco.register:
            return None
        return base_end(name, merged, trial_overrides) ^ next_state(eco, eco.register[register], eco_value)

    def weight(words):
        return int(sum(bin(int(word)).count('1') for word in words))

    terms = []
    for net in reached:
        size = cone_size(eco, cells, net, reached, limit=10)
        if size > 6:
            continue
        for cofactor in cofactors:
            words = cofactor.get(net)
            if words is not None and key(words) in (key(ZERO), key(ONE)):
                terms.append((size, net, 'or' if key(words) == key(ZERO) else 'and'))
                break
    terms.sort()
    # nets whose every load leads only to open ends: a join there cannot harm another end
    cone_nets = set()
    for end in open_ends:
        pending = [base.instances[base.register[end]][1]['D']]
        while pending:
            net = pending.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            name = driver.get(net)
            if name is not None:
                master, pins = base.instances[name]
                pending.extend(pins[pin] for pin in cells[master]['inputs'] if pin in pins)
    end_instances = {base.register[end] for end in open_ends}
    exclusive = set(cone_nets)
    shrinking = True
    while shrinking:
        shrinking = False
        for net in list(exclusive):
            for name, pin in loads[net]:
                if name in end_instances:
                    continue
                if base.kind(name) != 'logic':
                    exclusive.discard(net)
                    shrinking = True
                    break
                master, pins = base.instances[name]
                if any(pins.get(output) not in exclusive for output in cells[master]['outputs'] if output in pins):
                    exclusive.discard(net)
                    shrinking = True
                    break

    merged_now = base_value
    initial_error = {}
    for end in open_ends:
        error = mismatch(base.register[end], base_value, {})
        initial_error[end] = 0 if error is None else weight(error)
    for end in sorted(open_ends):
        instance = base.register[end]
        for attempt in range(4):
            error = mismatch(instance, merged_now, overrides)
            if error is None or weight(error) == 0:
                break
            cone = []
            pending = [base.instances[instance][1]['D']]
            seen = set()
            while pending and len(cone) < 3000:
                net = pending.pop(0)
                if net in seen:
                    continue
                seen.add(net)
                cone.append(net)
                name = driver.get(net)
                if name is not None:
                    master, pins = base.instances[name]
                    pending.extend(pins[pin] for pin in cells[master]['inputs'] if pin in pins)
            best = None
            for size, net, operation in terms:
                term = eco_value[net]
                active = term if operation == 'or' else ~term
                if not any(active & error):
                    continue
                for base_net in cone:
                    if base_net not in driver or base_net not in exclusive:
                        continue
                    old_words = merged_now.get(base_net)
                    if old_words is None:
                        continue
                    flipped = (active & ~old_words) if operation == 'or' else (active & old_words)
                    if not any(flipped & error):
                        continue
                    joined = (old_words | term) if operation == 'or' else (old_words & term)
                    moved = {(name, pin): joined for name, pin in loads[base_net] if (name, pin) not in overrides}
                    if not moved:
                        continue
                    trial_overrides = dict(overrides)
                    trial_overrides.update(moved)
                    merged, ends = trial(trial_overrides, base_value)
                    before = 0
                    after = 0
                    harmless = True
                    for name in ends:
                        old_error = mismatch(name, merged_now, overrides)
                        new_error = mismatch(name, merged, trial_overrides)
                        if old_error is None or new_error is None or any(new_error & ~old_error):
                            harmless = False
                            break
                        before += weight(old_error)
                        after += weight(new_error)
                    if harmless and after < before:
                        best = (operation, net, base_net, list(moved), trial_overrides, merged)
                        break
                if best:
                    break
            if not best:
                break
            operation, net, base_net, moved_loads, overrides, merged_now = best
            rewires.append((operation, net, base_net, moved_loads))
    # an end is mended when its words differed and now agree; one whose words agreed from the start keeps
    # its whole cone, since the words cannot tell whether it changed
    for end in list(open_ends):
        error = mismatch(base.register[end], merged_now, overrides)
        if initial_error[end] > 0 and error is not None and weight(error) == 0:
            open_ends.discard(end)
            fixed.add(end)

    candidates = sorted(reached, key=lambda net: (cone_size(eco, cells, net, reached), net))
    for net in candidates:
        if not open_ends:
            break
        found = None
        for cofactor in cofactors:
            words = cofactor.get(net)
            if words is None:
                continue
            ones = int(sum(bin(int(word)).count('1') for word in words))
            if min(ones, 64 * WORDS - ones) < RARE:
                continue
            for base_net in by_words.get(key(words), []):
                if base_net in base.outputs:
                    continue
                moved = {(instance, pin): eco_value[net] for instance, pin in loads[base_net]}
                trial_overrides = dict(overrides)
                trial_overrides.update(moved)
                merged, ends = trial(trial_overrides, base_value)
                good = bool(ends)
                mended = set()
                for name in ends:
                    if base.kind(name) == 'flop':
                        register = name.split('$')[0]
                        if register not in eco.register:
                            good = False
                            break
                        if key(base_end(name, merged, trial_overrides)) != \
                                key(next_state(eco, eco.register[register], eco_value)):
                            good = False
                            break
                        if register in open_ends:
                            mended.add(register)
                    else:
                        good = False
                        break
                if good and mended:
                    found = (net, base_net, loads[base_net], trial_overrides, mended)
                    break
            if found:
                break
        if found:
            net, base_net, moved_loads, overrides, mended = found
            rewires.append(('take', net, base_net, list(moved_loads)))
            open_ends -= mended
            fixed |= mended

    return rewires, fixed


def cone_size(netlist, cells, net, reached, limit=50):
    """Gates of the ECO netlist that copying net's cone would take, counting only nets that new registers reach."""
    drivers = netlist.reached_drivers
    seen = set()
    pending = [net]
    while pending and len(seen) < limit:
        current = pending.pop()
        if current in seen or current not in reached:
            continue
        seen.add(current)
        name = drivers.get(current)
        if name is None:
            continue
        master, pins = netlist.instances[name]
        pending.extend(pins[pin] for pin in cells[master]['inputs'] if pin in pins)
    return len(seen)


def tcl_name(name):
    return '{%s}' % name


if __name__ == '__main__':
    main()
