# ============================================================================
# smi_port.toml
# Sign-off configuration of the port partition
# ============================================================================

include = "signoff/smi_port.limits.toml"
design  = "designs/smi_port.json"

[files]
synth = "build/smi_port/synth.v"
def   = "build/smi_port/final.def"
gds   = "build/smi_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/smi_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smi_port.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["crst_n", "rx_rst_n"]
modes  = ["func"]
reason = "raw resets enter only their domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.write_pointer_gray*", "u_rst_rx.stable"]
reason = "Gray write pointers and the receive reset status cross into cclk"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.buffer*"]
reason = "elastic buffer words are read only after the synchronized write pointer passes them"
