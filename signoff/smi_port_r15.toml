# ============================================================================
# smi_port_r15.toml
# Release 1.5 sign-off of the port partition
# ============================================================================

include = "signoff/smi_port.limits.toml"
design  = "designs/smi_port_r15.json"
name    = "smi_port-r15"

# The build folder, so that a run can judge another build
[vars]
build = "build"

[files]
synth = "$build/r15/smi_port/synth.v"
def   = "$build/r15/smi_port/final.def"
gds   = "$build/r15/smi_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/smi_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smi_port.shift.sdc"]

# Port budgets, drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name     = "rx_data*"
input_ns = [0.060, 0.375]
against  = "pin"

[[timing.port]]
name      = "tx_data*"
output_ns = [-0.050, 0.400]
load_ff   = 6

[[timing.port]]
name     = ["req_credit*", "rsp_*", "cfg_*"]
input_ns = [0.030, 0.700]

[[timing.port]]
name      = ["req_valid", "req_bank*", "req_index*", "req_op*", "req_data*", "req_tag*", "stat_*"]
output_ns = [0.0, 0.700]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.500]

[[timing.port]]
name     = ["scan_en", "test_mode"]
input_ns = [0.0, 0.200]

[[timing.port]]
name     = ["crst_n", "rx_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 0.4]

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# The bench runs the partition where it stands in the tile
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what   = "constant_output"
names  = ["req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "counters are 57 bits, so the request payload above bit 56 is driven 0"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["crst_n", "rx_rst_n"]
modes  = ["func"]
reason = "raw resets enter only their domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.write_gray*", "u_rst_rx.stable"]
reason = "Gray write pointers and the receive reset status cross into cclk"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.g_entry*.word*"]
reason = "elastic buffer words are read only after the synchronized write pointer passes them"


# Release 1.1 goals: the lane runs of the sign-off list recover every fault
# within 4 + 6 + N + 1 frames and start no later search
[[goal]]
figure = "bench_lane_spacing_lost"
max = 0

[[goal]]
figure = "bench_lane_spacing_late"
max = 0

[[goal]]
figure = "bench_lane_gaps_realigned"
max = 0

[[goal]]
figure = "bench_lane_header_late"
max = 0

[[goal]]
figure = "bench_lane_restart_late"
max = 0

[[goal]]
figure = "bench_lane_traces_lost"
max = 0

# Release 1.5 goals of the partition, those of release 1.4: the power
# estimate of the replay SRAM gate and the release's floors
[[goal]]
figure = "power_mw"
max = 6.9

[[goal]]
figure = "cell_area_um2"
max = 3060

[[goal]]
figure = "wire_length_um"
max = 88000

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010
