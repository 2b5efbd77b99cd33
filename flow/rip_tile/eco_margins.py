#!/usr/bin/env python3
import re
import sys

# extra input margins in ps, as (port pattern, -min or -max, shift); the first pattern that
# matches a port applies.
# The crossbar ready inputs left the top a window (setup at SS plus hold at FF) of only 1 to
# 6 ps at every tile in run top-18, with -25 and +30 ps here: u_tile0 missed hold at FF by
# 3.5 ps with 5.9 ps of setup at SS, and tiles 1 to 7 missed setup by up to 19.5 ps with 14 to
# 21.5 ps of hold. A clock trim at the top moves setup at SS about three times as far as hold
# at FF, so that window has to come from the tile: its short paths from these inputs get 15 ps
# more hold and its long ones 15 ps more setup.
# The link inputs of u_tile0, which gets no clock trim at the top, missed hold at FF by 1.1 ps
# in func and 1.4 ps in capture with 25 ps here (run top-20), while the top closure's estimate
# read 5 ps of hold on them: they get 10 ps more hold inside the tile.
MARGINS = [
    (r"xbar_req_ready", "-min", -40.0),
    (r"link_", "-min", -35.0),
    (r"xbar_req_ready", "-max", 45.0),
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
                break
    lines.append(line)
if changed == 0:
    sys.exit("no input delay matched the margins")
open(target, "w").write("\n".join(lines))
print(f"{changed} input delays given margin")
