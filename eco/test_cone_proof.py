#!/usr/bin/env python3
"""The patch's prover on small netlists: it proves equal functions and refutes a write enable that random
words take for equal, as the first ECO patch did (a decode that differs in one state of sixteen sources)."""
import sys

from cone_proof import Prover
from netlist_patch import WORDS, compile_function

CELLS = {
    'and2': {'inputs': ['A', 'B'], 'outputs': {'X': 'A&B'}, 'ff': None, 'latch': None, 'gate': None},
    'or2': {'inputs': ['A', 'B'], 'outputs': {'X': 'A|B'}, 'ff': None, 'latch': None, 'gate': None},
    'nand2': {'inputs': ['A', 'B'], 'outputs': {'Y': '!(A&B)'}, 'ff': None, 'latch': None, 'gate': None},
    'inv': {'inputs': ['A'], 'outputs': {'Y': '!A'}, 'ff': None, 'latch': None, 'gate': None},
    'dff': {'inputs': ['D', 'SCD', 'SCE', 'CLK'], 'outputs': {'Q': 'IQ'},
            'ff': {'next_state': '(SCE&SCD)|(!SCE&D)'}, 'latch': None, 'gate': None},
}


class Small:
    def __init__(self, inputs, instances):
        self.inputs = inputs
        self.outputs = []
        self.assigns = []
        self.instances = instances

    def kind(self, name):
        cell = CELLS[self.instances[name][0]]
        return 'flop' if cell['ff'] else 'logic'


def decode(width, prefix, bad):
    """An AND tree over width inputs; the bad one drops its last input."""
    instances = {}
    net = 'a0'
    for bit in range(1, width - (1 if bad else 0)):
        instances['%s%d' % (prefix, bit)] = ('and2', {'A': net, 'B': 'a%d' % bit, 'X': '%sn%d' % (prefix, bit)})
        net = '%sn%d' % (prefix, bit)
    return instances, net


def main():
    failures = []
    inputs = ['a%d' % bit for bit in range(16)] + ['scan_en']
    good_instances, good_net = decode(16, 'g', False)
    bad_instances, bad_net = decode(16, 'b', True)
    # the same function built as NAND and inverter
    other = {'o1': ('nand2', {'A': 'a0', 'B': 'a1', 'Y': 'o1n'}), 'o2': ('inv', {'A': 'o1n', 'Y': 'o2n'})}
    for bit in range(2, 16):
        other['o%d' % (bit + 1)] = ('and2', {'A': 'o%dn' % bit, 'B': 'a%d' % bit, 'X': 'o%dn' % (bit + 1)})
    first = Small(inputs, dict(good_instances))
    second = Small(inputs, dict(other, **bad_instances))
    prover = Prover(CELLS, ['scan_en'], compile_function, WORDS)
    cases = [
        ('equal decodes of different gates', prover.equal(first, good_net, second, 'o16n'), True),
        ('a decode short of one input', prover.equal(first, good_net, second, bad_net), False),
        ('a decode against a NAND of two of its inputs, as complements', prover.equal(first, good_net, second, 'o1n', True), False),
    ]
    # a register whose scan enable is held: its next state is its D input
    first.instances['r'] = ('dff', {'D': good_net, 'SCD': 'a3', 'SCE': 'scan_en', 'CLK': 'c', 'Q': 'rq'})
    second.instances['r'] = ('dff', {'D': 'o16n', 'SCD': 'a5', 'SCE': 'scan_en', 'CLK': 'c', 'Q': 'rq'})
    cases.append(('next states under a held scan enable',
                  prover.equal_literals(prover.next_state(first, 'r'), prover.next_state(second, 'r'), hold=True), True))
    cases.append(('the same next states with the scan enable free',
                  prover.equal_literals(prover.next_state(first, 'r'), prover.next_state(second, 'r')), False))
    # a constant 1 against an inverted scan enable, equal only with the scan enable held
    third = Small(inputs, {'t': ('inv', {'A': 'scan_en', 'Y': 'scan_en_n'})})
    fourth = Small(inputs, {'t1': ('or2', {'A': 'a0', 'B': 'a0_n', 'X': 'one'}),
                            't2': ('inv', {'A': 'a0', 'Y': 'a0_n'})})
    cases.append(('an inverted scan enable for a constant 1', prover.equal(third, 'scan_en_n', fourth, 'one'), False))
    cases.append(('the same with the scan enable held', prover.equal(third, 'scan_en_n', fourth, 'one', hold=True),
                  True))
    for name, result, expected in cases:
        print('%-50s %s (expected %s)' % (name, result, expected))
        if result is not expected:
            failures.append(name)
    if failures:
        print('FAIL %s' % ', '.join(failures))
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
