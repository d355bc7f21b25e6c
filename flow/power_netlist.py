# Flat netlist reader for the power sizing

import re
import sys

INSTANCE_HEAD = re.compile(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)')
BIT = re.compile(r'\\\S+|[^\s,{}]+')
ASSIGN = re.compile(r'assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s?|[^\s;]+)\s*')
PIN_START = re.compile(r'(?:^|[\s,(])\.\w+\s*\(')
DECLARATIONS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'}


def fail(message):
    print(f'power: {message}', file=sys.stderr)
    sys.exit(1)


def plain_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:]
    return token


# a net as an expression in the netlist's scope
def reference(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name):
        return name
    return '\\' + name + ' '


def bits(expression):
    result = []
    for token in BIT.findall(expression):
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", token):
            result.append(None)
        else:
            result.append(plain_name(token))
    return result


# instances with their pin nets, and the drivers and loads of every net
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read netlist {path}: {error}')
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)

        # instances and assignments
        for number, statement in enumerate(text.split(';')):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            if keyword == 'endmodule':
                if statement != 'endmodule':
                    fail(f'{path}: more than one module')
                continue
            if keyword == 'assign':
                if not ASSIGN.fullmatch(statement):
                    fail(f'{path}: cannot read statement {number}: {statement[:120]}')
                continue
            head = INSTANCE_HEAD.match(statement)
            if not head or not statement.endswith(')'):
                fail(f'{path}: cannot read statement {number}: {statement[:120]}')
            cell = head.group(1)
            name = plain_name(head.group(2))
            body = statement[head.end():-1]
            connections = {}
            for pin in PIN.finditer(body):
                connections[pin.group(1)] = bits(pin.group(2))
            if len(connections) != len(PIN_START.findall(body)):
                fail(f'{path}: cannot read the pins of {name} ({cell})')
            if name in self.cells:
                fail(f'{path}: instance {name} appears twice')
            self.cells[name] = cell
            self.pins[name] = connections

        # loads and drivers by the cell models' pin directions
        for name, connections in self.pins.items():
            cell = self.cells[name]
            if cell not in directions:
                fail(f'{path}: no model gives the pins of {cell} ({name})')
            for pin, nets in connections.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f'{path}: {cell} has no pin {pin} ({name})')
                for net in nets:
                    if net is None:
                        continue
                    if direction == 'output':
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        if nets is None or len(nets) != 1:
            return None
        return nets[0]


# pin directions by cell, from the Verilog models
def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read cell model {path}: {error}')
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        for module in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r'\b(input|output|inout)\b([^;()]*?)(?=[;)]|,\s*(?:input|output|inout)\b)',
                                           module.group(2)):
                names = re.sub(r'\b(logic|wire|reg|signed)\b|\[[^\]]*\]', ' ', declaration.group(2))
                for pin in re.findall(r'[A-Za-z_]\w*', names):
                    pins[pin] = declaration.group(1)
            directions[module.group(1)] = pins
    return directions


# clock port and the clock gates in front of a clock net, traced back through buffers
class Clocks:
    def __init__(self, netlist, roots):
        self.netlist = netlist
        self.roots = set(roots)
        self.cache = {}

    def source(self, net):
        chain = []
        start = net
        for _ in range(1000):
            if net in self.cache:
                root, gates = self.cache[net]
                result = (root, gates + chain)
                self.cache[start] = result
                return result
            if net in self.roots:
                result = (net, chain)
                self.cache[start] = result
                return result
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return (None, chain)
            instance, pin = driver
            cell = self.netlist.cells[instance]
            if cell.startswith('sg13g2_buf_') and pin == 'X':
                net = self.netlist.net(instance, 'A')
            elif cell == 'sg13g2_slgcp_1' and pin == 'GCLK':
                chain.insert(0, instance)
                net = self.netlist.net(instance, 'CLK')
            else:
                return (None, chain)
        fail(f'{self.netlist.path}: clock path from {start} does not end')


def is_flop(cell):
    return re.match(r'sg13g2_s?dfrbp', cell) is not None


def is_sram(cell):
    return cell.startswith('RM_IHPSG13_')


# a probe term, a product of nets, as text such as "a & ~b"
def term_key(literals):
    return ' & '.join(('' if polarity else '~') + net for net, polarity in sorted(set(literals)))


def enable_literals(netlist, gates):
    literals = []
    for gate in gates:
        net = netlist.net(gate, 'GATE')
        if net is None:
            fail(f'{netlist.path}: clock gate {gate} has no GATE net')
        literals.append((net, True))
    return literals
