#!/usr/bin/env python3
import sys

from model_check import parse_liberty

model, output = sys.argv[1:3]

library = parse_liberty(model)
ranges = {group.args[0]: (group.attributes['bit_from'], group.attributes['bit_to']) for group in library.find('type')}
cells = [cell for cell in library.find('cell') if cell.args == ['rip_top']]
if len(cells) != 1:
    sys.exit(f'Error: {model} holds no cell rip_top')

names = []
declarations = []
for child in cells[0].children:
    if child.name not in ('pin', 'bus'):
        continue
    name = child.args[0]
    direction = child.attributes.get('direction')
    if direction not in ('input', 'output', 'inout'):
        sys.exit(f'Error: {name} has no direction')
    if child.name == 'bus':
        first, last = ranges[child.attributes['bus_type']]
        declarations.append(f'  {direction} [{first}:{last}] {name};')
    else:
        declarations.append(f'  {direction} {name};')
    names.append(name)

connections = ',\n'.join(f'    .{name}({name})' for name in names)
with open(output, 'w') as file:
    file.write(f'module model_harness ({", ".join(names)});\n')
    file.write('\n'.join(declarations) + '\n\n')
    file.write(f'  rip_top u_block (\n{connections}\n  );\nendmodule\n')
print(f'{output}: one rip_top with {len(names)} ports')
