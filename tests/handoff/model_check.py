#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, name):
        return [child for child in self.children if child.name == name]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith('/*') or word == '\\\n':
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as file:
        words = list(tokens(file.read())) + ['}']
    position = 0

    def parse_body(group):
        nonlocal position
        while words[position] != '}':
            name = words[position]
            position += 1
            if words[position] == ':':
                group.attributes[name] = unquote(words[position + 1])
                position += 3 if words[position + 2] == ';' else 2
                continue
            if words[position] != '(':
                raise ValueError(f'{path}: unexpected {words[position]!r} after {name}')
            position += 1
            args = []
            while words[position] != ')':
                if words[position] != ',':
                    args.append(unquote(words[position]))
                position += 1
            position += 1
            if words[position] == '{':
                position += 1
                child = Group(name, args)
                parse_body(child)
                position += 1
                group.children.append(child)
            else:
                group.attributes[name] = args
                if words[position] == ';':
                    position += 1

    root = Group('root', [])
    parse_body(root)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: expected one library group')
    return libraries[0]


def numbers(args):
    return [float(value) for value in ','.join(args).replace(' ', '').split(',') if value]


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (load - index[low]) / span


def model_arcs(library, cell_name):
    cells = [cell for cell in library.find('cell') if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f'the model holds no cell {cell_name}')
    pins = []
    for child in cells[0].children:
        if child.name == 'pin':
            pins.append(child)
        elif child.name == 'bus':
            pins.extend(child.find('pin'))
    arcs = {}
    capacitance = {}
    combinational = 0
    for pin in pins:
        port = pin.args[0]
        capacitance[port] = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            clock = timing.attributes.get('related_pin', '')
            if kind in ('combinational', 'min_clock_tree_path', 'max_clock_tree_path'):
                combinational += kind == 'combinational'
                continue
            match = re.fullmatch(r'(setup|hold)_(rising|falling)|(rising|falling)_edge', kind)
            if not match:
                raise ValueError(f'{port}: timing type {kind} is not judged by this check')
            if match.group(1):
                check = match.group(1)
                edge = 'rise' if match.group(2) == 'rising' else 'fall'
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            else:
                check = 'clock_to_output'
                edge = 'rise' if match.group(3) == 'rising' else 'fall'
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            for transition, table_name in tables.items():
                tables_found = timing.find(table_name)
                if not tables_found:
                    continue
                table = tables_found[0]
                values = numbers(table.attributes['values'])
                index = numbers(table.attributes['index_1']) if 'index_1' in table.attributes else [0.0]
                arcs[(port, check, clock, edge, transition)] = (index, values)
    return arcs, capacitance, combinational


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('port_timing')
    parser.add_argument('report')
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    parser.add_argument('--cell', default='rip_top')
    parser.add_argument('--label', default='')
    options = parser.parse_args()

    try:
        arcs, capacitance, combinational = model_arcs(parse_liberty(options.model), options.cell)
        with open(options.port_timing) as file:
            rows = list(csv.DictReader(file, delimiter='\t'))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'model check {options.label}: cannot read the inputs: {error}')
        print(f'model check {options.label} FAIL')
        return 1
    if not rows:
        print(f'model check {options.label}: the port timing table is empty')
        print(f'model check {options.label} FAIL')
        return 1

    misses = []
    compared = 0
    worst = 0.0
    early_gap = 0.0
    early_port = ''
    seen = set()
    for row in rows:
        kind = row['kind']
        judged = kind != 'clock_to_output_early'
        check = 'clock_to_output' if not judged else kind
        key = (row['port'], check, row['clock'], row['clock_edge'], row['transition'])
        reference = float(row['value_ps'])
        if key not in arcs:
            if judged:
                misses.append(f'{row["port"]} {kind} to {row["clock"]} {row["clock_edge"]} {row["transition"]}: '
                              f'block {reference:.1f} ps, no arc in the model')
            continue
        index, values = arcs[key]
        # the timer adds the pin capacitance of the model to the load
        load = float(row['load_ff']) + capacitance[row['port']] if row['load_ff'] else 0.0
        value = interpolate(index, values, load)
        if not judged:
            if value - reference > early_gap:
                early_gap = value - reference
                early_port = row['port']
            continue
        seen.add(key)
        compared += 1
        difference = value - reference
        if abs(difference) > abs(worst):
            worst = difference
        if abs(difference) > options.tolerance:
            misses.append(f'{row["port"]} {kind} to {row["clock"]} {row["clock_edge"]} {row["transition"]}: '
                          f'model {value:.1f} ps, block {reference:.1f} ps, difference {difference:+.1f} ps')
    for key in sorted(set(arcs) - seen):
        port, check, clock, edge, transition = key
        misses.append(f'{port} {check} to {clock} {edge} {transition}: arc in the model, none in the block')

    verdict = 'FAIL' if misses else 'PASS'
    summary = (f'model check {options.label}: {compared} arcs compared, worst difference {worst:+.2f} ps '
               f'(tolerance {options.tolerance:.1f} ps), {len(misses)} misses, '
               f'{combinational} combinational arcs not judged, '
               f'early clock to output up to {early_gap:.1f} ps below the model ({early_port or "none"}) {verdict}')
    with open(options.report, 'w') as file:
        file.write(summary + '\n')
        for line in misses:
            file.write(line + '\n')
    print(summary)
    for line in misses[:10]:
        print('  ' + line)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
