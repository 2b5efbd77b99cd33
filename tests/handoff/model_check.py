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
    for pin in pins:
        port = pin.args[0]
        capacitance[port] = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            clock = timing.attributes.get('related_pin', '')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                continue
            match = re.fullmatch(r'(setup|hold)_(rising|falling)|(rising|falling)_edge|combinational', kind)
            if not match:
                raise ValueError(f'{port}: timing type {kind} is not judged by this check')
            if kind == 'combinational':
                check = 'combinational'
                edge = ''
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            elif match.group(1):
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
    return arcs, capacitance


def evaluate(arcs, capacitance, row, check):
    index, values = arcs[(row['port'], check, row['clock'], row['clock_edge'], row['transition'])]
    # the timer adds the pin capacitance of the model to the load
    load = float(row['load_ff']) + capacitance[row['port']] if row['load_ff'] else 0.0
    return interpolate(index, values, load)


def arc_name(row, kind):
    name = f'{row["port"]} {kind}'
    if kind.startswith('combinational'):
        return f'{name} from {row["clock"]} {row["transition"]}'
    return f'{name} to {row["clock"]} {row["clock_edge"]} {row["transition"]}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('port_timing')
    parser.add_argument('report')
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    parser.add_argument('--side', choices=('late', 'early'), default='late',
                        help='late: the model for setup, early: the model for hold')
    parser.add_argument('--readback', help='arrivals of the models as OpenSTA times them (model_readback.tcl)')
    parser.add_argument('--cell', default='rip_top')
    parser.add_argument('--label', default='')
    options = parser.parse_args()
    label = f'{options.label} {options.side}'.strip()

    try:
        arcs, capacitance = model_arcs(parse_liberty(options.model), options.cell)
        with open(options.port_timing) as file:
            rows = list(csv.DictReader(file, delimiter='\t'))
        readback = []
        if options.readback:
            with open(options.readback) as file:
                readback = list(csv.DictReader(file, delimiter='\t'))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'model check {label}: cannot read the inputs: {error}')
        print(f'model check {label} FAIL')
        return 1
    if not rows or (options.readback and not readback):
        print(f'model check {label}: the port timing or the read-back table is empty')
        print(f'model check {label} FAIL')
        return 1

    # rows of the other side are not judged here
    suffix = '_early' if options.side == 'early' else ''
    judged = {'setup': 'setup', 'hold': 'hold', 'clock_to_output' + suffix: 'clock_to_output',
              'combinational' + suffix: 'combinational'}

    misses = []
    compared = 0
    worst = 0.0
    worst_arc = ''
    optimism = 0.0
    optimism_arc = ''
    early_gap = 0.0
    early_port = ''
    seen = set()
    for row in rows:
        kind = row['kind']
        check = judged.get(kind)
        reference = float(row['value_ps'])
        key = (row['port'], check or kind.replace('_early', ''), row['clock'], row['clock_edge'], row['transition'])
        if key not in arcs:
            if check:
                misses.append(f'{arc_name(row, kind)}: block {reference:.1f} ps, no arc in the model')
            continue
        value = evaluate(arcs, capacitance, row, key[1])
        if not check:
            if kind == 'clock_to_output_early' and value - reference > early_gap:
                early_gap = value - reference
                early_port = row['port']
            continue
        seen.add(key)
        compared += 1
        difference = value - reference
        if abs(difference) > abs(worst):
            worst = difference
            worst_arc = arc_name(row, kind)
        # a later output or a smaller hold requirement in the model hides a hold violation
        if options.side == 'early' and check != 'setup':
            hidden = -difference if check == 'hold' else difference
            if hidden > optimism:
                optimism = hidden
                optimism_arc = arc_name(row, kind)
        if abs(difference) > options.tolerance:
            misses.append(f'{arc_name(row, kind)}: model {value:.1f} ps, block {reference:.1f} ps, '
                          f'difference {difference:+.1f} ps')
    for key in sorted(set(arcs) - seen):
        port, check, clock, edge, transition = key
        misses.append(f'{port} {check} {clock} {edge} {transition}: arc in the model, none in the block')

    # the models as OpenSTA reads them
    read_back = 0
    read_worst = 0.0
    read_seen = set()
    for row in readback:
        check = judged.get(row['kind'])
        if check not in ('clock_to_output', 'combinational'):
            continue
        key = (row['port'], check, row['clock'], row['clock_edge'], row['transition'])
        if key not in arcs:
            misses.append(f'{arc_name(row, row["kind"])}: read back by OpenSTA, no arc in the model')
            continue
        read_seen.add(key)
        read_back += 1
        difference = float(row['value_ps']) - evaluate(arcs, capacitance, row, check)
        read_worst = max(read_worst, abs(difference))
        if abs(difference) > 0.05:
            misses.append(f'{arc_name(row, row["kind"])}: OpenSTA times {float(row["value_ps"]):.2f} ps, '
                          f'the table gives {float(row["value_ps"]) - difference:.2f} ps')
    if options.readback:
        for key in sorted(key for key in set(arcs) - read_seen if key[1] in ('clock_to_output', 'combinational')):
            misses.append(f'{" ".join(key)}: arc in the model, not timed by OpenSTA')

    verdict = 'FAIL' if misses else 'PASS'
    summary = (f'model check {label}: {compared} arcs compared, worst difference {worst:+.2f} ps '
               f'({worst_arc or "none"}, tolerance {options.tolerance:.1f} ps), {len(misses)} misses')
    if options.side == 'early':
        summary += f', optimistic for hold by at most {optimism:.2f} ps ({optimism_arc or "none"})'
    else:
        summary += f', early clock to output up to {early_gap:.1f} ps below this model ({early_port or "none"})'
    if options.readback:
        summary += f', {read_back} output arcs read back by OpenSTA within {read_worst:.3f} ps'
    summary += f' {verdict}'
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
