import re


class NetlistError(Exception):
    pass


# LIBERTY
# Only the roles of the cells are read: flops with their clock and scan
# pins, integrated clock gates, and single-input buffers and inverters.
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.gate = False
        self.clock_pin = None
        self.gate_output = None
        self.gate_enable = None
        self.scan_in = None
        self.scan_enable = None
        self.inputs = []
        self.outputs = {}

    @property
    def follower(self):
        """(input, output, inverting) for a buffer or an inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        output, function = next(iter(self.outputs.items()))
        function = re.sub(r'[\s()]', '', function)
        if function == source:
            return source, output, False
        if function in ('!' + source, source + "'"):
            return source, output, True
        return None


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            line = line.split('/*')[0]
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == 'pin' and cell is not None:
                    pin = {'name': name, 'test': 'test_cell' in stack, 'attributes': {}}
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if key == 'clock_gating_integrated_cell':
                    cell.gate = True
                elif key == 'clocked_on' and stack[-1] == 'ff' and 'test_cell' not in stack:
                    cell.flop = True
                    cell.clock_pin = value
                elif pin is not None:
                    pin['attributes'][key] = value
            closes = line.count('}')
            for _ in range(closes):
                if not stack:
                    break
                kind = stack.pop()
                if kind == 'pin' and pin is not None:
                    finish_pin(cell, pin)
                    pin = None
                elif kind == 'cell':
                    cell = None
    if not cells:
        raise NetlistError(f'no cells in {path}')
    return cells


def finish_pin(cell, pin):
    attributes = pin['attributes']
    name = pin['name']
    if pin['test']:
        role = attributes.get('signal_type')
        if role == 'test_scan_in':
            cell.scan_in = name
        elif role == 'test_scan_enable':
            cell.scan_enable = name
        return
    if attributes.get('clock_gate_out_pin') == 'true':
        cell.gate_output = name
    if attributes.get('clock_gate_enable_pin') == 'true':
        cell.gate_enable = name
    if attributes.get('clock_gate_clock_pin') == 'true':
        cell.clock_pin = name
    direction = attributes.get('direction')
    if direction == 'input':
        cell.inputs.append(name)
    elif direction == 'output':
        cell.outputs[name] = attributes.get('function', '')


# VERILOG
# A flat module as written by synthesis or the router: ports, wires, cell
# instances with named connections, and plain assigns.
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)')
INSTANCE = re.compile(r'^(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)$', re.S)
ASSIGN = re.compile(r'^assign\s+(.+?)\s*=\s*(.+)$', re.S)
DECLARATION = re.compile(r'^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[[^]]*\])?\s*(.+)$', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return re.sub(r'\s+', '', text)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def driver(self, net):
        """(instance, pin) or ('port', name) driving a net, or None."""
        net = self.resolve(net)
        if net in self.drivers:
            return self.drivers[net]
        if self.ports.get(net) == 'input':
            return ('port', net)
        base = net.split('[')[0]
        if self.ports.get(base) == 'input':
            return ('port', net)
        return None


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = re.findall(r'\bmodule\s+(' + IDENTIFIER + r')', text)
    if len(modules) != 1:
        raise NetlistError(f'{path}: expected one flat module, found {len(modules)}')
    netlist.module = modules[0]
    body = text[text.index(';') + 1:text.rindex('endmodule')]

    # STATEMENTS
    # Escaped names end at white space, so a semicolon inside one is no end.
    statements = []
    start = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == '\\':
            match = re.compile(r'\S*').match(body, position)
            position = match.end()
            continue
        if character == ';':
            statements.append(body[start:position].strip())
            start = position + 1
        position += 1
    if body[start:].strip():
        raise NetlistError(f'{path}: text after the last statement')

    for statement in statements:
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, names = declaration.groups()
            if kind not in ('input', 'output', 'inout'):
                continue
            for name in names.split(','):
                name = net_name(name)
                netlist.ports[name] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = (net_name(side) for side in assign.groups())
            if "'" in source:
                netlist.drivers[target] = ('constant', source)
            else:
                netlist.aliases[target] = source
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f'{path}: unread statement: {statement[:120]}')
        master, name, connections = instance.groups()
        name = net_name(name)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if expression.startswith('{') or not expression:
                continue
            pins[pin] = net_name(expression)
        netlist.instances[name] = (master, pins)
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


def trace_back(netlist, cells, net, limit=64):
    """Follow a net back through buffers and inverters to its source.

    Returns (kind, where, inverted, pin): kind is port, gate, flop, constant,
    undriven or other, and pin is the source's output pin where it has one."""
    inverted = False
    for _ in range(limit):
        source = netlist.driver(net)
        if source is None:
            return 'undriven', net, inverted, None
        if source[0] in ('port', 'constant'):
            return source[0], source[1], inverted, None
        instance, pin = source
        master = netlist.instances[instance][0]
        cell = cells.get(master)
        if cell is not None and cell.gate and pin == cell.gate_output:
            return 'gate', instance, inverted, pin
        if cell is not None and cell.flop:
            return 'flop', instance, inverted, pin
        follower = cell.follower if cell is not None else None
        if follower is None:
            return 'other', instance, inverted, pin
        inverted ^= follower[2]
        net = netlist.instances[instance][1].get(follower[0])
        if net is None:
            return 'undriven', instance, inverted, None
    return 'other', net, inverted, None
