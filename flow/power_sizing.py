#!/usr/bin/env python3
# Clock gating power sizing of revision C

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_netlist as netlist_reader
from power_netlist import fail
from power_tables import pattern, read_duties, read_instances, register_of, unit_of

parser = argparse.ArgumentParser()
parser.add_argument('--netlist-c', required=True)
parser.add_argument('--netlist-a', required=True)
parser.add_argument('--instances', required=True)
parser.add_argument('--models', nargs='+', required=True)
parser.add_argument('--terms', required=True)
parser.add_argument('--counts', required=True)
parser.add_argument('--target-mw', type=float, default=107.0)
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

for path in [arguments.netlist_c, arguments.netlist_a, arguments.instances, arguments.terms, arguments.counts,
             *arguments.models]:
    if not os.path.isfile(path):
        fail(f'missing input {path}')


def progress(message):
    print(f'power sizing: {message}', flush=True)


# power of every instance of revision A
progress(f'reading {arguments.instances}')
power, total_a = read_instances(arguments.instances)
progress(f'{len(power)} instances, {total_a * 1e3:.1f} mW in revision A')

# netlists
directions = netlist_reader.read_directions(arguments.models)
progress(f'reading {arguments.netlist_a}')
netlist_a = netlist_reader.Netlist(arguments.netlist_a, directions)
progress(f'reading {arguments.netlist_c}')
netlist_c = netlist_reader.Netlist(arguments.netlist_c, directions)


def watts(name):
    if name not in power:
        fail(f'instance {name} has no power in {arguments.instances}')
    return power[name].total


# duty counts of the workload
terms, kinds, counts, edges, reset_edges = read_duties(arguments.terms, arguments.counts)
progress(f'{edges} core_clk edges in the workload, {reset_edges} of them in reset')

# The layout ties the test enables to scan_en, which the workload holds low.
for index, kind in kinds.items():
    if kind == 'test' and counts[index]:
        fail(f'a clock gate test enable is high at {counts[index]} edges of the workload')


# edges at which every gate of a chain is enabled
def enabled(gates, what):
    if not gates:
        return edges
    key = netlist_reader.term_key(netlist_reader.enable_literals(netlist_c, gates))
    if key not in terms:
        fail(f'{what}: the GATE term {key} never appears in the counts')
    return counts[terms[key]]


# clock trees of revision A
# Buffers are followed from each clock port to the sinks, and again behind each window clock gate.
def tree(netlist, root):
    buffers = []
    sinks = []
    gates = []
    pending = [root]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell.startswith('sg13g2_buf_') and pin == 'A':
                buffers.append(instance)
                pending.append(netlist.net(instance, 'X'))
            elif cell.startswith(('sg13g2_inv_', 'sg13g2_dly')):
                fail(f'{netlist.path}: clock net {net} reaches {cell} {instance}, which the sizing does not follow')
            else:
                sinks.append((instance, pin))
                if cell == 'sg13g2_slgcp_1' and pin == 'CLK':
                    gates.append(instance)
    return buffers, sinks, gates


window_gates = sorted(name for name, cell in netlist_a.cells.items() if cell == 'sg13g2_slgcp_1')
if not window_gates:
    fail(f'{arguments.netlist_a} has no clock gate, so the gate power is unknown')
gate_watts = sum(watts(name) for name in window_gates) / len(window_gates)

main_buffers, main_sinks, main_gates = tree(netlist_a, 'core_clk')
if sorted(main_gates) != window_gates:
    fail(f'{arguments.netlist_a}: the clock gates on the core_clk tree are not all of its clock gates')
window_buffers = []
window_sinks = []
for gate in window_gates:
    buffers, sinks, gates = tree(netlist_a, netlist_a.net(gate, 'GCLK'))
    if gates:
        fail(f'{arguments.netlist_a}: clock gate {gates[0]} stands behind {gate}')
    window_buffers += buffers
    window_sinks += sinks
register_buffers, register_sinks, _ = tree(netlist_a, 'reg_clk')

main_tree_watts = sum(watts(name) for name in main_buffers)
window_tree_watts = sum(watts(name) for name in window_buffers)
sink_watts = {'main': main_tree_watts / len(main_sinks),
              'window': window_tree_watts / max(len(window_sinks), 1)}
