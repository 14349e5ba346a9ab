#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import tempfile
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


# LIBERTY
# Each cell keeps its pin directions, the function of each output, and its
# role: flop, integrated clock gate, or combinational. Buses of the SRAM
# views are kept as one pin with a direction.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = False
        self.gate = False
        self.clock_pin = None
        self.test_pins = set()

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error.strerror}')
    with handle:
        for line in handle:
            line = line.split('/*')[0]
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(name.strip(), Cell(name.strip()))
                elif kind in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = name.strip()
                elif kind == 'ff' and cell is not None and 'test_cell' not in stack:
                    cell.flop = True
            elif '{' in line:
                stack.append('other')
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == 'clock_gating_integrated_cell':
                        cell.gate = True
                    elif key == 'clocked_on' and stack[-1] == 'ff' and 'test_cell' not in stack:
                        cell.clock_pin = value.strip()
                    elif pin is not None and len(stack) == 3:
                        if key == 'direction':
                            cell.directions[pin] = value.strip()
                        elif key == 'function':
                            cell.functions[pin] = value.strip()
                        elif key == 'clock_gate_clock_pin' and value == 'true':
                            cell.clock_pin = pin
                        elif key == 'signal_type' and value.startswith('test_'):
                            cell.test_pins.add(pin)
            for _ in range(line.count('}')):
                if not stack:
                    break
                kind = stack.pop()
                if kind in ('pin', 'bus') and len(stack) == 2:
                    pin = None
                elif kind == 'cell' and len(stack) == 1:
                    cell = None
    return cells


# BOOLEAN FUNCTIONS
# A Liberty function is evaluated on integers used as bit vectors, one bit
# for each row of a truth table.
TOKEN = re.compile(r'\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))')


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('constant', int(constant)))
        elif symbol.strip():
            tokens.append(('symbol', symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (('symbol', '+'), ('symbol', '|')):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ('symbol', '^'):
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            kind, value = peek()
            if (kind, value) in (('symbol', '*'), ('symbol', '&')):
                take()
            elif not (kind in ('name', 'constant') or (kind, value) in (('symbol', '('), ('symbol', '!'))):
                return node
            node = ('and', node, parse_not())

    def parse_not():
        if peek() == ('symbol', '!'):
            take()
            return ('not', parse_not())
        node = parse_atom()
        while peek() == ('symbol', "'"):
            take()
            node = ('not', node)
        return node

    def parse_atom():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == 'name':
            return ('pin', value)
        if kind == 'constant':
            return ('constant', value)
        if (kind, value) == ('symbol', '('):
            node = parse_or()
            if take() != ('symbol', ')'):
                raise NetlistError(f'unbalanced function "{text}"')
            return node
        raise NetlistError(f'unread function "{text}"')

    tree = parse_or()
    if position != len(tokens):
        raise NetlistError(f'unread function "{text}"')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'constant':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask & ~evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def python_expression(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return pins[tree[1]]
    if kind == 'constant':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f'(M ^ {python_expression(tree[1], pins)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_expression(tree[1], pins)} {operator} {python_expression(tree[2], pins)})'


def variable_pattern(index, count):
    """Truth-table column of variable index among count variables."""
    rows = 1 << count
    block = 1 << index
    unit = ((1 << block) - 1) << block
    pattern = 0
    for start in range(0, rows, 2 * block):
        pattern |= unit << start
    return pattern


class Function:
    """One output of a combinational cell: truth table and symmetric pins."""

    def __init__(self, cell, output):
        self.inputs = sorted(cell.inputs)
        tree = parse_function(cell.functions[output])
        count = len(self.inputs)
        self.mask = (1 << (1 << count)) - 1
        columns = {pin: variable_pattern(index, count) for index, pin in enumerate(self.inputs)}
        self.tree = tree
        self.table = evaluate(tree, columns, self.mask)
        self.identity = self.inverting = False
        if count == 1:
            self.identity = self.table == columns[self.inputs[0]]
            self.inverting = self.table == self.mask & ~columns[self.inputs[0]]
        # Pins that can be swapped without a change of function form groups.
        self.groups = list(range(count))
        for first in range(count):
            for second in range(first + 1, count):
                swapped = dict(columns)
                swapped[self.inputs[first]], swapped[self.inputs[second]] = \
                    columns[self.inputs[second]], columns[self.inputs[first]]
                if evaluate(tree, swapped, self.mask) == self.table:
                    self.groups[second] = self.groups[first]


# VERILOG
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)')
INSTANCE = re.compile(r'^(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)$', re.S)
ASSIGN = re.compile(r'^assign\s+(.+?)\s*=\s*(.+)$', re.S)
DECLARATION = re.compile(r'^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$', re.S)
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return re.sub(r'\s+', '', text)


def split_names(text):
    """Names of a concatenation or a list, escaped names kept whole."""
    names = []
    for match in re.finditer(r'\\\S+|[^\s,]+', text):
        names.append(net_name(match.group(0)))
    return names


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.constants = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_netlist(path, cells):
    netlist = Netlist(path)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = re.findall(r'\bmodule\s+(' + IDENTIFIER + r')', text)
    if len(modules) != 1:
        raise NetlistError(f'{path}: expected one flat module, found {len(modules)}')
    if not re.search(r'\bendmodule\b', text):
        raise NetlistError(f'{path}: module {modules[0]} has no endmodule')
    netlist.module = modules[0]
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]

    # STATEMENTS
    # Escaped names end at white space, so a semicolon inside one is no end.
    statements = []
    start = position = 0
    while position < len(body):
        character = body[position]
        if character == '\\':
            position = re.compile(r'\S*').match(body, position).end()
            continue
        if character == ';':
            statements.append(body[start:position].strip())
            start = position + 1
        position += 1
    if body[start:].strip():
        raise NetlistError(f'{path}: text after the last statement: {body[start:].strip()[:80]}')

    for statement in statements:
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, width, high, low, names = declaration.groups()
            if kind not in ('input', 'output', 'inout'):
                continue
            for name in split_names(names):
                if width:
                    high, low = int(high), int(low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f'{name}[{bit}]'] = kind
                else:
                    netlist.ports[name] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = (net_name(side) for side in assign.groups())
            constant = CONSTANT.match(source)
            if constant:
                netlist.constants[target] = int(constant.group(1))
            elif "'" in source or '{' in source:
                raise NetlistError(f'{path}: unread assign: {statement[:120]}')
            else:
                netlist.aliases[target] = source
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f'{path}: unread statement: {statement[:120]}')
        master, name, connections = instance.groups()
        name = net_name(name)
        cell = cells.get(master)
        if cell is None:
            raise NetlistError(f'{path}: {name} is a {master}, which no Liberty file holds')
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if not expression:
                continue
            if expression.startswith('{'):
                bits = split_names(expression.strip('{} '))
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net_name(expression)
        netlist.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = cell.directions.get(pin.split('[')[0])
            if direction is None:
                raise NetlistError(f'{path}: {name} connects {pin}, which {master} lacks')
            if direction == 'output':
                if net in netlist.drivers:
                    raise NetlistError(f'{path}: net {net} has two drivers')
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for net in list(netlist.aliases):
        if net in netlist.drivers:
            raise NetlistError(f'{path}: net {net} is driven and assigned')
    return netlist


