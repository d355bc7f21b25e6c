#!/usr/bin/env python3
# Measured power of revisions A and C

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_netlist as netlist_reader
from power_netlist import fail
from power_tables import pattern, read_duties, read_instances, unit_of

parser = argparse.ArgumentParser()
parser.add_argument('--instances-a', required=True)
parser.add_argument('--instances-c', required=True)
parser.add_argument('--netlist-a', required=True)
parser.add_argument('--netlist-c', required=True)
parser.add_argument('--models', nargs='+', required=True)
parser.add_argument('--synthesized-c')
parser.add_argument('--terms')
parser.add_argument('--counts')
parser.add_argument('--estimate')
parser.add_argument('--top', type=int, default=15)
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

duty_inputs = [arguments.synthesized_c, arguments.terms, arguments.counts]
if any(duty_inputs) and not all(duty_inputs):
    fail('the enable duties need --synthesized-c, --terms and --counts together')
for path in [arguments.instances_a, arguments.instances_c, arguments.netlist_a, arguments.netlist_c,
             *arguments.models, *(path for path in duty_inputs + [arguments.estimate] if path)]:
    if not os.path.isfile(path):
        fail(f'missing input {path}')


def progress(message):
    print(f'power compare: {message}', flush=True)


EVERY_CYCLE = 'flops loading every cycle'
BEHIND_NEW = 'flops behind new gates'
NO_GATE = 'flops with load enable in A, no gate in C'
BEHIND_WINDOW = 'flops behind window gates'
NEW_GATES = 'new clock gates'
WINDOW_GATES = 'window gates'
CORE_TREE = 'core_clk tree above the gates'
GATED_BUFFERS = 'clock buffers behind gates'
REGISTER_CLOCK = 'reg_clk tree and flops'
SRAMS = 'SRAMs'
OTHER = 'other logic'
HOLD = 'hold buffers'
REPAIR = 'repair buffers and remapped logic'
PHYSICAL = 'physical cells'
CLASSES = [EVERY_CYCLE, BEHIND_NEW, NO_GATE, BEHIND_WINDOW, NEW_GATES, WINDOW_GATES, CORE_TREE, GATED_BUFFERS,
           REGISTER_CLOCK, SRAMS, OTHER, HOLD, REPAIR, PHYSICAL]

# names that the router's repair steps give to the cells they add
HOLD_NAME = re.compile(r'hold\d+')
REPAIR_NAME = re.compile(r'(rebuffer|split|clone|wire|load_slew|fanout|max_cap|max_length|remap)\d+')
PHYSICAL_CELL = re.compile(r'sg13g2_(fill|decap|antenna|tap)\w*')

# measured power
progress(f'reading {arguments.instances_a}')
power_a, sum_a = read_instances(arguments.instances_a)
progress(f'{len(power_a)} instances, {sum_a * 1e3:.3f} mW in revision A')
progress(f'reading {arguments.instances_c}')
power_c, sum_c = read_instances(arguments.instances_c)
progress(f'{len(power_c)} instances, {sum_c * 1e3:.3f} mW in revision C')

# netlists
directions = netlist_reader.read_directions(arguments.models)
progress(f'reading {arguments.netlist_a}')
netlist_a = netlist_reader.Netlist(arguments.netlist_a, directions)
progress(f'reading {arguments.netlist_c}')
netlist_c = netlist_reader.Netlist(arguments.netlist_c, directions)


# clock port and clock gates in front of every clock buffer and sink, nearest gate last
def clock_places(netlist, roots):
    places = {}
    for root in roots:
        pending = [(root, ())]
        visited = set()
        while pending:
            net, chain = pending.pop()
            if net in visited:
                fail(f'{netlist.path}: clock net {net} is reached twice from {root}')
            visited.add(net)
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                if cell.startswith(('sg13g2_inv_', 'sg13g2_dly')):
                    fail(f'{netlist.path}: clock net {net} reaches {cell} {instance}, which the comparison does '
                         f'not follow')
                if places.get(instance, (root, chain)) != (root, chain):
                    fail(f'{netlist.path}: {instance} is reached from two clock paths')
                places[instance] = (root, chain)
                if cell.startswith('sg13g2_buf_') and pin == 'A':
                    pending.append((netlist.net(instance, 'X'), chain))
                elif cell == 'sg13g2_slgcp_1' and pin == 'CLK':
                    pending.append((netlist.net(instance, 'GCLK'), chain + (instance,)))
    return places