progress(f'A clock tree: {len(main_buffers)} buffers, {main_tree_watts * 1e3:.2f} mW, {len(main_sinks)} sinks '
         f'({sink_watts["main"] * 1e6:.2f} uW a sink), and behind the window gates {len(window_buffers)} '
         f'buffers, {window_tree_watts * 1e3:.2f} mW, {len(window_sinks)} sinks')

# classes of revision A
flop_domain_a = {}
for instance, pin in main_sinks:
    flop_domain_a[instance] = 'main'
for instance, pin in window_sinks:
    flop_domain_a[instance] = 'window'
for instance, pin in register_sinks:
    flop_domain_a[instance] = 'reg_clk'

class_a = {}
for name, (cell, *_) in power.items():
    if name not in netlist_a.cells:
        class_a[name] = 'physical cells'
    elif netlist_reader.is_flop(cell):
        domain = flop_domain_a.get(name)
        if domain is None:
            fail(f'{arguments.netlist_a}: flop {name} is on no clock tree')
        if domain == 'main':
            class_a[name] = 'flops, load enable' if '$_DFFE_' in name else 'flops, every cycle'
        elif domain == 'window':
            class_a[name] = 'flops behind window gates'
        else:
            class_a[name] = 'flops on reg_clk'
    elif netlist_reader.is_sram(cell):
        class_a[name] = 'SRAMs'
    elif cell == 'sg13g2_slgcp_1':
        class_a[name] = 'clock gates'
    else:
        class_a[name] = 'other logic'
for name in main_buffers:
    class_a[name] = 'clock tree, core_clk'
for name in window_buffers:
    class_a[name] = 'clock tree, window'
for name in register_buffers:
    class_a[name] = 'clock tree, reg_clk'

# clock of every flop of revision C
clocks = netlist_reader.Clocks(netlist_c, ['core_clk', 'reg_clk'])
new_gates = {name for name, cell in netlist_c.cells.items()
             if cell == 'sg13g2_slgcp_1' and netlist_a.cells.get(name) != 'sg13g2_slgcp_1'}
class_c = {}
groups = {}
for name, cell in netlist_c.cells.items():
    if cell == 'sg13g2_slgcp_1' and name in new_gates:
        root, chain = clocks.source(netlist_c.net(name, 'CLK'))
        key = (netlist_c.net(name, 'GATE'), tuple(chain))
        groups.setdefault(key, {'flops': [], 'gates': []})['gates'].append(name)
    if not netlist_reader.is_flop(cell):
        continue
    root, chain = clocks.source(netlist_c.net(name, 'CLK'))
    if root is None:
        fail(f'{arguments.netlist_c}: the clock of flop {name} comes from no clock port')
    if root == 'reg_clk':
        class_c[name] = 'flops on reg_clk'
    elif chain and chain[-1] in new_gates:
        key = (netlist_c.net(chain[-1], 'GATE'), tuple(chain[:-1]))
        groups.setdefault(key, {'flops': [], 'gates': []})['flops'].append(name)
        class_c[name] = 'flops behind window gates' if chain[:-1] else 'flops behind new gates'
    elif chain:
        class_c[name] = 'flops behind window gates'
    else:
        class_c[name] = 'flops, load enable, no gate' if '$_DFFE_' in name else 'flops, every cycle'
    if name not in power and not class_c[name].startswith('flops behind'):
        fail(f'flop {name} of revision C has no power in revision A')
progress(f'C: {len(new_gates)} new clock gates in {len(groups)} groups')

# register groups
rows = []
for (gate_net, outer), group in groups.items():
    flops = group['flops']
    gates = group['gates']
    unit = unit_of(flops[0] if flops else gates[0])
    what = f'register group {unit} {pattern(flops, unit)} (GATE {gate_net})'
    for name in flops:
        if name not in power:
            fail(f'{what}: no power in revision A for its flop {name}')
    flop_watts = sum(watts(name) for name in flops)
    flop_internal = sum(power[name].internal for name in flops)
    gate_edges = enabled([gates[0]], what)
    gate_duty = gate_edges / edges
    clock_duty = enabled(list(outer) + [gates[0]], what) / edges
    prior = enabled(list(outer), what) / edges
    kept = clock_duty / prior if prior > 0 else 0.0
    flop_saving = flop_watts * (1.0 - kept)
    gate_cost = len(gates) * gate_watts * prior
    tree_saving = sink_watts['window' if outer else 'main'] * (len(flops) * (1.0 - kept) - len(gates))
    rows.append({
        'unit': unit, 'pattern': pattern(flops, unit), 'flops': len(flops), 'gates': len(gates),
        'duty': gate_duty, 'edges': gate_edges, 'clock_duty': clock_duty, 'prior': prior, 'outer': outer,
        'gate_net': gate_net,
        'flop_watts': flop_watts, 'flop_internal': flop_internal, 'flop_saving': flop_saving,
        'gate_watts': gate_cost, 'saving': flop_saving - gate_cost, 'tree_saving': tree_saving,
        'conservative': flop_internal * (1.0 - kept) - gate_cost,
        'names': flops,
    })
