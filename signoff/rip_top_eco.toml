# The routed top after its ECO (flow/rip_top/eco.tcl): the same limits, modes and budgets
# as rip_top.toml, on the ECO's database, with what the ECO may not change.
# the feed points under the bumps are written by the power grid step
include = ["signoff/rip_top.limits.toml", "flow/rip_top/power_sources.toml", "signoff/power_$power_mode.toml",
           "signoff/rip_top_setup.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7"
# the staggered-shift workload for power and IR, with the longest top chain of the scan report
# and a whole run of the tile in that workload:
# -D power_mode=shift -D power_workload="test=shift_power +top_scan_length=298" -D tile_report=build/signoff_tile_whole_shift/report.json
power_mode = "func"
power_workload = "test=workload"
# each tile copy counts with the power of this run, the tile after its ECO
tile_report = "build/signoff_tile_eco/report.json"

[files]
synth = "$results/rip_top/base/1_2_yosys.v"
odb = "$results/rip_top/eco/6_final.odb"
gds = "$results/rip_top/eco/6_final.gds"

# The ECO sizes, adds and removes buffers and reroutes their nets; registers, ports, pins
# and the outline stay. Cells may move: the repairs' new and resized cells are legalised.
[frozen]
start = "$results/rip_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
