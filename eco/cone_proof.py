"""Proofs that nets of two gate netlists compute the same function of their sources.

Sources are register and latch outputs, clock-gate outputs, memory outputs, input ports and
undriven nets; they pair across netlists by the labels that the patch's simulation gives them
(a register by its name without the synthesis suffix). Held inputs are 0. Each gate becomes
clauses from its Liberty function's truth table, so that two nets are equal when the SAT solver
finds no assignment of the sources under which they differ. A proof that runs out of its
conflict budget is undecided, and an undecided proof is never taken for equality.

Held inputs (scan_en) are free unless a proof asks to hold them at 0: a net taken from the
base must equal its ECO net in every mode, since a base net that only equals it with scan_en
at 0 (an inverted scan enable for a constant 1, say) breaks scan shift; the registers' next
states are compared in functional mode, as the sign-off's equivalence check does.
"""
import re

import numpy as np
from pysat.solvers import Solver

CONSTANTS = {'1\'b0': False, '1\'h0': False, '1\'b1': True, '1\'h1': True}


class Prover:
    def __init__(self, cells, held, compile_function, words, conflicts=100000):
        self.cells = cells
        self.held = sorted(held)
        self.compile_function = compile_function
        self.words = words
        self.conflicts = conflicts
        self.solver = Solver(name='glucose4')
        self.count = 0
        self.true = self.new()
        self.solver.add_clause([self.true])
        self.sources = {}
        self.tables = {}
        self.netlists = {}
        self.undecided = 0

    def new(self):
        self.count += 1
        return self.count

    def table(self, master, function_key, function, inputs):
        """Rows of a function over its inputs: bit r of the result is its value for input row r."""
        key = (master, function_key)
        if key not in self.tables:
            compiled = self.compile_function(function)
            patterns = {}
            for index, pin in enumerate(inputs):
                word = 0
                for row in range(1 << len(inputs)):
                    if (row >> index) & 1:
                        word |= 1 << row
                patterns[pin] = np.full(self.words, np.uint64(word), dtype=np.uint64)
            zero = np.zeros(self.words, dtype=np.uint64)
            result = eval(compiled, {'ZERO': zero, 'ONE': ~zero}, {'v': patterns})
            self.tables[key] = int(result[0])
        return self.tables[key]

    def gate(self, output, inputs, truth):
        for row in range(1 << len(inputs)):
            clause = [-variable if (row >> index) & 1 else variable for index, variable in enumerate(inputs)]
            clause.append(output if (truth >> row) & 1 else -output)
            self.solver.add_clause(clause)

    def index(self, netlist):
        """Drivers and source labels of a netlist's nets, made once."""
        state = self.netlists.get(id(netlist))
        if state is not None:
            return state
        cells = self.cells
        labels = {}
        drivers = {}
        for port in netlist.inputs:
            labels[port] = 'port:' + port
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(name)
            if kind in ('flop', 'latch', 'macro', 'gate'):
                for pin, net in pins.items():
                    if kind == 'macro' and not pin.startswith(('A_DOUT', 'B_DOUT')):
                        continue
                    if kind != 'macro' and pin not in cells[master]['outputs']:
                        continue
                    labels[net] = 'source:%s/%s' % (name.split('$')[0], pin)
            elif kind == 'logic':
                for pin in cells[master]['outputs']:
                    if pin in pins:
                        drivers[pins[pin]] = (name, pin)
        for left, right in netlist.assigns:
            drivers[left] = ('assign', right)
        state = {'labels': labels, 'drivers': drivers, 'variables': {}}
        self.netlists[id(netlist)] = state
        return state

    def source(self, label):
        if label is None:
            return -self.true
        if label not in self.sources:
            self.sources[label] = self.new()
        return self.sources[label]

    def variable(self, netlist, net):
        """The literal of a net, with the clauses of its cone added on first use."""
        state = self.index(netlist)
        variables = state['variables']
        if net in variables:
            return variables[net]
        labels = state['labels']
        drivers = state['drivers']
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in variables:
                stack.pop()
                continue
            if current in CONSTANTS:
                variables[current] = self.true if CONSTANTS[current] else -self.true
                stack.pop()
                continue
            if current in labels:
                variables[current] = self.source(labels[current])
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                variables[current] = self.source('undriven:' + current)
                stack.pop()
                continue
            if driver[0] == 'assign':
                if driver[1] in variables:
                    variables[current] = variables[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            inputs = [input_pin for input_pin in self.cells[master]['inputs'] if input_pin in pins]
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in variables]
            if missing:
                # a net that its own cone needs is a combinational loop, which would grow the stack for ever
                looped = [other for other in missing if other in expanding]
                if looped:
                    raise ValueError('combinational loop in the cone of %s: %s needs %s' % (net, current, looped[0]))
                expanding.add(current)
                stack.extend(missing)
                continue
            for output_pin, function in self.cells[master]['outputs'].items():
                if output_pin not in pins:
                    continue
                literal = self.new()
                truth = self.table(master, output_pin, function, inputs)
                self.gate(literal, [variables[pins[input_pin]] for input_pin in inputs], truth)
                variables[pins[output_pin]] = literal
            stack.pop()
        return variables[net]

    def next_state(self, netlist, name):
        """The literal of a register's next value, from its Liberty next-state function."""
        state = self.index(netlist)
        key = ('next', name)
        if key in state['variables']:
            return state['variables'][key]
        master, pins = netlist.instances[name]
        function = self.cells[master]['ff']['next_state']
        named = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function))
        inputs = [pin for pin in self.cells[master]['inputs'] if pin in named]
        # an open input reads 0, as in the patch's simulation
        literals = [self.variable(netlist, pins[pin]) if pin in pins else -self.true for pin in inputs]
        literal = self.new()
        self.gate(literal, literals, self.table(master, 'next_state', function, inputs))
        state['variables'][key] = literal
        return literal

    def equal_literals(self, first, second, inverted=False, hold=False):
        """True when proved equal (or complementary), False when a difference was found, None when undecided;
        with hold, only in the states where the held inputs are 0."""
        if inverted:
            second = -second
        if first == second:
            return True
        if first == -second:
            return False
        differ = self.new()
        self.solver.add_clause([-differ, first, second])
        self.solver.add_clause([-differ, -first, -second])
        self.solver.conf_budget(self.conflicts)
        assumptions = [differ]
        if hold:
            assumptions += [-self.source('port:' + port) for port in self.held]
        result = self.solver.solve_limited(assumptions=assumptions)
        self.solver.add_clause([-differ])
        if result is None:
            self.undecided += 1
            return None
        return not result

    def equal(self, first_netlist, first_net, second_netlist, second_net, inverted=False, hold=False):
        return self.equal_literals(self.variable(first_netlist, first_net),
                                   self.variable(second_netlist, second_net), inverted, hold)