rows.sort(key=lambda row: -row['saving'])
for name in netlist_a.cells:
    if name not in power:
        fail(f'instance {name} of {arguments.netlist_a} has no power in {arguments.instances}')

# flops that keep the clock every cycle
ungated = collections.defaultdict(list)
every_cycle = collections.defaultdict(list)
for name, kind in class_c.items():
    if kind == 'flops, load enable, no gate':
        ungated[register_of(name)[0]].append(name)
    elif kind == 'flops, every cycle':
        every_cycle[register_of(name)[0]].append(name)


def register_rows(registers):
    result = []
    for register, names in registers.items():
        unit = unit_of(register)
        result.append({'unit': unit, 'pattern': pattern(names, unit), 'flops': len(names),
                       'watts': sum(watts(name) for name in names)})
    return sorted(result, key=lambda row: -row['watts'])


ungated_rows = register_rows(ungated)
every_cycle_rows = register_rows(every_cycle)

# SRAM selects against accesses
sram_rows = []
for name, cell in sorted(netlist_c.cells.items()):
    if not netlist_reader.is_sram(cell):
        continue
    row = {'name': name, 'watts': power[name].total if name in power else float('nan')}
    for port, select, access in (('write', 'A_MEN', 'A_WEN'), ('read', 'B_MEN', 'B_REN')):
        select_net = netlist_c.net(name, select)
        access_net = netlist_c.net(name, access)
        found = []
        for literals in ([(select_net, True)], [(access_net, True)], [(select_net, True), (access_net, False)]):
            key = netlist_reader.term_key(literals)
            if key not in terms:
                fail(f'SRAM {name}: the term {key} never appears in the counts')
            found.append(counts[terms[key]])
        row[port] = found
    sram_rows.append(row)

# estimate of revision C by class and unit
# Each instance of A keeps its power, less the saving of its group; the new gates and the clock tree are added.
flop_saving_by_name = {}
for row in rows:
    share = row['flop_saving'] / row['flop_watts'] if row['flop_watts'] > 0 else 0.0
    for name in row['names']:
        flop_saving_by_name[name] = watts(name) * share

by_class = collections.OrderedDict()
by_unit = collections.OrderedDict()


def account(table, key, before, after, count=1):
    entry = table.setdefault(key, [0, 0.0, 0.0])
    entry[0] += count
    entry[1] += before
    entry[2] += after


for name, (cell, *_, total) in power.items():
    kind = class_a[name]
    if kind.startswith('flops'):
        kind = class_c.get(name)
        if kind is None:
            fail(f'flop {name} of revision A is not in revision C')
    after = total - flop_saving_by_name.get(name, 0.0)
    unit = 'clock tree' if kind.startswith('clock tree') else unit_of(name)
    account(by_class, kind, total, after)
    account(by_unit, unit, total, after)

top_rows = [row for row in rows if not row['outer']]
window_rows = [row for row in rows if row['outer']]
main_tree_saving = sum(row['tree_saving'] for row in top_rows)
window_tree_saving = sum(row['tree_saving'] for row in window_rows)
account(by_class, 'clock tree, core_clk', 0.0, -main_tree_saving, 0)
account(by_class, 'clock tree, window', 0.0, -window_tree_saving, 0)
account(by_unit, 'clock tree', 0.0, -main_tree_saving - window_tree_saving, 0)
for row in rows:
    account(by_class, 'new clock gates', 0.0, row['gate_watts'], row['gates'])
    account(by_unit, row['unit'], 0.0, row['gate_watts'], 0)

total_c = sum(entry[2] for entry in by_class.values())
conservative_c = (total_a - sum(row['conservative'] for row in rows) - main_tree_saving - window_tree_saving)

# report
os.makedirs(arguments.out, exist_ok=True)
lines = []


