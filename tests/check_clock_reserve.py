#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print('FAIL %s' % message)
    sys.exit(1)


# liberty

def groups(text, start, end):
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
            if close == -1:
                raise ValueError('unbalanced group %s' % match.group(2))
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def own_text(body):
    while re.search(r'\{[^{}]*\}', body):
        body = re.sub(r'\{[^{}]*\}', '', body)
    return body


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        library = next(groups(text, 0, len(text)), None)
        if library is None:
            fail('no library group in %s' % path)
        default_fanout = attribute(own_text(text[library[2]:library[3]]), 'default_max_fanout')
        for kind, name, body_start, body_end in groups(text, library[2], library[3]):
            if kind != 'cell':
                continue
            body = text[body_start:body_end]
            cell = {'inputs': [], 'outputs': {}, 'clock_pins': set(), 'limit': {},
                    'sequential': False, 'gate': 'clock_gating_integrated_cell' in body}
            pins = []
            for sub_kind, sub_name, sub_start, sub_end in groups(text, body_start, body_end):
                if sub_kind == 'pin':
                    pins.append((sub_name, sub_start, sub_end))
                elif sub_kind == 'bus':
                    pins.extend((pin_name, pin_start, pin_end) for pin_kind, pin_name, pin_start, pin_end
                                in groups(text, sub_start, sub_end) if pin_kind == 'pin')
                elif sub_kind in ('ff', 'latch', 'statetable', 'memory'):
                    cell['sequential'] = True
            for pin_name, pin_start, pin_end in pins:
                own = own_text(text[pin_start:pin_end])
                direction = attribute(own, 'direction')
                if direction == 'input':
                    cell['inputs'].append(pin_name)
                    if attribute(own, 'clock') == 'true' or attribute(own, 'clock_gate_clock_pin') == 'true':
                        cell['clock_pins'].add(pin_name)
                elif direction == 'output':
                    cell['outputs'][pin_name] = (attribute(own, 'function') or '').replace(' ', '')
                    limit = attribute(own, 'max_fanout') or default_fanout
                    if limit is not None:
                        cell['limit'][pin_name] = float(limit)
            cells[name] = cell
    return cells


def passes_clock(cell, pin):
    """Output pin through which a clock on input pin goes on, for buffers, inverters and clock gates."""
    if cell['gate'] and pin in cell['clock_pins']:
        return next(iter(cell['outputs']), None)
    if len(cell['inputs']) == 1 and len(cell['outputs']) == 1 and not cell['sequential']:
        output, function = next(iter(cell['outputs'].items()))
        if re.sub(r'[()]', '', function) in (pin, '!' + pin, pin + "'"):
            return output
    return None


# def

def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    collecting = False
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END '):
                section = None
                collecting = False
                continue
            if section == 'components' and stripped.startswith('- '):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
            elif section == 'nets':
                if stripped.startswith('- '):
                    fields = stripped.split(None, 2)
                    current = fields[1]
                    nets[current] = []
                    collecting = True
                    stripped = fields[2] if len(fields) > 2 else ''
                if collecting:
                    cut = len(stripped)
                    for mark in ('+', ';'):
                        index = stripped.find(mark)
                        if index != -1 and index < cut:
                            cut = index
                            collecting = False
                    nets[current].extend(connection.findall(stripped[:cut]))
    if not masters or not nets:
        fail('%s has no components or no nets' % path)
    return masters, nets


def clock_trees(masters, nets, cells, clocks):
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    trees = {}
    for clock in clocks:
        root = pin_net.get(('PIN', clock))
        if root is None:
            fail('no net on port %s' % clock)
        leaves = []
        queue = [(root, ('PIN', clock), clock)]
        seen = set()
        while queue:
            net, driver, branch = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = [pin for pin in nets[net] if pin != driver]
            sinks = []
            for inst, pin in loads:
                if inst == 'PIN':
                    continue
                cell = cells.get(masters.get(inst))
                if cell is None:
                    fail('%s (%s) on clock net %s has no Liberty cell' % (inst, masters.get(inst), net))
                output = passes_clock(cell, pin)
                if output is not None:
                    if (inst, output) in pin_net:
                        queue.append((pin_net[(inst, output)], (inst, output), inst if cell['gate'] else branch))
                elif pin in cell['clock_pins']:
                    sinks.append(inst)
            if sinks:
                if driver[0] == 'PIN':
                    limit = None
                else:
                    limit = cells[masters[driver[0]]]['limit'].get(driver[1])
                    if limit is None:
                        fail('%s pin %s has no fanout limit in Liberty' % (masters[driver[0]], driver[1]))
                leaves.append({'net': net, 'driver': driver[0], 'branch': branch, 'loads': len(loads),
                               'sinks': sinks, 'limit': limit})
        trees[clock] = leaves
    return trees


