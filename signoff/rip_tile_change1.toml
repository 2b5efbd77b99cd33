include = ["signoff/rip_tile.limits.toml", "signoff/power_$power_mode.toml"]
design = "designs/rip_tile_change1.json"

# the shift workload runs as NAME_shift
name = "rip_tile_change1$workload_name"

[vars]
results = "build/flow/results/asap7"
# functional workload
# make signoff adds the shift one with the longest chain of the scan report
# (-D power_mode=shift -D power_workload="test=shift_power +scan_length=300")
power_mode = "func"
workload_name = ""
power_workload = "test=workload"

# the patched RTL, synthesised alone, and the release 1.0 database after the change's ECO stage
[files]
synth = "$results/rip_tile/change1/1_2_yosys.v"
odb = "$results/rip_tile/change1/6_final.odb"
gds = "$results/rip_tile/change1/6_final.gds"

# the change adds the control register, its decode and read-back and the gate on adaptive,
# and hangs the new flop on a clock leaf, so logic and the clock tree may differ
[frozen]
start = "$results/rip_tile/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the change's own targets
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rip_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rip_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rip_tile_shift.sdc"]

# port budgets
# each is the top budget less its port buffers, wire and four tiles of feedthrough
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xbar_*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cnt_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.202]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.202]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ev_*"
input_ns = [0.0, 0.252]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.252]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_se"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tile_id"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_scan_*"
modes = ["shift"]
input_ns = [0.0, 2.977]
output_ns = [0.0, 2.977]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan
[[inserted]]
hold = { test_se = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the enable is low in functional mode"

[power]
mode = "$power_mode"
workload = "$power_workload"