def emit(text=''):
    lines.append(text)


def mw(value):
    return f'{value * 1e3:9.3f}'


def uw(value):
    return f'{value * 1e6:10.1f}'


emit(f'Revision C clock gating sizing, workload of {edges} core_clk edges ({reset_edges} in reset)')
emit(f'C netlist {arguments.netlist_c}, A netlist {arguments.netlist_a}')
emit(f'A power {arguments.instances}')
emit()
emit('Revision A by class')
emit(f'{"class":32s} {"cells":>8s} {"mW":>9s}')
a_classes = collections.OrderedDict()
for name, kind in class_a.items():
    entry = a_classes.setdefault(kind, [0, 0.0])
    entry[0] += 1
    entry[1] += watts(name)
for kind, (count, value) in sorted(a_classes.items(), key=lambda item: -item[1][1]):
    emit(f'{kind:32s} {count:8d} {mw(value)}')
emit(f'{"total":32s} {len(power):8d} {mw(total_a)}')
window_flops = a_classes.get('flops behind window gates', [0, 0.0])
emit(f'Flops behind the window gates average {window_flops[1] / max(window_flops[0], 1) * 1e6:.3f} uW.')
emit()
emit('Revision C estimate by class (A power of the same cells, then C)')
emit(f'{"class":32s} {"cells":>8s} {"A mW":>9s} {"C mW":>9s} {"change":>9s}')
for kind, (count, before, after) in sorted(by_class.items(), key=lambda item: -item[1][2]):
    emit(f'{kind:32s} {count:8d} {mw(before)} {mw(after)} {mw(after - before)}')
emit(f'{"total":32s} {"":8s} {mw(total_a)} {mw(total_c)} {mw(total_c - total_a)}')
emit()
emit('Revision C estimate by unit')
emit(f'{"unit":32s} {"A mW":>9s} {"C mW":>9s} {"change":>9s}')
for unit, (count, before, after) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
    emit(f'{unit:32s} {mw(before)} {mw(after)} {mw(after - before)}')
emit(f'{"total":32s} {mw(total_a)} {mw(total_c)} {mw(total_c - total_a)}')
emit()
verdict = 'within' if total_c * 1e3 <= arguments.target_mw else 'over'
emit(f'Estimate for C: {total_c * 1e3:.1f} mW against {arguments.target_mw:.1f} mW, {verdict} by '
     f'{abs(arguments.target_mw - total_c * 1e3):.1f} mW')
emit(f'With only the flops\' internal power scaled by the duty: {conservative_c * 1e3:.1f} mW')
emit(f'Gate power {gate_watts * 1e6:.2f} uW (mean of A\'s {len(window_gates)} window gates); clock tree '
     f'{sink_watts["main"] * 1e6:.2f} uW a sink on core_clk, {sink_watts["window"] * 1e6:.3f} uW behind the window '
     f'gates; clock tree saving {main_tree_saving * 1e3:.2f} mW and {window_tree_saving * 1e3:.3f} mW')
emit()
# groups summed by register family: indexes and bit ranges taken out of the first register of each group
families = {}
for row in rows:
    family = re.sub(r'\[[0-9:]+\]', '[]', row['pattern'].split()[0])
    entry = families.setdefault((row['unit'], family), {'groups': 0, 'flops': 0, 'gates': 0, 'edges': 0,
                                                        'flop_watts': 0.0, 'saving': 0.0, 'low': 1.0, 'high': 0.0})
    entry['groups'] += 1
    entry['flops'] += row['flops']
    entry['gates'] += row['gates']
    entry['edges'] += row['edges'] * row['flops']
    entry['flop_watts'] += row['flop_watts']
    entry['saving'] += row['saving']
    entry['low'] = min(entry['low'], row['duty'])
    entry['high'] = max(entry['high'], row['duty'])
emit(f'Register families, {len(families)} in all, largest saving first (duty weighted by flops, then its range)')
emit(f'{"unit":12s} {"groups":>6s} {"flops":>5s} {"gates":>5s} {"duty":>7s} {"lowest":>7s} {"highest":>7s} '
     f'{"A uW":>10s} {"saving uW":>10s}  family')
