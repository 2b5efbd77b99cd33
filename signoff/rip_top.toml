# bump feed points come from the power grid step
include = ["signoff/rip_top.limits.toml", "flow/rip_top/power_sources.toml", "signoff/power_$power_mode.toml"]
design = "design.json"
patience = 4

# the shift workload runs as NAME_shift
name = "rip_top$workload_name"

[vars]
results = "build/flow/results/asap7"
# functional workload
# make signoff adds the shift one with the longest top chain and the tile run of that workload
# (-D power_mode=shift -D power_workload="test=shift_power +top_scan_length=298" -D tile_report=build/signoff_tile_shift/report.json)
power_mode = "func"
workload_name = ""
power_workload = "test=workload"
# tile power
tile_report = "build/signoff_tile/report.json"

[files]
synth = "$results/rip_top/base/1_2_yosys.v"
odb = "$results/rip_top/vt/6_final.odb"
gds = "$results/rip_top/vt/6_final.gds"

# the closure stage sizes and adds buffers and reroutes their nets
[frozen]
start = "$results/rip_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rip_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rip_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rip_top_shift.sdc"]

[[mode]]
name = "shift_aligned"
sdc = ["constraints/rip_top_shift_aligned.sdc"]

[[macro]]
name = "rip_tile"
lef = "$results/rip_tile/final/rip_tile.lef"
gds = "$results/rip_tile/final/6_final.gds"
lib = { slow = "$results/rip_tile/final/rip_tile_slow.lib", typical = "$results/rip_tile/final/rip_tile_typical.lib", fast = "$results/rip_tile/final/rip_tile_fast.lib" }
report = "$tile_report"

# clocks and resets
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_wrck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst*n"
driver = "BUFx2_ASAP7_75t_R"

# phase marker
[[timing.port]]
name = "test_shift_phase"
output_ns = [0.0, 0.5]
load_ff = 4

# scan ports outside shift
[[timing.port]]
name = "test_*scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# functional ports in shift
[[timing.port]]
name = "link*"
modes = ["shift", "shift_aligned"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xbar*"
modes = ["shift", "shift_aligned"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xchg*"
modes = ["shift", "shift_aligned"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cnt_rst_n", "apb_rst_n", "test_wrstn"]
reason = "each reset pin is asynchronous and passes a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["test_wrstn"]
to = ["u_wir.*"]
reason = "the wrapper reset clears the WIR and bypass register at once, without a test_wrck edge, as the interface requires"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*"]
reason = "the request level passes a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack$*"]
reason = "the acknowledge level passes a two-stage synchronizer into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr*", "u_apb.hold_wdata*", "u_apb.hold_write*"]
reason = "the transfer is held from the request until the acknowledge, and clk reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data*", "u_apb.response_error*"]
reason = "the response is held while the acknowledge is high, and apb_clk takes it on the synchronized acknowledge"

# apb inputs in the test modes
[[crossing]]
scheme = "static"
from = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["capture", "shift", "shift_aligned"]
reason = "in the test modes the APB registers run on the gated core clock and the tester holds the APB inputs steady"

# wrapper instruction
[[crossing]]
scheme = "synchroniser"
from = ["u_wir.update_toggle*"]
reason = "each update flips the toggle, which passes a two-stage synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["u_wir.instruction*"]
reason = "the instruction is stable from its update onwards, and clk takes it when the synchronized toggle changes"

# scan
[[inserted]]
hold = { "SDFH*/SE" = 0 }
ports = ["test_top_scan_in*", "test_top_scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top chains after placement; their enable is low in functional mode"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
         "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "these read data bits are zero in ID and lie above every other register, so synthesis ties them low"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "tile registers are 16 bits wide and no top register uses the upper half, so write data bits 31 to 16 are ignored"

[power]
mode = "$power_mode"
workload = "$power_workload"
