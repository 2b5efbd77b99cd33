include = ["signoff/rip_tile.limits.toml", "signoff/power_$power_mode.toml"]
design = "designs/rip_tile.json"

# the shift workload runs as NAME_shift
name = "rip_tile$workload_name"

[vars]
results = "build/flow/results/asap7"
# functional workload
# make signoff adds the shift one with the longest chain of the scan report
# (-D power_mode=shift -D power_workload="test=shift_power +scan_length=300")
power_mode = "func"
workload_name = ""
power_workload = "test=workload"

[files]
synth = "$results/rip_tile/base/1_2_yosys.v"
odb = "$results/rip_tile/final/6_final.odb"
gds = "$results/rip_tile/final/6_final.gds"

# the closure stage swaps buffer flavours, repairs input margins and reroutes changed nets, and
# the last stage swaps gates on short register paths to SLVT in place
[frozen]
start = "$results/rip_tile/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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