places_a = clock_places(netlist_a, ['core_clk', 'reg_clk'])
places_c = clock_places(netlist_c, ['core_clk', 'reg_clk'])

# window gates, the RTL's own, are the only clock gates of revision A
window_gates = {name for name, cell in netlist_a.cells.items() if cell == 'sg13g2_slgcp_1'}
gates_c = {name for name, cell in netlist_c.cells.items() if cell == 'sg13g2_slgcp_1'}
if not window_gates or not window_gates <= gates_c:
    fail(f'the {len(window_gates)} clock gates of {arguments.netlist_a} are not all in {arguments.netlist_c}')
new_gates = gates_c - window_gates
progress(f'{len(window_gates)} window gates, {len(new_gates)} new clock gates in revision C')

flops_a = {name for name, cell in netlist_a.cells.items() if netlist_reader.is_flop(cell)}
flops_c = {name for name, cell in netlist_c.cells.items() if netlist_reader.is_flop(cell)}
if flops_a != flops_c:
    fail(f'the flops differ: {len(flops_a - flops_c)} only in A ({sorted(flops_a - flops_c)[:3]}), '
         f'{len(flops_c - flops_a)} only in C ({sorted(flops_c - flops_a)[:3]})')


# A flop keeps the class of its clock in revision C in both columns, as the sizing does.
def flop_class(name):
    if name not in places_c:
        fail(f'{arguments.netlist_c}: flop {name} is on no clock tree')
    root, chain = places_c[name]
    if root == 'reg_clk':
        return REGISTER_CLOCK
    if any(gate in window_gates for gate in chain):
        return BEHIND_WINDOW
    if chain:
        return BEHIND_NEW
    return NO_GATE if '$_DFFE_' in name else EVERY_CYCLE


def is_clock_buffer(netlist, places, name):
    return name in places and netlist.cells[name].startswith('sg13g2_buf_')


def classify(name, entry, netlist, places, path):
    if name not in netlist.cells:
        if PHYSICAL_CELL.fullmatch(entry.cell):
            return PHYSICAL
        fail(f'{path}: instance {name} ({entry.cell}) is not in {netlist.path}')
    cell = netlist.cells[name]
    if cell != entry.cell:
        fail(f'{path}: instance {name} is {entry.cell}, but {cell} in {netlist.path}')
    if netlist_reader.is_flop(cell):
        return flop_class(name)
    if netlist_reader.is_sram(cell):
        return SRAMS
    if cell == 'sg13g2_slgcp_1':
        return WINDOW_GATES if name in window_gates else NEW_GATES
    if is_clock_buffer(netlist, places, name):
        root, chain = places[name]
        if root == 'reg_clk':
            return REGISTER_CLOCK
        return GATED_BUFFERS if chain else CORE_TREE
    if HOLD_NAME.fullmatch(name):
        return HOLD
    if REPAIR_NAME.fullmatch(name):
        return REPAIR
    return OTHER


# class and unit of every instance
by_class = {kind: [[], []] for kind in CLASSES}
by_unit = {}
revisions = ((0, power_a, netlist_a, places_a, arguments.instances_a),
             (1, power_c, netlist_c, places_c, arguments.instances_c))
for column, power, netlist, places, path in revisions:
    for name in netlist.cells:
        if name not in power:
            fail(f'instance {name} of {netlist.path} has no power in {path}')
    for name, entry in power.items():
        kind = classify(name, entry, netlist, places, path)
        unit = 'clock tree' if is_clock_buffer(netlist, places, name) else unit_of(name)
        by_class[kind][column].append(entry.total)
        by_unit.setdefault(unit, [[], []])[column].append(entry.total)


# totals against each file's sum
class_totals = [math.fsum(math.fsum(entry[column]) for entry in by_class.values()) for column in (0, 1)]
unit_totals = [math.fsum(math.fsum(entry[column]) for entry in by_unit.values()) for column in (0, 1)]
class_counts = [sum(len(entry[column]) for entry in by_class.values()) for column in (0, 1)]
for label, file_sum, count, path, column in (('A', sum_a, len(power_a), arguments.instances_a, 0),
                                              ('C', sum_c, len(power_c), arguments.instances_c, 1)):
    for table, total in (('class', class_totals[column]), ('unit', unit_totals[column])):
        if abs(total - file_sum) > 1e-9:
            fail(f'the {table} table of revision {label} adds up to {total * 1e3:.6f} mW, not the '
                 f'{file_sum * 1e3:.6f} mW of {path}')
    if class_counts[column] != count:
        fail(f'the class table of revision {label} holds {class_counts[column]} of the {count} instances of {path}')
