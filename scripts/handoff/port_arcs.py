#!/usr/bin/env python3
import collections
import csv
import re
import sys

raw, inputs, sweep, late_output, early_output = sys.argv[1:6]

checks = {}
with open(inputs) as file:
    for row in csv.DictReader(file, delimiter='\t'):
        checks[(row['port'], row['check'], row['clock'], row['clock_edge'], row['transition'])] = float(row['value_ps'])

delays = {'late': collections.defaultdict(dict), 'early': collections.defaultdict(dict)}
with open(sweep) as file:
    for row in csv.DictReader(file, delimiter='\t'):
        key = (row['port'], row['kind'], row['related'], row['clock_edge'], row['transition'])
        delays[row['side']][key][float(row['load_ff'])] = float(row['delay_ps'])
loads = sorted({load for table in delays['late'].values() for load in table})
if not checks or not loads:
    sys.exit(f'Error: {inputs} or {sweep} is empty')
if set(delays['late']) != set(delays['early']):
    only = sorted(set(delays['late']) ^ set(delays['early']))
    sys.exit(f'Error: {len(only)} output arcs have a late or an early delay but not both, e.g. {only[0]}')

with open(raw) as file:
    lines = file.read().split('\n')


def model(side, library_suffix):
    table = delays[side]
    text = []
    pin = related = kind = constraint = None
    capacitance = 0.0
    replaced = set()
    skip = False
    for line in lines:
        if skip:
            if line.strip() == '}':
                skip = False
            continue
        match = re.match(r'library \((\w+)\) \{', line)
        if match:
            text.append(f'library ({match.group(1)}{library_suffix}) {{')
            continue
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin, capacitance = match.group(1), 0.0
        match = re.match(r'\s*capacitance : ([-\d.]+);', line)
        if match:
            capacitance = float(match.group(1))
        match = re.match(r'\s*related_pin : "([^"]+)";', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            kind = match.group(1)

        # setup and hold
        match = re.match(r'\s*(rise|fall)_constraint\(scalar\) \{', line)
        if match:
            constraint = match.group(1)
        elif line.strip() == '}':
            constraint = None
        match = re.match(r'(\s*)values\("[-\d.]+"\);', line)
        if match and constraint and re.fullmatch(r'(setup|hold)_(rising|falling)', kind or ''):
            check, edge = kind.split('_')
            key = (pin, check, related, 'rise' if edge == 'rising' else 'fall', constraint)
            if key not in checks:
                sys.exit(f'Error: the block has no {check} of {pin} to {related} for a {constraint} input')
            text.append(f'{match.group(1)}values("{checks[key]:.5f}");')
            replaced.add(('check',) + key)
            continue

        # clocked and combinational outputs
        match = re.match(r'(\s*)cell_(rise|fall)\(\w+\) \{', line)
        if match and kind in ('rising_edge', 'falling_edge', 'combinational'):
            indent, transition = match.groups()
            if kind == 'combinational':
                key = (pin, 'combinational', related, '', transition)
            else:
                key = (pin, 'clocked', related, 'rise' if kind == 'rising_edge' else 'fall', transition)
            if key not in table or set(table[key]) != set(loads):
                sys.exit(f'Error: no {side} delays of {pin} at every load for the {kind} arc of {related}')
            # the timer adds the model pin's own capacitance to the load that it drives
            index = ','.join(f'{load + capacitance:.5f}' for load in loads)
            values = ','.join(f'{table[key][load]:.5f}' for load in loads)
            text += [f'{indent}cell_{transition}(output_load) {{',
                     f'{indent}  index_1("{index}");',
                     f'{indent}  values("{values}");',
                     f'{indent}}}']
            replaced.add(('output',) + key)
            skip = True
            continue

        text.append(line)
        if re.match(r'\s*nom_voltage', line):
            text += ['', '  lu_table_template(output_load) {',
                     '    variable_1 : total_output_net_capacitance;',
                     '    index_1("' + ','.join(f'{load:.5f}' for load in loads) + '");',
                     '  }']

    missing = {('check',) + key for key in checks} | {('output',) + key for key in table}
    missing -= replaced
    if missing:
        sys.exit(f'Error: {len(missing)} port arcs of the block are not in the {side} model, e.g. {sorted(missing)[0]}')
    return text


for side, suffix, output in (('late', '', late_output), ('early', '_early', early_output)):
    text = model(side, suffix)
    with open(output, 'w') as file:
        file.write('\n'.join(text))
    clocked = sum(key[1] == 'clocked' for key in delays[side])
    combinational = sum(key[1] == 'combinational' for key in delays[side])
    print(f'{output}: {len(checks)} setup and hold arcs, {clocked} clocked and {combinational} combinational '
          f'output tables, {side}, from {len(loads)} loads')
