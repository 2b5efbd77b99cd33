#!/usr/bin/env python3
import argparse
import re
import sys

BUDGETS = {"link": 0.32, "xbar": 0.41}
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the tile's views and clock arrival files")
parser.add_argument("timing", help="sign-off timing folder of the staggered shift mode")
parser.add_argument("netlist", help="Verilog netlist of rip_top")
arguments = parser.parse_args()


def insertion(corner):
    path = f"{arguments.views}/rip_tile_{ROLES[corner]}.arrival"
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    match = re.search(r"^mean_clock_arrival ([0-9.]+)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL: no mean clock arrival in {path}")
    arrival = float(match.group(1)) / 1000.0
    return 0.95 * arrival, 1.05 * arrival


delay_line = re.compile(
    r"set_(input|output)_delay (-?[0-9.e-]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)"
    r"(?: -add_delay)?(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]")
port_name = re.compile(r"(link|xbar)(\d)_")

ports = []
with open(arguments.netlist) as file:
    for line in file:
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?((?:link|xbar)\d_\w+);", line)
        if match:
            name = match.group(4)
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        if line.startswith("endmodule"):
            break
if not ports:
    sys.exit("FAIL: no link or crossbar port in the port list")

failures = 0
for corner in ROLES:
    early, late = insertion(corner)
    seen = {}
    try:
        with open(f"{arguments.timing}/{corner}/effective.sdc") as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for line in lines:
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = delay_line.match(line)
        if not match:
            if port_name.search(line):
                sys.exit(f"FAIL: {corner}: line not understood: {line}")
            continue
        direction, delay, clock, side, reference, port = match.groups()
        kind = port_name.match(port)
        if not kind:
            continue
        group, tile = kind.group(1), int(kind.group(2))
        phase = min(tile, 7 - tile)
        delay = float(delay)
        problem = None
        if clock != f"shift_clk{phase}":
            problem = f"clock {clock}, not shift_clk{phase}"
        elif phase > 0:
            if reference != f"u_tile{tile}/clk":
                problem = f"reference pin {reference}, not u_tile{tile}/clk"
            else:
                shift = {("input", "-min"): early, ("input", "-max"): late,
                         ("output", "-min"): -late, ("output", "-max"): -early}[(direction, side)]
                budget = BUDGETS[group] if side == "-max" else 0.0
                if abs(delay - shift - budget) > TOLERANCE:
                    problem = f"{delay - shift:.4f} ns from the tile registers, not {budget:.4f}"
        else:
            if reference is None:
                problem = "no reference pin"
            elif abs(delay - (BUDGETS[group] if side == "-max" else 0.0)) > TOLERANCE:
                problem = f"{delay:.4f} ns, not the budget"
        if problem:
            failures += 1
            print(f"{corner} {direction} {side} {port}: {problem}")
        seen[(port, side)] = True
    missing = [port for port in ports for side in ("-min", "-max") if (port, side) not in seen]
    for port in missing[:10]:
        print(f"{corner}: {port} has no staggered-shift budget")
    failures += len(missing)
    referenced = sum(1 for (port, side) in seen if 1 <= int(port_name.match(port).group(2)) <= 6)
    print(f"{corner}: {len(ports)} ports, {referenced} delays of tiles 1 to 6 from the tile clock pin "
          f"plus {early * 1000:.1f} ps early and {late * 1000:.1f} ps late mean register arrival, {len(missing)} missing")

print("shift budgets " + ("PASS" if failures == 0 else f"FAIL ({failures} items)"))
sys.exit(1 if failures else 0)