progress(f'class and unit tables add up to {sum_a * 1e3:.3f} mW (A) and {sum_c * 1e3:.3f} mW (C)')


# enable net of a gate group
# Gates whose GATE nets are copies made by buffers or inverter pairs share their enable, so the trace goes back
# through them to the net that synthesis gave the gates.
def enable_source(net):
    for _ in range(100):
        driver = netlist_c.drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        cell = netlist_c.cells[instance]
        if cell.startswith(('sg13g2_buf_', 'sg13g2_dlygate')):
            net = netlist_c.net(instance, 'A')
            continue
        if cell.startswith('sg13g2_inv_'):
            inner = netlist_c.drivers.get(netlist_c.net(instance, 'A'))
            if inner and netlist_c.cells[inner[0]].startswith('sg13g2_inv_'):
                net = netlist_c.net(inner[0], 'A')
                continue
        return net
    fail(f'{arguments.netlist_c}: the enable path of {net} does not end')


# gate groups of revision C, with the clock buffers and flops behind their gates
groups = {}
group_of_gate = {}
for gate in sorted(gates_c):
    net = netlist_c.net(gate, 'GATE')
    if net is None:
        fail(f'{arguments.netlist_c}: clock gate {gate} has no GATE net')
    source = enable_source(net)
    group = groups.setdefault(source, {'net': source, 'gates': [], 'buffers': [], 'flops': []})
    group['gates'].append(gate)
    group_of_gate[gate] = group
for name, (root, chain) in places_c.items():
    if not chain:
        continue
    group = group_of_gate[chain[-1]]
    if is_clock_buffer(netlist_c, places_c, name):
        group['buffers'].append(name)
    elif name in flops_c:
        group['flops'].append(name)

# enable duty of each group in the workload of the synthesized netlist
# The duty is that of the enables in front of a gate's clock, its own GATE net and any window gate's.
synthesized = None
if arguments.synthesized_c:
    progress(f'reading {arguments.synthesized_c}')
    synthesized = netlist_reader.Netlist(arguments.synthesized_c, directions)
    terms, kinds, counts, edges, reset_edges = read_duties(arguments.terms, arguments.counts)
    progress(f'{edges} core_clk edges in the workload')


def duty_of(gates):
    found = set()
    for gate in gates:
        if gate not in synthesized.cells:
            return None
        chain = places_c[gate][1]
        literals = netlist_reader.enable_literals(synthesized, list(chain) + [gate])
        key = netlist_reader.term_key(literals)
        if key not in terms:
            return None
        found.add(counts[terms[key]] / edges)
    return found.pop() if len(found) == 1 else None


rows = []
for group in groups.values():
    gates = group['gates']
    flops = group['flops']
    if all(gate in window_gates for gate in gates):
        kind = 'window'
    elif any(places_c[gate][1] for gate in gates):
        kind = 'nested'
    else:
        kind = 'new'
    row = {
        'net': group['net'], 'kind': kind, 'unit': unit_of(flops[0] if flops else gates[0]),
        'gates': len(gates), 'buffers': len(group['buffers']), 'flops': len(flops),
        'gate_watts': math.fsum(power_c[name].total for name in gates),
        'buffer_watts': math.fsum(power_c[name].total for name in group['buffers']),
        'flop_watts_a': math.fsum(power_a[name].total for name in flops),
        'flop_watts_c': math.fsum(power_c[name].total for name in flops),
        'pattern': pattern(flops, unit_of(flops[0])) if flops else '(no flops)',
        'duty': duty_of(gates) if synthesized else None,
    }
    row['total'] = row['gate_watts'] + row['buffer_watts'] + row['flop_watts_c']
    rows.append(row)
rows.sort(key=lambda row: -row['total'])
progress(f'{len(rows)} gate groups in revision C')

