#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_clock_reserve import clock_trees, passes_clock, read_def, read_liberty

SPARE = re.compile(r'^(.*)\.spare_(.+)_(\d+)$')
TIE = re.compile(r'^(.*)\.spare_tie_\d+_\d+$')


def fail(message):
    print('FAIL %s' % message)
    sys.exit(1)


def clean(name):
    return name.replace('\\', '')


def read_places(path):
    places = {}
    section = False
    place = re.compile(r'^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    units = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
            if stripped.startswith('COMPONENTS '):
                section = True
                continue
            if stripped.startswith('END COMPONENTS'):
                break
            if section and stripped.startswith('- '):
                match = place.match(stripped)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        fail('%s gives no distance units' % path)
    return places, units


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'MACRO':
                current = fields[1]
            elif current and len(fields) >= 4 and fields[0] == 'SIZE':
                sizes[current] = (float(fields[1]), float(fields[3]))
    if not sizes:
        fail('no macro sizes in %s' % ' '.join(paths))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--macro-lef', action='append', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--pool', action='append', required=True,
                        help='UNIT=REGISTER: a pool and the register whose reset its flops share')
    parser.add_argument('--source', action='append', required=True,
                        help='UNIT=NAME: the clock port, or the RTL instance of the clock gate, that must be the first '
                             'gate or port behind every spare flop of the pool')
    parser.add_argument('--tie-limit', type=int, default=8)
    parser.add_argument('--margin', type=float, default=1.5,
                        help='spares of each pool and type at least this many times those that a change used')
    parser.add_argument('--halo', type=float, default=15.0, help='um around an SRAM that holds no cell')
    parser.add_argument('--rows', type=float, default=15.12,
                        help='um beyond the halo at an SRAM\'s pin edge (south in R0, north in MX) that the '
                             'read-data registers take')
    parser.add_argument('--port-distance', type=float, default=3.78,
                        help='um that a spare keeps from a register joined to a port, one row: no spare takes a '
                             'port register\'s place or the site beside it')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    masters, nets = read_def(args.def_path)
    places, units = read_places(args.def_path)
    sizes = read_macro_sizes(args.macro_lef)
    trees = clock_trees(masters, nets, cells, args.clock)

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                continue
            cell = cells.get(masters.get(inst))
            if cell is not None and pin in cell['outputs']:
                driver[net] = (inst, pin)
        if net not in driver:
            ports = [pin for inst, pin in pins if inst == 'PIN']
            if ports:
                driver[net] = ('PIN', ports[0])

    def root(net, depth=0):
        """The port, register or gate at the start of a net, through buffers and inverters."""
        while depth < 64:
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == 'PIN':
                return source
            cell = cells[masters[inst]]
            if len(cell['inputs']) != 1 or cell['sequential'] or cell['gate']:
                return source
            net = pin_net.get((inst, cell['inputs'][0]))
            depth += 1
        return None

    def reaches_scan(net, depth=0):
        if depth > 16:
            return False
        for inst, pin in nets.get(net, []):
            if inst == 'PIN':
                if pin.startswith('scan_out'):
                    return True
                continue
            if pin == 'SCD':
                return True
            cell = cells.get(masters.get(inst))
            if cell and len(cell['inputs']) == 1 and len(cell['outputs']) == 1 and pin in cell['inputs'] \
                    and not cell['sequential']:
                output = next(iter(cell['outputs']))
                if (inst, output) in pin_net and reaches_scan(pin_net[(inst, output)], depth + 1):
                    return True
        return False

    def reset_source(inst):
        """The start of a register's reset; a tie cell (a register without reset) by its type."""
        source = root(pin_net.get((inst, 'RESET_B')))
        if source is not None and source[0] != 'PIN' and 'tie' in masters[source[0]]:
            return ('tie', masters[source[0]])
        return source

    def clock_source(net):
        """The first clock gate or port behind a clock net through buffers and inverters, and the cells passed."""
        passed = []
        while len(passed) < 64:
            source = driver.get(net)
            if source is None:
                return ('none', net or 'open'), passed
            inst, pin = source
            if inst == 'PIN':
                return source, passed
            cell = cells[masters[inst]]
            if cell['gate']:
                return ('gate', inst), passed
            inputs = [name for name in cell['inputs'] if passes_clock(cell, name) == pin]
            if len(inputs) != 1:
                return ('cell', inst), passed
            passed.append(inst)
            net = pin_net.get((inst, inputs[0]))
        return ('deep', net), passed

    def describe(source):
        kind, name = source
        if kind == 'PIN':
            return 'port %s' % name
        if kind == 'gate':
            return 'clock gate %s' % clean(name)
        if kind == 'none':
            return 'no driver of net %s' % clean(name)
        if kind == 'cell':
            return '%s, which is no buffer, inverter or clock gate' % clean(name)
        return 'a chain of over 64 cells at net %s' % clean(name)

    def named_source(name):
        ports = {pin for pins in nets.values() for inst, pin in pins if inst == 'PIN'}
        if name in ports:
            return ('PIN', name)
        gates = [inst for inst in masters if cells.get(masters[inst], {}).get('gate')
                 and (clean(inst) == name or clean(inst).startswith(name + '.'))]
        if len(gates) != 1:
            fail('%d clock gates in %s, not one' % (len(gates), name))
        return ('gate', gates[0])

    sink_leaf = {}
    for clock, leaves in trees.items():
        for leaf in leaves:
            for sink in leaf['sinks']:
                sink_leaf[sink] = (clock, leaf)

    def register(name):
        for inst in masters:
            plain = clean(inst)
            if plain == name or plain.startswith(name + '$'):
                return inst
        fail('no register %s' % name)

    sources = {}
    for spec in args.source:
        unit, name = spec.split('=', 1)
        sources[unit] = (name, named_source(name))
    pools = {}
    for spec in args.pool:
        unit, reference = spec.split('=', 1)
        if unit not in sources:
            fail('pool %s has no named clock source' % unit)
        pools[unit] = {'reference': reference, 'reset': reset_source(register(reference)),
                       'name': sources[unit][0], 'source': sources[unit][1]}
    for unit in sorted(set(sources) - set(pools)):
        fail('clock source of %s names no pool' % unit)

    failed = []
    tie_masters = {name for name in cells if 'tie' in name}
    tie_nets = {net for net, source in driver.items() if source[0] != 'PIN' and masters[source[0]] in tie_masters}

    # every tie cell, spare or not, keeps to the limit
    tie_loads = {}
    for net in tie_nets:
        inst = driver[net][0]
        tie_loads[inst] = len([pin for pin in nets[net] if pin != driver[net]])
    for inst, loads in sorted(tie_loads.items()):
        if loads > args.tie_limit:
            failed.append('tie cell %s drives %d loads, limit %d' % (clean(inst), loads, args.tie_limit))
    spare_ties = {inst: loads for inst, loads in tie_loads.items() if TIE.match(clean(inst))}
    print('tie cells %d, most loads on one %d (limit %d); tie cells of the spares %d, most loads %d'
          % (len(tie_loads), max(tie_loads.values(), default=0), args.tie_limit, len(spare_ties),
             max(spare_ties.values(), default=0)))

    spares = []
    for inst in masters:
        plain = clean(inst)
        match = SPARE.match(plain)
        if match and not TIE.match(plain) and masters[inst] not in tie_masters:
            spares.append((match.group(1), inst))
    if not spares:
        failed.append('the layout has no spare cells')

    # keep-outs: each SRAM with its halo and read-data rows, and the registers joined to ports
    keep_outs = []
    for inst, master in masters.items():
        if master in sizes:
            if inst not in places:
                failed.append('SRAM %s is not placed' % inst)
                continue
            x, y, orient = places[inst]
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            side = args.halo * units
            end = (args.halo + args.rows) * units
            south, north = (end, side) if orient == 'N' else (side, end)
            keep_outs.append((clean(inst), x - side, y - south, x + width * units + side, y + height * units + north))
    # registers whose data input or output is joined to a functional port, straight or through a port buffer
    port_registers = set()

    def data_registers(net):
        return [inst for inst, pin in nets.get(net, []) if inst != 'PIN' and pin in ('D', 'Q')
                and cells.get(masters.get(inst), {}).get('sequential') and inst in places]
    for net, pins in nets.items():
        if not any(inst == 'PIN' and not pin.startswith(('scan_', 'core_clk', 'ring_clk', 'core_rst', 'ring_rst'))
                   for inst, pin in pins):
            continue
        port_registers.update(data_registers(net))
        for inst, pin in pins:
            cell = cells.get(masters.get(inst)) if inst != 'PIN' else None
            if cell and len(cell['inputs']) == 1 and len(cell['outputs']) == 1 and not cell['sequential']:
                for other_pin in list(cell['inputs']) + list(cell['outputs']):
                    port_registers.update(data_registers(pin_net.get((inst, other_pin))))

    table = defaultdict(Counter)
    used_table = defaultdict(Counter)
    branches = defaultdict(Counter)
    depth = defaultdict(list)
    boxes = {}
    closest_port = None
    for unit, inst in sorted(spares):
        name = clean(inst)
        master = masters[inst]
        cell = cells.get(master)
        if unit not in pools:
            failed.append('%s lies outside the pools' % name)
            continue
        if cell is None:
            failed.append('%s (%s) has no Liberty cell' % (name, master))
            continue
        if inst not in places:
            failed.append('%s is not placed' % name)
            continue
        x, y, orient = places[inst]
        box = boxes.get(unit, [x, y, x, y])
        boxes[unit] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        for keep in keep_outs:
            if keep[1] <= x <= keep[3] and keep[2] <= y <= keep[4]:
                failed.append('%s lies in the keep-out of %s' % (name, keep[0]))
        for reg in port_registers:
            rx, ry, _ = places[reg]
            distance = math.hypot(rx - x, ry - y) / units
            if closest_port is None or distance < closest_port[0]:
                closest_port = (distance, name, clean(reg))
        inputs = [pin for pin in cell['inputs']]
        outputs = list(cell['outputs'])
        flop = 'CLK' in inputs
        if flop:
            data = pin_net.get((inst, 'D'))
            used = data not in tie_nets
            pool = pools[unit]
            if inst not in sink_leaf:
                failed.append('%s is on no clock leaf' % name)
            source, passed = clock_source(pin_net.get((inst, 'CLK')))
            branches[unit][describe(source)] += 1
            depth[(unit, describe(source))].append(len(passed))
            if source != pool['source']:
                failed.append('%s is clocked from %s through %d buffers and inverters, not from %s'
                              % (name, describe(source), len(passed), describe(pool['source'])))
            if data is None:
                failed.append('%s has an open D input' % name)
            if reset_source(inst) != pool['reset']:
                failed.append('%s has not the reset of %s' % (name, pool['reference']))
            enable = root(pin_net.get((inst, 'SCE')))
            if enable != ('PIN', 'scan_en'):
                failed.append('%s has not scan_en on its scan enable' % name)
            scan_in = root(pin_net.get((inst, 'SCD')))
            if scan_in is None or not ((scan_in[0] == 'PIN' and scan_in[1].startswith('scan_in'))
                                       or cells[masters[scan_in[0]]]['sequential']):
                failed.append('%s has no scan chain at its scan input' % name)
            if not reaches_scan(pin_net.get((inst, 'Q'))):
                failed.append('%s has no scan chain at its output' % name)
        else:
            held = [pin for pin in inputs if pin_net.get((inst, pin)) in tie_nets]
            driven = [pin for pin in outputs if len(nets.get(pin_net.get((inst, pin)), [])) > 1]
            used = len(held) < len(inputs) or bool(driven)
            if used:
                open_inputs = [pin for pin in inputs if pin_net.get((inst, pin)) is None]
                if open_inputs:
                    failed.append('%s is used with open inputs %s' % (name, ' '.join(open_inputs)))
            elif held != inputs:
                failed.append('%s is unused with inputs that no tie cell holds' % name)
        if not used and not flop:
            for pin in outputs:
                if len(nets.get(pin_net.get((inst, pin)), [])) > 1:
                    failed.append('%s is unused with its output %s on a net' % (name, pin))
        kind = 'flop' if flop else master
        table[unit][kind] += 1
        if used:
            used_table[unit][kind] += 1

    for unit in sorted(pools):
        total = sum(table[unit].values())
        used = sum(used_table[unit].values())
        box = boxes.get(unit)
        region = 'none' if box is None else 'x %.0f to %.0f um, y %.0f to %.0f um' % tuple(
            value / units for value in (box[0], box[2], box[1], box[3]))
        print('pool %s: %d spares, %d used, %d unused; region %s' % (unit, total, used, total - used, region))
        for kind in sorted(table[unit]):
            print('  %-22s %4d  used %4d  unused %4d' % (kind, table[unit][kind], used_table[unit][kind],
                                                         table[unit][kind] - used_table[unit][kind]))
            if table[unit][kind] < args.margin * used_table[unit][kind]:
                failed.append('pool %s holds %d %s, under %.1f times the %d used' % (
                    unit, table[unit][kind], kind, args.margin, used_table[unit][kind]))
        for branch, count in sorted(branches[unit].items()):
            print('  spare flops from %s: %d (named source %s; buffers and inverters on the way %d to %d)'
                  % (branch, count, pools[unit]['name'], min(depth[(unit, branch)]), max(depth[(unit, branch)])))
        if total == 0:
            failed.append('pool %s has no spares' % unit)
    if closest_port is not None:
        print('nearest register joined to a port: %.1f um, from %s to %s' % closest_port)
        if closest_port[0] < args.port_distance:
            failed.append('%s lies %.1f um from the port register %s, within %.1f um' % (
                closest_port[1], closest_port[0], closest_port[2], args.port_distance))
    for message in failed[:30]:
        print('FAIL %s' % message)
    if len(failed) > 30:
        print('FAIL and %d more' % (len(failed) - 30))
    print('%s spare pool: %d failed' % ('FAIL' if failed else 'PASS', len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
