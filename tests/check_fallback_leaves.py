#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_clock_reserve import clock_trees, read_def, read_liberty

SPARE_FLOP = re.compile(r'.*\.spare_flop_\d+$')


def read_places(path):
    places = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = True
                continue
            if stripped.startswith('END COMPONENTS'):
                break
            if not section:
                continue
            if stripped.startswith('- '):
                current = stripped.split()[1]
            match = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', stripped)
            if match and current is not None:
                places[current] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if not places:
        print('FAIL %s has no placed components' % path)
        sys.exit(1)
    return places


class Layout:
    def __init__(self, path, cells):
        self.masters, self.nets = read_def(path)
        self.places = read_places(path)
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == 'PIN':
                    if not net.startswith('scan_out'):
                        self.driver.setdefault(net, (inst, pin))
                elif pin in self.cell(inst)['outputs']:
                    self.driver[net] = (inst, pin)

    def cell(self, inst):
        cell = self.cells.get(self.masters.get(inst))
        if cell is None:
            print('FAIL %s (%s) has no Liberty cell' % (inst, self.masters.get(inst)))
            sys.exit(1)
        return cell

    def is_register(self, inst):
        cell = self.cell(inst)
        return cell['sequential'] and not cell['gate'] and 'SCD' in cell['inputs']

    def is_repeater(self, inst):
        cell = self.cell(inst)
        if len(cell['inputs']) != 1 or len(cell['outputs']) != 1 or cell['sequential']:
            return False
        return re.sub(r'[()]', '', list(cell['outputs'].values())[0]) in (cell['inputs'][0], '!' + cell['inputs'][0])

    def scan_source(self, net):
        """The register or port that drives a scan input's net, through buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == 'PIN':
                return driver
            if self.is_repeater(inst):
                net = self.pin_net.get((inst, self.cell(inst)['inputs'][0]))
                continue
            return driver if self.is_register(inst) else None
        return None

    def chains(self):
        """Registers of each chain, from its scan output back to its scan input."""
        found = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != 'PIN' or not pin.startswith('scan_out'):
                    continue
                members = []
                source = self.scan_source(net)
                while source is not None and source[0] != 'PIN' and len(members) <= len(self.masters):
                    members.append(source[0])
                    source = self.scan_source(self.pin_net.get((source[0], 'SCD')))
                start = source[1] if source is not None else None
                found[pin] = (start, members)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='the fallback layout')
    parser.add_argument('--base', required=True, help='the base layout that holds the spare flops')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clock', action='append', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Layout(args.def_path, cells)
    base = Layout(args.base, cells)
    trees = clock_trees(layout.masters, layout.nets, cells, args.clock)
    base_trees = clock_trees(base.masters, base.nets, cells, args.clock)
    failed = []

    # leaves of both clocks against the fanout limit
    leaf_of = {}
    domain = {}
    for clock in args.clock:
        leaves = trees[clock]
        if not leaves:
            failed.append('%s: no leaf found' % clock)
            continue
        for leaf in leaves:
            for sink in leaf['sinks']:
                leaf_of[sink] = leaf
                domain[sink] = clock
            if leaf['limit'] is None:
                failed.append('%s: %s is driven by the port' % (clock, leaf['net']))
            elif leaf['loads'] > leaf['limit']:
                failed.append('%s: %s drives %d loads, limit %d' % (clock, leaf['net'], leaf['loads'], leaf['limit']))
        print('clock %s: leaves %d, sinks %d, most loads on a leaf %d'
              % (clock, len(leaves), sum(len(leaf['sinks']) for leaf in leaves), max(leaf['loads'] for leaf in leaves)))
    base_leaf_of = {}
    for clock in args.clock:
        for leaf in base_trees[clock]:
            for sink in leaf['sinks']:
                base_leaf_of[sink] = leaf

    # new registers against the spare flops that the fallback took
    new_registers = sorted(inst for inst in layout.masters if inst not in base.masters and layout.is_register(inst))
    gone_spares = {base.places[inst][:2]: inst for inst in base.masters
                   if SPARE_FLOP.match(inst.replace('\\', '')) and inst not in layout.masters and inst in base.places}
    chains = layout.chains()
    chain_of = {}
    for port, (start, members) in chains.items():
        if start is None:
            failed.append('chain to %s does not start at a scan input' % port)
        for member in members:
            chain_of[member] = port
    print('new registers %d, spare flops taken %d, scan chains %d' % (len(new_registers), len(gone_spares), len(chains)))
    if not new_registers:
        failed.append('no new register in %s' % args.def_path)

    # a spare's scan neighbour may be a spare that the fallback also replaced
    replaced = {}
    for register in new_registers:
        place = layout.places.get(register)
        if place and place[:2] in gone_spares:
            replaced[gone_spares[place[:2]]] = register

    def in_layout(pin):
        return (replaced.get(pin[0], pin[0]), pin[1])

    for register in new_registers:
        place = layout.places.get(register)
        spare = gone_spares.get(place[:2]) if place else None
        if spare is None:
            failed.append('%s is not in the place of a spare flop that the fallback took' % register)
            continue
        if base.places[spare][2] != place[2]:
            failed.append('%s is in the place of %s, turned %s from %s' % (register, spare, place[2], base.places[spare][2]))
        leaf = leaf_of.get(register)
        base_leaf = base_leaf_of.get(spare)
        if leaf is None or base_leaf is None:
            failed.append('%s or its spare %s is on no clock leaf' % (register, spare))
            continue
        if leaf['net'] != base_leaf['net'] or leaf['driver'] != base_leaf['driver']:
            failed.append('%s is on leaf %s, its spare %s on %s' % (register, leaf['net'], spare, base_leaf['net']))
        if leaf['branch'] != base_leaf['branch']:
            failed.append('%s is on branch %s, its spare %s on %s' % (register, leaf['branch'], spare, base_leaf['branch']))
        scan_driver = base.driver.get(base.pin_net.get((spare, 'SCD')))
        if scan_driver is None or layout.driver.get(layout.pin_net.get((register, 'SCD'))) != in_layout(scan_driver):
            failed.append('%s has not the scan input of %s' % (register, spare))
        output = layout.pin_net.get((register, 'Q'))
        for load in base.nets.get(base.pin_net.get((spare, 'Q')), []):
            if load[0] != spare and layout.pin_net.get(in_layout(load)) != output:
                failed.append('%s does not drive %s/%s, the scan load of %s' % (register, load[0], load[1], spare))
        port = chain_of.get(register)
        if port is None:
            failed.append('%s is in no scan chain' % register)
            continue
        others = {domain.get(member) for member in chains[port][1]}
        if others != {domain.get(register)}:
            failed.append('%s (%s) is in the chain to %s, which holds registers of %s'
                          % (register, domain.get(register), port, ', '.join(sorted(str(other) for other in others))))
        print('  %s: place, leaf %s (%s) and link of %s, chain to %s'
              % (register.replace('\\', ''), leaf['net'], leaf['branch'], spare.replace('\\', ''), port))

    for message in failed[:20]:
        print('FAIL %s' % message)
    if len(failed) > 20:
        print('FAIL and %d more' % (len(failed) - 20))
    print('%s fallback leaves: %d failed' % ('FAIL' if failed else 'PASS', len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