# estimate of the sizing against the measurement
ESTIMATE_CLASSES = {
    'flops, every cycle': EVERY_CYCLE,
    'flops behind new gates': BEHIND_NEW,
    'flops, load enable, no gate': NO_GATE,
    'flops behind window gates': BEHIND_WINDOW,
    'new clock gates': NEW_GATES,
    'clock gates': WINDOW_GATES,
    'clock tree, core_clk': CORE_TREE,
    'clock tree, window': GATED_BUFFERS,
    'clock tree, reg_clk': REGISTER_CLOCK,
    'flops on reg_clk': REGISTER_CLOCK,
    'SRAMs': SRAMS,
    'other logic': OTHER,
    'physical cells': PHYSICAL,
}
# The sizing counts the repair and hold cells of A as other logic, so the three are compared together.
ESTIMATE_ROWS = [(kind, [kind]) for kind in CLASSES if kind not in (OTHER, HOLD, REPAIR)]
ESTIMATE_ROWS.insert(CLASSES.index(OTHER), ('other logic, hold and repair', [OTHER, HOLD, REPAIR]))
estimate = None
if arguments.estimate:
    estimate = collections.defaultdict(float)
    estimate_a = []
    with open(arguments.estimate) as table:
        if table.readline().rstrip('\n') != 'class\tcells\ta_w\tc_w':
            fail(f'{arguments.estimate}: unexpected header')
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 4 or not line.endswith('\n'):
                    raise ValueError
                before, after = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f'{arguments.estimate}:{number}: cannot read {line.rstrip()}')
            if fields[0] not in ESTIMATE_CLASSES:
                fail(f'{arguments.estimate}:{number}: the sizing class {fields[0]} has no measured class')
            estimate[ESTIMATE_CLASSES[fields[0]]] += after
            estimate_a.append(before)
    if abs(math.fsum(estimate_a) - sum_a) > 1e-9:
        fail(f'{arguments.estimate} starts from {math.fsum(estimate_a) * 1e3:.3f} mW of revision A, not the '
             f'{sum_a * 1e3:.3f} mW of {arguments.instances_a}')

# report
os.makedirs(arguments.out, exist_ok=True)
lines = []


def emit(text=''):
    lines.append(text)


def mw(value):
    return f'{value * 1e3:9.3f}'


def uw(value):
    return f'{value * 1e6:9.1f}'


emit('Measured power of revisions A and C')
emit(f'A {arguments.instances_a} ({arguments.netlist_a})')
emit(f'C {arguments.instances_c} ({arguments.netlist_c})')
emit()
emit('By class (a flop is counted in the class of its clock in C, in both columns)')
emit(f'{"class":44s} {"A cells":>8s} {"C cells":>8s} {"A mW":>9s} {"C mW":>9s} {"C - A":>9s}')
class_rows = []
for kind in CLASSES:
    values_a, values_c = by_class[kind]
    before, after = math.fsum(values_a), math.fsum(values_c)
    class_rows.append((kind, len(values_a), len(values_c), before, after))
    emit(f'{kind:44s} {len(values_a):8d} {len(values_c):8d} {mw(before)} {mw(after)} {mw(after - before)}')
emit(f'{"total":44s} {len(power_a):8d} {len(power_c):8d} {mw(sum_a)} {mw(sum_c)} {mw(sum_c - sum_a)}')
emit()
emit('By unit (every clock buffer under clock tree)')
emit(f'{"unit":44s} {"A mW":>9s} {"C mW":>9s} {"C - A":>9s}')
unit_rows = []
for unit, (values_a, values_c) in sorted(by_unit.items(), key=lambda item: -math.fsum(item[1][0])):
    before, after = math.fsum(values_a), math.fsum(values_c)
    unit_rows.append((unit, before, after))
    emit(f'{unit:44s} {mw(before)} {mw(after)} {mw(after - before)}')
emit(f'{"total":44s} {mw(sum_a)} {mw(sum_c)} {mw(sum_c - sum_a)}')
emit()
emit(f'Gate groups of C with the most remaining power, {min(arguments.top, len(rows))} of {len(rows)} '
     f'(gates sharing a GATE net; left = gates + buffers behind + flops, in C; nested = new gates behind a '
     f'window gate)')