def summary(leaves):
    free = [int(leaf['limit']) - leaf['loads'] for leaf in leaves if leaf['limit'] is not None]
    return {'leaves': len(leaves), 'sinks': sum(len(leaf['sinks']) for leaf in leaves),
            'free': sum(max(0, value) for value in free), 'fewest': min(free) if free else None,
            'over': sum(1 for value in free if value < 0), 'unlimited': sum(1 for leaf in leaves if leaf['limit'] is None)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--unit', action='append', default=[], help='NAME=PREFIX of the unit\'s register names')
    parser.add_argument('--reserve', type=int, default=0, help='free sinks that every leaf must keep')
    parser.add_argument('--base', help='DEF of the layout before the ECO, to report what it changed')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters, nets = read_def(args.def_path)
    trees = clock_trees(masters, nets, cells, args.clock)
    base_trees = None
    if args.base:
        base_masters, base_nets = read_def(args.base)
        base_trees = clock_trees(base_masters, base_nets, cells, args.clock)

    failed = []
    for clock in args.clock:
        leaves = trees[clock]
        if not leaves:
            failed.append('%s: no leaf found' % clock)
            continue
        total = summary(leaves)
        print('clock %s: leaves %d, sinks %d, free sinks %d, fewest free on a leaf %d, leaves over the limit %d'
              % (clock, total['leaves'], total['sinks'], total['free'], total['fewest'], total['over']))
        if total['unlimited']:
            failed.append('%s: %d leaves driven by the port' % (clock, total['unlimited']))
        fill = Counter(len(leaf['sinks']) for leaf in leaves)
        print('  sinks on a leaf: %s' % ', '.join('%d on %d' % (sinks, fill[sinks]) for sinks in sorted(fill)))
        branches = defaultdict(list)
        for leaf in leaves:
            branches[leaf['branch']].append(leaf)
        for branch in sorted(branches):
            if branch == clock:
                continue
            part = summary(branches[branch])
            print('  branch %s: leaves %d, sinks %d, free sinks %d, fewest free %d'
                  % (branch, part['leaves'], part['sinks'], part['free'], part['fewest']))
        for unit in args.unit:
            name, prefix = unit.split('=', 1)
            near = [leaf for leaf in leaves if any(sink.startswith(prefix) for sink in leaf['sinks'])]
            registers = sum(1 for leaf in leaves for sink in leaf['sinks'] if sink.startswith(prefix))
            if registers:
                part = summary(near)
                print('  %s: %d registers on %d leaves with %d free sinks' % (name, registers, part['leaves'], part['free']))
        if base_trees is not None:
            before = summary(base_trees[clock])
            print('  against the base: leaves %+d, sinks %+d, free sinks %+d'
                  % (total['leaves'] - before['leaves'], total['sinks'] - before['sinks'], total['free'] - before['free']))
        for leaf in leaves:
            if leaf['limit'] is None:
                continue
            spare = int(leaf['limit']) - leaf['loads']
            if spare < 0:
                failed.append('%s: %s drives %d loads, limit %d' % (clock, leaf['net'], leaf['loads'], leaf['limit']))
            elif spare < args.reserve:
                failed.append('%s: %s keeps %d free sinks, %d reserved' % (clock, leaf['net'], spare, args.reserve))
        if total['free'] < args.reserve * total['leaves']:
            failed.append('%s: %d free sinks on %d leaves, %d reserved' % (clock, total['free'], total['leaves'],
                                                                              args.reserve * total['leaves']))
    for message in failed[:20]:
        print('FAIL %s' % message)
    if len(failed) > 20:
        print('FAIL and %d more' % (len(failed) - 20))
    print('%s clock leaves: %d failed' % ('FAIL' if failed else 'PASS', len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