# CANONICAL FORM
# Every net gets a number that stands for its logic as a function of named
# leaves: register and clock-gate outputs, macro outputs, input ports and
# constants. Buffers and pairs of inverters are looked through, and the
# inputs of a cell that can be swapped are sorted, so that two nets with the
# same number compute the same function. Both netlists share the numbering.
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def register_name(instance):
    return REGISTER_SUFFIX.sub('', instance)


class Canon:
    def __init__(self, cells):
        self.cells = cells
        self.keys = {}
        self.nodes = []
        self.functions = {}

    def number(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.nodes)
            self.nodes.append(key)
        return self.keys[key]

    def function(self, master, output):
        if (master, output) not in self.functions:
            self.functions[master, output] = Function(self.cells[master], output)
        return self.functions[master, output]

    def leaf(self, netlist, net):
        """Key of the leaf that drives net, or None behind a combinational cell."""
        net = netlist.resolve(net)
        if net in netlist.constants:
            return ('constant', netlist.constants[net])
        driver = netlist.drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) in ('input', 'inout'):
                return ('port', net)
            return ('undriven', net)
        instance, pin = driver
        master = netlist.instances[instance][0]
        cell = self.cells[master]
        if cell.flop:
            return ('register', register_name(instance), pin)
        if cell.gate:
            return ('gate', instance, pin)
        if not cell.functions.get(pin):
            return ('macro', instance, pin)
        function = self.function(master, pin)
        if not function.inputs:
            return ('constant', 1 if function.table else 0)
        return None

    def of_nets(self, netlist, memo, roots):
        """Numbers of the roots, filling memo for every net of their cones."""
        visiting = set()
        for root in roots:
            stack = [(netlist.resolve(root), False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                if not expanded:
                    leaf = self.leaf(netlist, net)
                    if leaf is not None:
                        memo[net] = self.number(leaf)
                        continue
                    visiting.add(net)
                    stack.append((net, True))
                    instance, pin = netlist.drivers[net]
                    master, pins = netlist.instances[instance]
                    for input_pin in self.function(master, pin).inputs:
                        source = netlist.resolve(pins.get(input_pin, ''))
                        if source in visiting:
                            raise NetlistError(f'{netlist.path}: combinational loop through {source}')
                        if source and source not in memo:
                            stack.append((source, False))
                    continue
                visiting.discard(net)
                memo[net] = self.combine(netlist, memo, net)
        return [memo[netlist.resolve(root)] for root in roots]

    def combine(self, netlist, memo, net):
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        function = self.function(master, pin)
        inputs = []
        for input_pin in function.inputs:
            source = netlist.resolve(pins.get(input_pin, ''))
            inputs.append(memo[source] if source else self.number(('undriven', f'{instance}/{input_pin}')))
        if function.identity:
            return inputs[0]
        if function.inverting:
            child = self.nodes[inputs[0]]
            return child[1] if child[0] == 'not' else self.number(('not', inputs[0]))
        ordered = list(inputs)
        for group in set(function.groups):
            slots = [index for index, owner in enumerate(function.groups) if owner == group]
            for slot, value in zip(slots, sorted(inputs[index] for index in slots)):
                ordered[slot] = value
        return self.number(('cell', len(function.inputs), function.table, tuple(ordered)))


# PROOF
# Synthesis maps unchanged logic differently where its timing moved, so
# cones that differ in form are compared by function: both netlists are
# simulated on random leaf values, and the endpoints whose signatures agree
# are proven with the open AIG tools in a miter of one output per endpoint.
# An output that the prover reduces to constant 0 is an equal endpoint, and
# every other one counts as changed.
class Miter:
    def __init__(self, canon, width=1024, conflicts=20000):
        self.canon = canon
        self.conflicts = conflicts
        self.width = width
        self.mask = (1 << width) - 1
        self.children = {}
        self.function = {}
        self.signature = {}

    def node(self, netlist, tag, net):
        net = netlist.resolve(net)
        leaf = self.canon.leaf(netlist, net) if net else ('undriven', '')
        return ('leaf',) + leaf if leaf is not None else (tag, net)

    def add(self, netlist, tag, roots):
        stack = [self.node(netlist, tag, root) for root in roots]
        while stack:
            node = stack[-1]
            if node in self.signature:
                stack.pop()
                continue
            if node[0] == 'leaf':
                stack.pop()
                if node[1] == 'constant':
                    self.signature[node] = self.mask if node[2] else 0
                else:
                    self.signature[node] = random.Random(repr(node)).getrandbits(self.width)
                continue
            if node not in self.children:
                instance, pin = netlist.drivers[node[1]]
                master, pins = netlist.instances[instance]
                function = self.canon.function(master, pin)
                self.function[node] = function
                self.children[node] = [self.node(netlist, tag, pins.get(input_pin, ''))
                                       for input_pin in function.inputs]
            missing = [child for child in self.children[node] if child not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values = dict(zip(self.function[node].inputs, (self.signature[child] for child in self.children[node])))
            self.signature[node] = evaluate(self.function[node].tree, values, self.mask)
        return [self.node(netlist, tag, root) for root in roots]

    def leaves(self, node):
        found = set()
        seen = set()
        stack = [node]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top[0] == 'leaf':
                if top[1] != 'constant':
                    found.add(top)
                continue
            stack.extend(self.children[top])
        return found

    def compile(self, pairs):
        """A function of the leaf values that gives first XOR second of each pair."""
        order = []
        seen = set()
        for root in [node for pair in pairs for node in pair]:
            stack = [(root, False)]
            while stack:
                node, expanded = stack.pop()
                if node in seen and not expanded:
                    continue
                if expanded:
                    order.append(node)
                    continue
                seen.add(node)
                stack.append((node, True))
                stack.extend((child, False) for child in self.children.get(node, []) if child not in seen)
        leaves = sorted(node for node in order if node[0] == 'leaf' and node[1] != 'constant')
        names = {node: f'x{index}' for index, node in enumerate(order)}
        last_use = {}
        for position, node in enumerate(order):
            for child in self.children.get(node, []):
                last_use[child] = position
        for first, second in pairs:
            last_use[first] = last_use[second] = len(order)
        lines = [f'def cones({", ".join(names[leaf] for leaf in leaves)}):']
        for position, node in enumerate(order):
            if node[0] == 'leaf':
                if node[1] == 'constant':
                    lines.append(f'    {names[node]} = {"M" if node[2] else "0"}')
            else:
                pins = dict(zip(self.function[node].inputs, (names[child] for child in self.children[node])))
                lines.append(f'    {names[node]} = {python_expression(self.function[node].tree, pins)}')
            done = [names[child] for child in set(self.children.get(node, [])) if last_use.get(child) == position]
            if done:
                lines.append(f'    del {", ".join(done)}')
        lines.append(f'    return [{", ".join(f"{names[a]} ^ {names[b]}" for a, b in pairs)}]')
        return '\n'.join(lines), leaves

    def exhaustive(self, pairs, low=20):
        """For each pair, whether its nodes agree on every value of their leaves."""
        code, leaves = self.compile(pairs)
        low = min(low, len(leaves))
        mask = (1 << (1 << low)) - 1
        scope = {'M': mask}
        exec(code, scope)
        cones = scope['cones']
        values = [variable_pattern(index, low) for index in range(low)]
        agree = [True] * len(pairs)
        for chunk in range(1 << (len(leaves) - low)):
            high = [mask if (chunk >> index) & 1 else 0 for index in range(len(leaves) - low)]
            for index, difference in enumerate(cones(*values, *high)):
                if difference:
                    agree[index] = False
            if not any(agree):
                break
        return agree

    def prove(self, pairs, folder, prover):
        """Indices of the pairs that the prover shows equal."""
        names = {}

        def name(node):
            if node not in names:
                names[node] = f'n{len(names)}'
            return names[node]

        lines = []
        inputs = []
        for node in self.signature:
            if node[0] != 'leaf':
                continue
            if node[1] == 'constant':
                lines.append(f'.names {name(node)}' + ('\n1' if node[2] else ''))
            else:
                inputs.append(name(node))
        for node, function in self.function.items():
            children = [name(child) for child in self.children[node]]
            lines.append(f'.names {" ".join(children)} {name(node)}')
            count = len(children)
            for row in range(1 << count):
                if (function.table >> row) & 1:
                    lines.append(''.join('1' if (row >> index) & 1 else '0' for index in range(count)) + ' 1')
        outputs = []
        for index, (first, second) in enumerate(pairs):
            output = f'e{index}'
            outputs.append(output)
            lines.append(f'.names {name(first)} {name(second)} {output}\n10 1\n01 1')
        miter = os.path.join(folder, 'miter.blif')
        result = os.path.join(folder, 'proven.blif')
        with open(miter, 'w') as handle:
            handle.write('.model miter\n.inputs ' + ' '.join(inputs) + '\n')
            handle.write('.outputs ' + ' '.join(outputs) + '\n')
            handle.write('\n'.join(lines) + '\n.end\n')
        script = f'read_blif {miter}; strash; dc2; ifraig; fraig -C 10000; write_blif {result}'
        run = subprocess.run([prover, '-c', script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise NetlistError(f'the prover failed: {(run.stdout + run.stderr).strip()[-400:]}')
        verdicts = {}
        with open(result) as handle:
            text = handle.read().replace('\\\n', ' ')
        for match in re.finditer(r'^\.names\s+(e\d+)\s*\n(?!\s*1\s*$)', text + '\n', re.M):
            verdicts[int(match.group(1)[1:])] = 'equal'

        # The outputs left are solved one at a time, each within a bound.
        left = [index for index in range(len(pairs)) if index not in verdicts]
        if left:
            steps = ' '.join(f'&put; cone -O {index}; sat -C {self.conflicts};' for index in left)
            run = subprocess.run([prover, '-c', f'read_blif {miter}; strash; &get; {steps}'],
                                 capture_output=True, text=True)
            answers = re.findall(r'UNSATISFIABLE|SATISFIABLE|UNDECIDED', run.stdout)
            if run.returncode != 0 or len(answers) != len(left):
                raise NetlistError(f'the prover failed: {(run.stdout + run.stderr).strip()[-400:]}')
            for index, answer in zip(left, answers):
                verdicts[index] = {'UNSATISFIABLE': 'equal', 'SATISFIABLE': 'different'}.get(answer, 'open')
        return verdicts


# ENDPOINTS
def endpoints(netlist, cells):
    """Endpoint key to the net that reaches it."""
    found = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            base = pin.split('[')[0]
            if cell.directions.get(base) != 'input' or base in cell.test_pins:
                continue
            if cell.flop:
                if pin == cell.clock_pin:
                    continue
                found[('register', register_name(instance), pin)] = net
            elif cell.gate:
                if pin == cell.clock_pin:
                    continue
                found[('gate', instance, pin)] = net
            elif not any(cell.functions.get(output) for output in cell.outputs):
                found[('macro', instance, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            found[('port', port, '')] = port
    return found


def clock_source(netlist, cells, net):
    """Port or clock gate behind a clock pin, through buffers and inverters."""
    for _ in range(64):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return {'kind': 'port', 'name': net}
        instance, pin = driver
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.gate:
            return {'kind': 'gate', 'instance': instance}
        inputs = cell.inputs
        if len(inputs) != 1 or cell.flop:
            return {'kind': 'logic', 'instance': instance}
        net = pins.get(inputs[0], '')
    return {'kind': 'logic', 'net': net}


def source_key(source):
    return f"{source['kind']}:{source.get('name') or source.get('instance') or source.get('net')}"


def registers(netlist, cells):
    return {register_name(instance): instance for instance, (master, _) in netlist.instances.items()
            if cells[master].flop}


def eco_name(prefix, name):
    return prefix + re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')


# REUSE BY FUNCTION
# Synthesis maps a part of a cone that the change repeats in another form
# where its neighbourhood moved, so a net of a new cone also counts as
# repeated where a net of the old cones of the changed endpoints computes the
# same function. Both are simulated on random leaf values, and a pair whose
# signatures agree is kept only where the prover shows it equal. Old nets
# behind a removed register are left out, since that register goes.
def cone_nets(netlist, canon, roots):
    """Nets driven by combinational cells behind the roots, up to the leaves."""
    found = set()
    stack = [netlist.resolve(root) for root in roots if root]
    while stack:
        net = stack.pop()
        if net in found or not net or canon.leaf(netlist, net) is not None:
            continue
        found.add(net)
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        for input_pin in canon.function(master, pin).inputs:
            stack.append(netlist.resolve(pins.get(input_pin, '')))
    return found


def reuse_by_function(old, new, canon, cells, prover, old_roots, new_roots, old_by_number, new_memo):
    old_nets = sorted(cone_nets(old, canon, old_roots))
    new_nets = sorted(net for net in cone_nets(new, canon, new_roots) if new_memo.get(net) not in old_by_number)
    miter = Miter(canon)
    old_nodes = miter.add(old, 'old', old_nets)
    new_nodes = miter.add(new, 'new', new_nets)
    gone = {name for name in set(registers(old, cells)) - set(registers(new, cells))}
    by_signature = {}
    for net, node in zip(old_nets, old_nodes):
        signature = miter.signature[node]
        if signature in (0, miter.mask) or signature in by_signature:
            continue
        if any(leaf[1] == 'register' and leaf[2] in gone for leaf in miter.leaves(node)):
            continue
        driver = old.drivers.get(net)
        if driver is None or canon.function(old.instances[driver[0]][0], driver[1]).identity:
            continue
        by_signature[signature] = (net, node)
    pairs = [(net, by_signature[miter.signature[node]]) for net, node in zip(new_nets, new_nodes)
             if miter.signature[node] in by_signature]
    if not pairs:
        return {}
    with tempfile.TemporaryDirectory() as folder:
        verdicts = miter.prove([(miter.node(new, 'new', net), old_node) for net, (_, old_node) in pairs],
                               folder, prover)
    return {net: match[0] for index, (net, match) in enumerate(pairs) if verdicts.get(index) == 'equal'}


# COMPARISON
def compare(old, new, cells, prefix, prover, exhaustive_limit, keep_unproven):
    canon = Canon(cells)
    old_memo, new_memo = {}, {}
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    old_numbers = dict(zip(old_ends, canon.of_nets(old, old_memo, list(old_ends.values()))))
    new_numbers = dict(zip(new_ends, canon.of_nets(new, new_memo, list(new_ends.values()))))
    old_registers = registers(old, cells)
    new_registers = registers(new, cells)

    # Registers whose clock comes from another source count as changed too.
    clock_of = {}
    for which, netlist, table in (('old', old, old_registers), ('new', new, new_registers)):
        for name, instance in table.items():
            master, pins = netlist.instances[instance]
            clock_of[which, name] = clock_source(netlist, cells, pins.get(cells[master].clock_pin, ''))

    differing = [key for key, number in new_numbers.items()
                 if key in old_numbers and old_numbers[key] != number]
    miter = Miter(canon)
    old_nodes = miter.add(old, 'old', [old_ends[key] for key in differing])
    new_nodes = miter.add(new, 'new', [new_ends[key] for key in differing])
    candidates = [index for index, (first, second) in enumerate(zip(old_nodes, new_nodes))
                  if miter.signature[first] == miter.signature[second]]
    settled = 0
    with tempfile.TemporaryDirectory() as folder:
        verdicts = miter.prove([(old_nodes[index], new_nodes[index]) for index in candidates], folder, prover)
    equal = {candidates[index] for index, verdict in verdicts.items() if verdict == 'equal'}
    open_pairs = [candidates[index] for index, verdict in verdicts.items() if verdict == 'open']
    # What the prover leaves open is settled on every leaf value where the
    # cones read few enough leaves, in groups that share most of them, and
    # counts as changed otherwise.
    groups = []
    open_pairs = sorted(open_pairs,
                        key=lambda index: -len(miter.leaves(old_nodes[index]) | miter.leaves(new_nodes[index])))
    for index in open_pairs:
        leaves = miter.leaves(old_nodes[index]) | miter.leaves(new_nodes[index])
        if len(leaves) > exhaustive_limit:
            continue
        for group in groups:
            if len(group[0] | leaves) <= exhaustive_limit:
                group[0] |= leaves
                group[1].append(index)
                break
        else:
            groups.append([set(leaves), [index]])
    for _, members in groups:
        agree = miter.exhaustive([(old_nodes[index], new_nodes[index]) for index in members])
        for index, same in zip(members, agree):
            if same:
                equal.add(index)
                settled += 1
    changed = [(key, 'new') for key in new_numbers if key not in old_numbers]
    unproven = []
    if keep_unproven:
        unproven = [differing[index] for index in open_pairs if index not in equal]
        equal |= set(open_pairs)
    changed += [(key, 'changed') for index, key in enumerate(differing) if index not in equal]
    for name in sorted(set(old_registers) & set(new_registers)):
        if source_key(clock_of['old', name]) != source_key(clock_of['new', name]):
            changed.append((('clock', name, ''), 'changed'))

    # NEW CONES
    # Old nets of the same number can stand for a net of a new cone, so the
    # cone keeps the cells behind such a net only as a fallback.
    old_by_number = {}
    for net, number in old_memo.items():
        driver = old.drivers.get(net)
        if driver is None or canon.leaf(old, net) is not None:
            continue
        function = canon.function(old.instances[driver[0]][0], driver[1])
        if function.identity:
            continue
        old_by_number.setdefault(number, net)
    old_by_function = reuse_by_function(old, new, canon, cells, prover,
                                        [old_ends[key] for key, status in changed if key in old_ends],
                                        [new_ends[key] for key, _ in changed if key in new_ends],
                                        old_by_number, new_memo)

    nets = {}
    cells_out = {}
    needed = set()

    def describe_leaf(net):
        leaf = canon.leaf(new, net)
        kind = leaf[0]
        if kind == 'register':
            return {'leaf': 'register', 'instance': new.drivers[new.resolve(net)][0],
                    'old_instance': old_registers.get(leaf[1]), 'pin': leaf[2]}
        if kind == 'gate':
            return {'leaf': 'gate', 'instance': leaf[1], 'pin': leaf[2]}
        if kind == 'macro':
            return {'leaf': 'macro', 'instance': leaf[1], 'pin': leaf[2]}
        if kind == 'port':
            return {'leaf': 'port', 'name': leaf[1]}
        if kind == 'constant':
            return {'leaf': 'constant', 'value': leaf[1]}
        raise NetlistError(f'{new.path}: net {net} has no driver')

    def build(root, reuse_allowed):
        """Cells and leaves of the cone behind root; the cells are also kept in cells_out."""
        cone, leaves, created = [], set(), set()
        stack = [(new.resolve(root), True)]
        seen = set()
        while stack:
            net, counted = stack.pop()
            if (net, counted) in seen:
                continue
            seen.add((net, counted))
            if net not in nets:
                if canon.leaf(new, net) is not None:
                    nets[net] = describe_leaf(net)
                else:
                    instance, pin = new.drivers[net]
                    nets[net] = {'driver': instance, 'pin': pin}
                    number = new_memo[net]
                    if number in old_by_number and reuse_allowed:
                        nets[net]['reuse'] = old_by_number[number]
                    elif net in old_by_function and reuse_allowed:
                        nets[net]['reuse'] = old_by_function[net]
            entry = nets[net]
            if 'leaf' in entry:
                leaves.add(net)
                continue
            instance = entry['driver']
            master, pins = new.instances[instance]
            if instance not in cells_out:
                connections = {pin: new.resolve(value) for pin, value in pins.items()}
                cells_out[instance] = {'name': eco_name(prefix, instance), 'master': master,
                                       'connections': connections}
            cone.append(instance)
            reused = 'reuse' in entry
            still_counted = counted and not reused
            if still_counted:
                created.add(instance)
            for pin, value in pins.items():
                if cells[master].directions.get(pin) == 'input':
                    stack.append((new.resolve(value), still_counted))
        return cone, leaves, created

    records = []
    for key, status in sorted(changed):
        kind, name, pin = key
        if kind == 'clock':
            instance = new_registers[name]
            records.append({'kind': 'clock', 'instance': instance, 'old_instance': old_registers[name],
                            'pin': cells[new.instances[instance][0]].clock_pin, 'status': status,
                            'clock': clock_of['new', name]})
            continue
        net = new.resolve(new_ends[key])
        cone, leaves, created = build(net, True)
        needed |= created
        record = {'kind': kind, 'pin': pin, 'status': status, 'net': net,
                  'cone': sorted(set(cone)), 'leaves': sorted(leaves)}
        if kind == 'register':
            record['instance'] = new_registers[name]
            record['old_instance'] = old_registers.get(name)
        elif kind == 'port':
            record['name'] = name
            del record['pin']
        else:
            record['instance'] = name
        records.append(record)
    for entry in cells_out.values():
        entry['leaves'] = sorted({net for net in entry['connections'].values() if 'leaf' in nets.get(net, {})})

    # NEW AND REMOVED REGISTERS
    added = []
    for name in sorted(set(new_registers) - set(old_registers)):
        instance = new_registers[name]
        master, pins = new.instances[instance]
        added.append({'instance': instance, 'master': master, 'clock': clock_of['new', name],
                      'reset': new.resolve(pins.get('RESET_B', '')) or None,
                      'output': new.resolve(pins.get('Q', '')) or None})
    removed = [{'instance': old_registers[name], 'master': old.instances[old_registers[name]][0]}
               for name in sorted(set(old_registers) - set(new_registers))]
    peers = defaultdict(list)
    wanted = {source_key(register['clock']) for register in added}
    wanted |= {source_key(record['clock']) for record in records if record['kind'] == 'clock'}
    for name in sorted(set(old_registers) & set(new_registers)):
        key = source_key(clock_of['new', name])
        if key in wanted:
            peers[key].append(old_registers[name])

    prediction = predict(old, cells, canon, old_memo, old_ends, old_registers, changed, removed,
                         nets, cells_out, needed, records)
    return {
        'netlists': {'old': old.path, 'new': new.path},
        'prefix': prefix,
        'endpoints': records,
        'new_registers': added,
        'removed_registers': removed,
        'clock_peers': dict(peers),
        'nets': nets,
        'cells': cells_out,
        'prediction': prediction,
        'unproven': [{'kind': kind, 'name': name, 'pin': pin} for kind, name, pin in sorted(unproven)],
        'summary': {'endpoints_compared': len(new_numbers), 'differing_in_form': len(differing),
                    'reused_by_form': sum(1 for entry in nets.values()
                                          if 'reuse' in entry and entry['reuse'] not in old_by_function.values()),
                    'reused_by_function': sum(1 for net, entry in nets.items()
                                              if entry.get('reuse') == old_by_function.get(net, '')),
                    'simulated_equal': len(candidates), 'proven_equal': len(equal),
                    'settled_exhaustively': settled, 'unproven': len(unproven),
                    'changed': sum(1 for _, status in changed if status == 'changed'),
                    'new': sum(1 for _, status in changed if status == 'new')},
    }


# PREDICTION
# Cells that die in the old netlist once the changed endpoints are cut and
# the removed registers are gone, and the nets whose pins change. Repair
# buffers and the scan and clock links of the layout come on top.
def predict(old, cells, canon, old_memo, old_ends, old_registers, changed, removed,
            nets, cells_out, needed, records):
    reused = {entry['reuse'] for entry in nets.values() if 'reuse' in entry}
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    touched = set()
    dead = set()
    queue = []

    def drop_load(net):
        net = old.resolve(net)
        touched.add(net)
        load_count[net] = load_count.get(net, 0) - 1
        if load_count[net] <= 0 and net not in reused and old.ports.get(net) != 'output':
            driver = old.drivers.get(net)
            if driver is not None and not cells[old.instances[driver[0]][0]].flop:
                queue.append(driver[0])

    for key, status in changed:
        if status == 'changed' and key in old_ends and key[0] != 'port':
            drop_load(old_ends[key])
    for register in removed:
        dead.add(register['instance'])
        for pin, net in old.instances[register['instance']][1].items():
            if cells[old.instances[register['instance']][0]].directions.get(pin) == 'input':
                drop_load(net)
            else:
                touched.add(old.resolve(net))
    while queue:
        instance = queue.pop()
        if instance in dead:
            continue
        master, pins = old.instances[instance]
        cell = cells[master]
        if cell.gate or not any(cell.functions.get(output) for output in cell.outputs):
            continue
        dead.add(instance)
        for pin, net in pins.items():
            if cell.directions.get(pin) == 'input':
                drop_load(net)
            else:
                touched.add(old.resolve(net))
    changed_nets = set(touched)
    for instance in needed:
        changed_nets |= set(cells_out[instance]['connections'].values())
    for record in records:
        if 'net' in record:
            changed_nets.add(record['net'])
    constants = sum(1 for instance in needed for net in cells_out[instance]['connections'].values()
                    if nets.get(net, {}).get('leaf') == 'constant')
    return {
        'cells_to_add': len(needed),
        'registers_to_add': sum(1 for record in records if record['kind'] == 'register'
                                and record['status'] == 'new' and record['pin'] == 'D'),
        'tie_cells_to_add': constants,
        'cells_to_remove': len(dead),
        'registers_to_remove': len(removed),
        'nets_to_reroute': len(changed_nets),
        'cells_removed': sorted(dead),
    }


# ECO NETLIST
# Release 1.0's synthesized netlist with the change list made in it the way
# flow/eco.tcl makes it in the layout, so that the routed ECO can be proved
# equal to a netlist that keeps the same old logic. New registers come in as
# the plain flops of synthesis, and take the clock net of their peers.
PLAIN_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')


def statements(text):
    """Span and text of each statement, found past comments and escaped names."""
    start = 0
    for match in re.finditer(r'/\*.*?\*/|//[^\n]*|\\\S*|;', text, re.S):
        if match.group(0) == ';':
            statement = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', text[start:match.start()], flags=re.S).strip()
            yield start, match.end(), statement
            start = match.end()


def combinational(cell):
    if cell.flop or cell.gate or not cell.outputs:
        return False
    for output in cell.outputs:
        function = cell.functions.get(output)
        if not function:
            return False
        names = {name for name, _, _ in TOKEN.findall(function) if name}
        if not names <= set(cell.inputs):
            return False
    return True


class Edit:
    def __init__(self, old, cells):
        if old.aliases or old.constants:
            raise NetlistError(f'{old.path}: assign statements are not supported in an ECO netlist')
        self.old = old
        self.cells = cells
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
        self.drivers = defaultdict(set)
        self.loads = defaultdict(set)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.terms(master, pin, net).add((name, pin))
        self.declared = set()
        with open(old.path) as handle:
            for _, _, statement in statements(handle.read()):
                declaration = DECLARATION.match(statement)
                if declaration:
                    self.declared.update(split_names(declaration.group(5)))
        self.added = []
        self.added_nets = []
        self.removed = set()
        self.rewired = set()

    def direction(self, master, pin):
        direction = self.cells[master].directions.get(pin.split('[')[0])
        if direction is None:
            raise NetlistError(f'{master} has no pin {pin}')
        return direction

    def terms(self, master, pin, net):
        return self.drivers[net] if self.direction(master, pin) == 'output' else self.loads[net]

    def instance(self, name, what):
        if name not in self.instances:
            raise NetlistError(f'{what} {name} is not in {self.old.path}')
        return self.instances[name]

    def net_exists(self, net):
        return bool(self.drivers.get(net) or self.loads.get(net)) or net in self.declared or net in self.old.ports

    def has_loads(self, net):
        return bool(self.loads.get(net)) or self.old.ports.get(net) in ('output', 'inout')

    def driver(self, net):
        drivers = self.drivers.get(net)
        return next(iter(drivers)) if drivers else None

    def unique(self, name, taken):
        candidate = name
        count = 1
        while taken(candidate):
            count += 1
            candidate = f'{name}_{count}'
        return candidate

    def create(self, name, master):
        if master not in self.cells:
            raise NetlistError(f'{name} is a {master}, which no Liberty file holds')
        self.instances[name] = (master, {})
        self.added.append(name)

    def new_net(self, name):
        net = self.unique(name, self.net_exists)
        self.added_nets.append(net)
        return net

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        if pin in pins:
            self.disconnect(name, pin)
        pins[pin] = net
        self.terms(master, pin, net).add((name, pin))
        if self.direction(master, pin) == 'output' and len(self.drivers[net]) > 1:
            raise NetlistError(f'net {net} has two drivers after the edit: '
                               + ', '.join(f'{instance}/{term}' for instance, term in sorted(self.drivers[net])))
        if name in self.old.instances:
            self.rewired.add(name)

    def disconnect(self, name, pin):
        master, pins = self.instances[name]
        net = pins.pop(pin, None)
        if net is not None:
            self.terms(master, pin, net).discard((name, pin))
            if name in self.old.instances:
                self.rewired.add(name)
        return net

    def remove(self, name):
        master, pins = self.instances.pop(name)
        for pin, net in pins.items():
            self.terms(master, pin, net).discard((name, pin))
        if name in self.old.instances:
            self.removed.add(name)
        else:
            self.added.remove(name)
        return master, pins


def apply_changes(result, old, new, cells):
    edit = Edit(old, cells)
    prefix = result['prefix']
    nets = result['nets']
    cone_cells = result['cells']
    seeds = set()

    # REMOVED REGISTERS
    removed_outputs = set()
    for register in result['removed_registers']:
        master, _ = edit.instance(register['instance'], 'removed register')
        if master != register['master']:
            raise NetlistError(f"removed register {register['instance']} is a {master}, "
                               f"not a {register['master']}")
        _, pins = edit.remove(register['instance'])
        for pin, net in pins.items():
            (seeds if edit.direction(master, pin) == 'input' else removed_outputs).add(net)

    # CUT ENDPOINTS
    def endpoint_term(endpoint):
        if endpoint['kind'] == 'port':
            raise NetlistError(f"output port {endpoint['name']} changes, which an ECO netlist cannot show "
                               'without a port buffer')
        name = endpoint['instance']
        if endpoint['status'] != 'new' and endpoint.get('old_instance'):
            name = endpoint['old_instance']
        master, _ = edit.instance(name, 'endpoint')
        if endpoint['pin'].split('[')[0] not in cells[master].directions:
            raise NetlistError(f"endpoint {name} has no pin {endpoint['pin']}")
        return name, endpoint['pin']

    clock_changes = []
    for endpoint in result['endpoints']:
        if endpoint['status'] != 'changed':
            continue
        if endpoint['kind'] == 'clock':
            clock_changes.append(endpoint)
            continue
        net = edit.disconnect(*endpoint_term(endpoint))
        if net is not None:
            seeds.add(net)

    # NEW REGISTERS
    new_registers = []
    for register in result['new_registers']:
        name = register['instance']
        if name in edit.instances:
            raise NetlistError(f'new register {name} is already in {old.path}')
        edit.create(name, register['master'])
        output = register['output'] or f'{name}_q'
        edit.connect(name, 'Q', edit.new_net(output))
        new_registers.append(register)

    # NEW CONES
    resolved = {}

    def tie_net(value):
        master = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        name = edit.unique(f'{prefix}{value}_tie', lambda candidate: candidate in edit.instances)
        edit.create(name, master)
        net = edit.new_net(f'{prefix}{value}_tie')
        edit.connect(name, cells[master].outputs[0], net)
        return net

    def net_of(name):
        if name in resolved:
            return resolved[name]
        if name not in nets:
            raise NetlistError(f'net {name} of the change list has no entry')
        entry = nets[name]
        if 'leaf' in entry:
            if entry['leaf'] == 'port':
                net = entry['name']
                if net not in old.ports:
                    raise NetlistError(f'leaf port {net} is not in {old.path}')
            elif entry['leaf'] == 'constant':
                net = tie_net(entry['value'])
            else:
                owner = entry.get('old_instance') or entry['instance']
                _, pins = edit.instance(owner, f"leaf of net {name}:")
                net = pins.get(entry['pin'])
                if net is None:
                    raise NetlistError(f"leaf {owner}/{entry['pin']} of net {name} has no net")
            resolved[name] = net
            return net
        if 'reuse' in entry and edit.driver(entry['reuse']) is not None:
            resolved[name] = entry['reuse']
            return entry['reuse']
        if entry['driver'] not in cone_cells:
            raise NetlistError(f"cone cell {entry['driver']} of net {name} has no entry")
        cell = cone_cells[entry['driver']]
        instance = edit.unique(cell['name'], lambda candidate: candidate in edit.instances)
        edit.create(instance, cell['master'])
        net = edit.new_net(prefix + re.sub(r'[^A-Za-z0-9]+', '_', name.strip('_')))
        resolved[name] = net
        # Pins in the order synthesis wrote them, where the cell is known.
        order = list(new.instances.get(entry['driver'], (None, {}))[1])
        for pin in sorted(cell['connections'], key=lambda pin: order.index(pin) if pin in order else len(order)):
            if pin == entry['pin']:
                edit.connect(instance, pin, net)
            else:
                edit.connect(instance, pin, net_of(cell['connections'][pin]))
        return net

    for endpoint in result['endpoints']:
        if endpoint['kind'] == 'clock':
            continue
        edit.connect(*endpoint_term(endpoint), net_of(endpoint['net']))

    # DEAD LOGIC
    queue = sorted(seeds)
    while queue:
        net = queue.pop()
        if edit.has_loads(net):
            continue
        driver = edit.driver(net)
        if driver is None:
            continue
        master, pins = edit.instances[driver[0]]
        if not combinational(cells[master]):
            continue
        if any(edit.has_loads(pins[pin]) for pin in pins if edit.direction(master, pin) == 'output'):
            continue
        edit.remove(driver[0])
        queue.extend(net for pin, net in pins.items() if edit.direction(master, pin) == 'input')

    # CLOCKS
    # Synthesis has no clock tree, so a new flop takes the clock net that
    # most of its peers have.
    def clock_net(clock, name):
        key = source_key(clock)
        counts = defaultdict(int)
        for peer in result['clock_peers'].get(key, []):
            if peer in edit.instances:
                master, pins = edit.instances[peer]
                if pins.get(cells[master].clock_pin):
                    counts[pins[cells[master].clock_pin]] += 1
        if not counts:
            raise NetlistError(f'no flop shares the clock of {name} ({key})')
        return max(sorted(counts), key=lambda net: counts[net])

    for register in new_registers:
        name = register['instance']
        edit.connect(name, cells[register['master']].clock_pin, clock_net(register['clock'], name))
    for endpoint in clock_changes:
        name = endpoint['old_instance']
        master, _ = edit.instance(name, 'clock endpoint')
        edit.connect(name, cells[master].clock_pin, clock_net(endpoint['clock'], name))

    for register in new_registers:
        order = list(new.instances.get(register['instance'], (None, {}))[1])
        pins = edit.instances[register['instance']][1]
        ordered = sorted(pins.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order))
        pins.clear()
        pins.update(ordered)

    # CHECKS
    problems = []
    for net in sorted(removed_outputs):
        if edit.has_loads(net):
            problems.append(f'net {net} still has loads after its removed register is gone')
    for net in sorted(set(edit.drivers) | set(edit.loads)):
        drivers = edit.drivers.get(net, set())
        if len(drivers) > 1:
            problems.append(f'net {net} has {len(drivers)} drivers')
        elif not drivers and edit.loads.get(net) and old.ports.get(net) not in ('input', 'inout'):
            problems.append(f'net {net} has loads and no driver')
    for port, direction in old.ports.items():
        if direction == 'output' and not edit.drivers.get(port):
            problems.append(f'output port {port} has no driver')
    for name, (master, pins) in edit.instances.items():
        before = {pin.split('[')[0] for pin in old.instances.get(name, (None, {}))[1]}
        after = {pin.split('[')[0] for pin in pins}
        for pin in cells[master].inputs:
            if pin not in after and (pin in before or name not in old.instances):
                problems.append(f'input {name}/{pin} is floating')
    used = {net for net in set(edit.drivers) | set(edit.loads) if edit.drivers[net] or edit.loads[net]}
    clashes = (set(edit.added) & (used | edit.declared)) | (set(edit.added_nets) & set(edit.instances))
    problems += [f'{name} names both a cell and a net' for name in sorted(clashes)]
    if problems:
        raise NetlistError('the ECO netlist is not sound: ' + '; '.join(problems[:10])
                           + (f' and {len(problems) - 10} more' if len(problems) > 10 else ''))
    return edit


def verilog_name(net, ports):
    if PLAIN_NAME.match(net) or (net in ports and '[' in net):
        return net
    return '\\' + net + ' '


def instance_text(name, master, pins, ports):
    groups = {}
    for pin, net in pins.items():
        groups.setdefault(pin.split('[')[0], []).append((pin, net))
    lines = []
    for base, members in groups.items():
        if len(members) == 1 and members[0][0] == base:
            lines.append(f'    .{base}({verilog_name(members[0][1], ports)})')
            continue
        bits = sorted(members, key=lambda member: -int(member[0][len(base) + 1:-1]))
        lines.append(f'    .{base}({{ ' + ', '.join(verilog_name(net, ports) for _, net in bits) + ' })')
    return f'{master} {verilog_name(name, ports)} (\n' + ',\n'.join(lines) + '\n  );'


def write_eco_netlist(edit, path):
    old = edit.old
    with open(old.path) as handle:
        text = handle.read()

    end = text.rindex('endmodule')
    gone_nets = {net for net in set(old.drivers) | set(old.loads)
                 if not edit.drivers.get(net) and not edit.loads.get(net) and net not in old.ports}
    pieces = []
    last_declaration = None
    position = 0
    for first, last, statement in statements(text):
        replacement = None
        declaration = DECLARATION.match(statement)
        instance = None if declaration else INSTANCE.match(statement)
        if declaration:
            kind, width, _, _, names = declaration.groups()
            names = split_names(names)
            if kind == 'wire' and not width and len(names) == 1 and names[0] in gone_nets:
                replacement = ''
        elif instance:
            name = net_name(instance.group(2))
            if name in edit.removed:
                replacement = ''
            elif name in edit.rewired:
                master, pins = edit.instances[name]
                order = list(old.instances[name][1])
                pins = dict(sorted(pins.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order)))
                indent = re.match(r'\s*', text[first:last]).group(0)
                replacement = indent + instance_text(name, master, pins, old.ports)
        if replacement is None:
            pieces.append(text[position:last])
        else:
            pieces.append(text[position:first] + replacement)
        position = last
        if declaration:
            last_declaration = len(pieces)
    if last_declaration is None:
        raise NetlistError(f'{old.path}: no declarations')
    pieces.append(text[position:end])

    wires = ''.join(f'\n  wire {verilog_name(net, old.ports)};' for net in edit.added_nets)
    pieces.insert(last_declaration, wires)
    cells = ''.join(f'  {instance_text(name, *edit.instances[name], old.ports)}\n' for name in edit.added)
    body = ''.join(pieces)
    # The old header names the tool that wrote it, which this file no
    # longer is.
    body = re.sub(r'\A\s*/\*.*?\*/\s*', '', body, flags=re.S)
    with open(path + '.new', 'w') as handle:
        handle.write(body.rstrip(' ') + cells + text[end:])
    os.replace(path + '.new', path)


def read_cones(path, old, new):
    try:
        with open(path) as handle:
            result = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f'cannot read {path}: {error}')
    missing = {'netlists', 'prefix', 'endpoints', 'new_registers', 'removed_registers', 'clock_peers',
               'nets', 'cells'} - set(result)
    if missing:
        raise NetlistError(f'{path} lacks {", ".join(sorted(missing))}')
    for which, netlist in (('old', old), ('new', new)):
        if os.path.realpath(result['netlists'][which]) != os.path.realpath(netlist.path):
            raise NetlistError(f"{path} compares {result['netlists'][which]}, not {netlist.path}")
    return result


def main():
    parser = argparse.ArgumentParser(description='Endpoints whose logic differs between two netlists')
    parser.add_argument('--liberty', action='append', required=True,
                        help='cell and macro views, once a file')
    parser.add_argument('--old', required=True, help="the release's synthesized netlist")
    parser.add_argument('--new', required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument('--output', help='JSON file to write')
    parser.add_argument('--prover', default='yosys-abc', help='AIG prover for cones that differ in form')
    parser.add_argument('--exhaustive-limit', type=int, default=24,
                        help='most leaves of a cone that is settled on every leaf value')
    parser.add_argument('--keep-unproven', action='store_true',
                        help='keep the old logic where simulation agrees but no proof was found, and list those '
                             'endpoints as unproven for the equivalence check of the result')
    parser.add_argument('--prefix', default='eco1_', help='start of the names of new cells and nets')
    parser.add_argument('--eco-netlist', help="Verilog file to write: the release's netlist with the changes made "
                                              'in it as the layout ECO makes them')
    parser.add_argument('--cones', help='JSON file written before, read in place of a comparison; '
                                        'only with --eco-netlist')
    arguments = parser.parse_args()
    if arguments.cones and (arguments.output or not arguments.eco_netlist):
        parser.error('--cones takes --eco-netlist and no --output')
    if not arguments.cones and not arguments.output:
        parser.error('the following arguments are required: --output')

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        if not cells:
            raise NetlistError('no cells in the Liberty files')
        old = read_netlist(arguments.old, cells)
        new = read_netlist(arguments.new, cells)
        if old.module != new.module:
            raise NetlistError(f'the netlists hold {old.module} and {new.module}')
        if arguments.cones:
            result = read_cones(arguments.cones, old, new)
        else:
            result = compare(old, new, cells, arguments.prefix, arguments.prover, arguments.exhaustive_limit,
                             arguments.keep_unproven)
        edit = apply_changes(result, old, new, cells) if arguments.eco_netlist else None
    except (NetlistError, OSError) as error:
        print(f'eco cones: FAIL: {error}', file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output + '.new', 'w') as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
        os.replace(arguments.output + '.new', arguments.output)
        summary = result['summary']
        prediction = result['prediction']
        print(f"eco cones: {summary['changed']} changed and {summary['new']} new endpoints of "
              f"{summary['endpoints_compared']}, {len(result['new_registers'])} registers added, "
              f"{len(result['removed_registers'])} removed")
        print(f"eco cones: predicted {prediction['cells_to_add']} cells to add, "
              f"{prediction['cells_to_remove']} to remove, {prediction['nets_to_reroute']} nets to reroute")

    if edit is not None:
        try:
            write_eco_netlist(edit, arguments.eco_netlist)
        except (NetlistError, OSError) as error:
            print(f'eco cones: FAIL: {error}', file=sys.stderr)
            return 1
        registers = sum(1 for name in edit.added if cells[edit.instances[name][0]].flop)
        removed_registers = sum(1 for name in edit.removed if cells[old.instances[name][0]].flop)
        print(f'eco cones: wrote {arguments.eco_netlist} with {len(edit.instances)} cells: '
              f'{len(edit.added)} added ({registers} registers), {len(edit.removed)} removed '
              f'({removed_registers} registers), {len(edit.rewired - edit.removed)} rewired')
        predicted = set(result.get('prediction', {}).get('cells_removed', []))
        if predicted and predicted != edit.removed:
            print(f'eco cones: note: {len(edit.removed - predicted)} cells removed beyond the prediction and '
                  f'{len(predicted - edit.removed)} predicted ones kept')
    return 0


if __name__ == '__main__':
    sys.exit(main())
