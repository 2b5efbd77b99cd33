#!/usr/bin/env python3
import re
import sys

# extra input margins in ps, as (port pattern, -min or -max, shift)
MARGINS = [
    (r"link_|xbar_req_ready", "-min", -25.0),
    (r"xbar_req_ready", "-max", 30.0),
    (r"cnt_in", "-max", 20.0),
]

source, target = sys.argv[1], sys.argv[2]
line_pattern = re.compile(r"^set_input_delay (-?[0-9.]+) (.* (-min|-max) .*\[get_ports \{([^}]+)\}\])$")
changed = 0
lines = []
for line in open(source).read().split("\n"):
    match = line_pattern.match(line)
    if match:
        value, rest, side, port = float(match.group(1)), match.group(2), match.group(3), match.group(4)
        for pattern, wanted, shift in MARGINS:
            if side == wanted and re.match(pattern, port):
                value += shift
                line = f"set_input_delay {value:.4f} {rest}"
                changed += 1
    lines.append(line)
if changed == 0:
    sys.exit("no input delay matched the margins")
open(target, "w").write("\n".join(lines))
print(f"{changed} input delays given margin")