for (unit, family), entry in sorted(families.items(), key=lambda item: -item[1]['saving']):
    emit(f'{unit:12s} {entry["groups"]:6d} {entry["flops"]:5d} {entry["gates"]:5d} '
         f'{entry["edges"] / entry["flops"] / edges:7.4f} {entry["low"]:7.4f} {entry["high"]:7.4f} '
         f'{uw(entry["flop_watts"])} {uw(entry["saving"])}  {family}')
emit()
emit(f'Register groups, {len(rows)} in all, largest saving first (duty of GATE; behind a window gate the '
     f'clock duty and the window duty follow)')
emit(f'{"unit":12s} {"flops":>5s} {"gates":>5s} {"edges":>6s} {"duty":>7s} {"A uW":>10s} {"gate uW":>10s} '
     f'{"saving uW":>10s}  register')
for row in rows:
    extra = '' if not row['outer'] else f'  (clock {row["clock_duty"]:.4f} of window {row["prior"]:.4f})'
    emit(f'{row["unit"]:12s} {row["flops"]:5d} {row["gates"]:5d} {row["edges"]:6d} {row["duty"]:7.5f} '
         f'{uw(row["flop_watts"])} '
         f'{uw(row["gate_watts"])} {uw(row["saving"])}  {row["pattern"]}{extra}')
emit()
ungated_flops = sum(row['flops'] for row in ungated_rows)
emit(f'Flops with a load enable in A and no gate in C: {ungated_flops} flops, '
     f'{sum(row["watts"] for row in ungated_rows) * 1e3:.3f} mW')
emit(f'{"unit":12s} {"flops":>5s} {"A uW":>10s}  register')
for row in ungated_rows:
    emit(f'{row["unit"]:12s} {row["flops"]:5d} {uw(row["watts"])}  {row["pattern"]}')
emit()
emit(f'Flops that load every cycle: {sum(row["flops"] for row in every_cycle_rows)} flops, '
     f'{sum(row["watts"] for row in every_cycle_rows) * 1e3:.3f} mW')
emit(f'{"unit":12s} {"flops":>5s} {"A uW":>10s}  register')
for row in every_cycle_rows:
    emit(f'{row["unit"]:12s} {row["flops"]:5d} {uw(row["watts"])}  {row["pattern"]}')
emit()
emit('SRAM selects against accesses (duty at core_clk edges; edges selected without the access)')
emit(f'{"SRAM":44s} {"A_MEN":>7s} {"write":>7s} {"extra":>6s} {"B_MEN":>7s} {"read":>7s} {"extra":>6s} '
     f'{"A mW":>7s}')
for row in sram_rows:
    write_select, write_access, write_extra = row['write']
    read_select, read_access, read_extra = row['read']
    emit(f'{row["name"]:44s} {write_select / edges:7.4f} {write_access / edges:7.4f} {write_extra:6d} '
         f'{read_select / edges:7.4f} {read_access / edges:7.4f} {read_extra:6d} {row["watts"] * 1e3:7.3f}')

report = '\n'.join(lines) + '\n'
with open(os.path.join(arguments.out, 'sizing.txt'), 'w') as output:
    output.write(report)

columns = ['unit', 'pattern', 'flops', 'gates', 'edges', 'duty', 'clock_duty', 'prior', 'flop_watts', 'gate_watts',
           'saving', 'tree_saving', 'gate_net']
with open(os.path.join(arguments.out, 'groups.tsv'), 'w') as output:
    output.write('\t'.join(columns) + '\n')
    for row in rows:
        output.write('\t'.join(f'{row[column]:.6g}' if isinstance(row[column], float) else str(row[column])
                               for column in columns) + '\n')

for file_name, table in (('ungated.tsv', ungated_rows), ('every_cycle.tsv', every_cycle_rows)):
    with open(os.path.join(arguments.out, file_name), 'w') as output:
        output.write('unit\tregister\tflops\ta_w\n')
        for row in table:
            output.write(f'{row["unit"]}\t{row["pattern"]}\t{row["flops"]}\t{row["watts"]:.6e}\n')

# estimate by class, for the comparison with the measured layout
with open(os.path.join(arguments.out, 'estimate.tsv'), 'w') as output:
    output.write('class\tcells\ta_w\tc_w\n')
    for kind, (count, before, after) in by_class.items():
        output.write(f'{kind}\t{count}\t{before:.9e}\t{after:.9e}\n')

print(report, end='')
progress(f'wrote {arguments.out}/sizing.txt, groups.tsv, ungated.tsv, every_cycle.tsv and estimate.tsv')