emit(f'{"unit":12s} {"kind":6s} {"gates":>5s} {"bufs":>4s} {"flops":>5s} {"duty":>7s} {"gates uW":>9s} '
     f'{"bufs uW":>9s} {"flops A":>9s} {"flops C":>9s} {"left uW":>9s}  register')
for row in rows[:arguments.top]:
    duty = f'{row["duty"]:7.4f}' if row['duty'] is not None else f'{"-":>7s}'
    emit(f'{row["unit"]:12s} {row["kind"]:6s} {row["gates"]:5d} {row["buffers"]:4d} {row["flops"]:5d} {duty} '
         f'{uw(row["gate_watts"])} {uw(row["buffer_watts"])} {uw(row["flop_watts_a"])} {uw(row["flop_watts_c"])} '
         f'{uw(row["total"])}  {row["pattern"]}')
grouped = [math.fsum(row[key] for row in rows) for key in ('gate_watts', 'buffer_watts', 'flop_watts_a', 'flop_watts_c',
                                                            'total')]
emit(f'All {len(rows)} groups: gates {grouped[0] * 1e3:.3f} mW, buffers behind {grouped[1] * 1e3:.3f} mW, flops '
     f'{grouped[2] * 1e3:.3f} mW in A and {grouped[3] * 1e3:.3f} mW in C, {grouped[4] * 1e3:.3f} mW left in C.')
if synthesized is None:
    emit('No enable duties were given.')
elif any(row['duty'] is None for row in rows):
    emit(f'{sum(row["duty"] is None for row in rows)} groups have gates without a probe term, so no duty.')
emit()
if estimate is None:
    emit('No sizing estimate was given.')
else:
    emit(f'Sizing estimate against the measurement of C ({arguments.estimate})')
    emit(f'{"class":44s} {"A mW":>9s} {"estimate":>9s} {"measured":>9s} {"off by":>9s} {"off %":>7s}')
    misses = []
    for label, kinds in ESTIMATE_ROWS:
        before = math.fsum(math.fsum(by_class[kind][0]) for kind in kinds)
        after = math.fsum(math.fsum(by_class[kind][1]) for kind in kinds)
        guess = math.fsum(estimate[kind] for kind in kinds)
        share = f'{(guess - after) / after * 100:7.1f}' if after > 1e-6 else f'{"-":>7s}'
        misses.append((abs(guess - after), label, guess - after))
        emit(f'{label:44s} {mw(before)} {mw(guess)} {mw(after)} {mw(guess - after)} {share}')
    guess_total = math.fsum(estimate.values())
    emit(f'{"total":44s} {mw(sum_a)} {mw(guess_total)} {mw(sum_c)} {mw(guess_total - sum_c)} '
         f'{(guess_total - sum_c) / sum_c * 100:7.1f}')
    misses.sort(reverse=True)
    emit('Largest misses (estimate - measured): ' +
         ', '.join(f'{label} {value * 1e3:+.3f} mW' for _, label, value in misses[:3]))

report = '\n'.join(lines) + '\n'
with open(os.path.join(arguments.out, 'compare.txt'), 'w') as output:
    output.write(report)
with open(os.path.join(arguments.out, 'classes.tsv'), 'w') as output:
    output.write('class\ta_cells\tc_cells\ta_w\tc_w\n')
    for kind, count_a, count_c, before, after in class_rows:
        output.write(f'{kind}\t{count_a}\t{count_c}\t{before:.9e}\t{after:.9e}\n')
with open(os.path.join(arguments.out, 'units.tsv'), 'w') as output:
    output.write('unit\ta_w\tc_w\n')
    for unit, before, after in unit_rows:
        output.write(f'{unit}\t{before:.9e}\t{after:.9e}\n')
columns = ['unit', 'kind', 'gates', 'buffers', 'flops', 'duty', 'gate_watts', 'buffer_watts', 'flop_watts_a',
           'flop_watts_c', 'total', 'net', 'pattern']
with open(os.path.join(arguments.out, 'groups.tsv'), 'w') as output:
    output.write('\t'.join(columns) + '\n')
    for row in rows:
        output.write('\t'.join('-' if row[column] is None else
                               f'{row[column]:.6g}' if isinstance(row[column], float) else str(row[column])
                               for column in columns) + '\n')

print(report, end='')
progress(f'wrote {arguments.out}/compare.txt, classes.tsv, units.tsv and groups.tsv')
