# ============================================================================
# gipping_smi_r15.toml
# Release 1.5 sign-off of the tile top level
# ============================================================================

include  = "signoff/gipping_smi.limits.toml"
design   = "designs/gipping_smi_r15.json"
name     = "gipping_smi-r15"
patience = 3

# The build folder, so that a run can judge another build
[vars]
build = "build"

[files]
synth = "$build/r15/gipping_smi/synth.v"
def   = "$build/r15/gipping_smi/final.def"
gds   = "$build/r15/gipping_smi/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gipping_smi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gipping_smi.shift.sdc"]

# Port budgets, drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name    = "tx*_data*"
load_ff = 6

[[timing.port]]
name    = ["hrdata*", "hreadyout", "hresp"]
load_ff = 4

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name     = "rx*_data*"
modes    = ["shift"]
input_ns = [0.060, 0.375]

[[timing.port]]
name      = "tx*_data*"
modes     = ["shift"]
output_ns = [-0.050, 0.400]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["scan_en", "test_mode"]
input_ns = [0.0, 0.200]

[[timing.port]]
name     = ["crst_n", "hresetn", "rx*_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 0.4]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "smi_port"
lef   = "$build/r15/smi_port/views/smi_port.lef"
gds   = "$build/r15/smi_port/final.gds"
lib   = { slow = "$build/r15/smi_port/views/smi_port_SS.lib", typical = "$build/r15/smi_port/views/smi_port_TT.lib", fast = "$build/r15/smi_port/views/smi_port_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a register slave answers every transfer alike, so only htrans[1] (NONSEQ or SEQ against IDLE or BUSY) is read"

# Crossings
[[crossing]]
scheme = "other"
from   = ["crst_n"]
to     = ["u_port*.crst_n"]
modes  = ["func"]
reason = "each partition takes crst_n into its own reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["crst_n", "hresetn"]
modes  = ["func"]
reason = "raw resets enter only their domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.reg_req", "u_core_regs.reg_ack", "u_core_regs.settle[1]"]
reason = "register request, its acknowledge and the core's reset status, each a level into a two-stage sync_bits"

[[crossing]]
scheme = "other"
from   = ["u_ahb.reg_addr", "u_ahb.reg_write"]
to     = ["u_core_regs.word", "u_core_regs.write_access"]
reason = "held from before the request rises until the acknowledge; sampled every cclk cycle, and the samples are decoded only once the request's synchronizer has seen the request, two edges later (bench run registers)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.reg_wdata"]
reason = "held while the request is high, and read by cclk only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.reg_rdata", "u_core_regs.reg_error"]
reason = "held while the acknowledge is high, and read by hclk only after the acknowledge's synchronizer"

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

# Release 1.5 goals: release 1.4's floors, and the plan's estimate for power
[[goal]]
figure = "cell_area_um2"
max = 11800

[[goal]]
figure = "wire_length_um"
max = 870000

[[goal]]
figure = "power_mw"
max = 90.2

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.007
