# Power tables and register names

import collections
import math
import re

from power_netlist import fail

INSTANCE_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
Power = collections.namedtuple('Power', 'cell internal switching leakage total')


# per-instance power of a sign-off run, with the file's sum
# The parts of a line are held to its total as well, so that a cut or edited value is found at its line.
def read_instances(path):
    power = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f'cannot read instance power {path}: {error}')
    with table:
        header = table.readline().rstrip('\n').split('\t')
        if header != INSTANCE_COLUMNS:
            fail(f'{path}: header is {header}, not {INSTANCE_COLUMNS}')
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6 or not line.endswith('\n'):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f'{path}:{number}: cannot read the instance line: {line.rstrip()[:160]}')
            name = fields[0].replace('/', '.')
            if name in power:
                fail(f'{path}:{number}: instance {name} appears twice')
            internal, switching, leakage, total = values
            parts = math.fsum((internal, switching, leakage))
            if abs(parts - total) > 1e-6 * max(abs(total), abs(internal), abs(switching), abs(leakage)) + 1e-18:
                fail(f'{path}:{number}: the parts of {name} add up to {parts:.6e} W, not its total {total:.6e} W')
            power[name] = Power(fields[1], internal, switching, leakage, total)
    if not power:
        fail(f'{path} has no instance')
    return power, math.fsum(entry.total for entry in power.values())


# terms of the duty probe and their counts in the workload
def read_duties(terms_path, counts_path):
    terms = {}
    kinds = {}
    try:
        terms_table = open(terms_path)
    except OSError as error:
        fail(f'cannot read probe terms {terms_path}: {error}')
    with terms_table:
        if terms_table.readline().rstrip('\n') != 'index\tkind\tterm':
            fail(f'{terms_path}: unexpected header')
        for number, line in enumerate(terms_table, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f'{terms_path}:{number}: cannot read {line.rstrip()}')
            terms[fields[2]] = int(fields[0])
            kinds[int(fields[0])] = fields[1]

    counts = {}
    edges = None
    reset_edges = None
    finished = None
    try:
        counts_table = open(counts_path)
    except OSError as error:
        fail(f'cannot read probe counts {counts_path}: {error}')
    with counts_table:
        for number, line in enumerate(counts_table, start=1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == 'edges' and fields[1].isdigit():
                edges = int(fields[1])
            elif len(fields) == 2 and fields[0] == 'reset_edges' and fields[1].isdigit():
                reset_edges = int(fields[1])
            elif len(fields) == 3 and fields[0] == 'term' and fields[1].isdigit() and fields[2].isdigit():
                counts[int(fields[1])] = int(fields[2])
            elif len(fields) == 2 and fields[0] == 'end' and fields[1].isdigit():
                finished = int(fields[1])
            else:
                fail(f'{counts_path}:{number}: cannot read {line.rstrip()}')
    if not edges or reset_edges is None or finished != len(terms) or len(counts) != len(terms):
        fail(f'{counts_path} is incomplete: {len(counts)} of {len(terms)} terms, edges {edges}, end {finished}')
    if any(count > edges for count in counts.values()):
        fail(f'{counts_path} counts a term on more than its {edges} edges')
    return terms, kinds, counts, edges, reset_edges


def unit_of(name):
    head = name.split('.', 1)[0]
    if head != name and head.startswith('u_'):
        return head
    return 'top'


# register and bit of a flop, without the mapper's suffix
def register_of(name):
    name = re.sub(r'\$_[A-Z0-9]+_[A-Z0-9_]*$', '', name)
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def ranges(bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ','.join(f'{high}:{low}' if high != low else f'{high}' for high, low in runs)


# readable register names of a set of flops, such as tail[1215:1197]
def pattern(names, unit=None, limit=3):
    registers = collections.OrderedDict()
    for name in sorted(names, key=lambda item: (register_of(item)[0], register_of(item)[1] or 0)):
        register, bit = register_of(name)
        if unit and register.startswith(unit + '.'):
            register = register[len(unit) + 1:]
        registers.setdefault(register, []).append(bit)
    parts = []
    for register, bits in registers.items():
        numbered = [bit for bit in bits if bit is not None]
        parts.append(f'{register}[{ranges(numbered)}]' if numbered else register)
    if len(parts) > limit:
        return ' '.join(parts[:limit]) + f' +{len(parts) - limit} more'
    return ' '.join(parts)
