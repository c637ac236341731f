# ============================================================================
# gipping_smi.toml
# Sign-off configuration of the tile top level
# ============================================================================

include  = "signoff/gipping_smi.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/gipping_smi/synth.v"
def   = "build/gipping_smi/final.def"
gds   = "build/gipping_smi/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gipping_smi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gipping_smi.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "smi_port"
lef   = "build/smi_port/views/smi_port.lef"
gds   = "build/smi_port/final.gds"
lib   = { slow = "build/smi_port/views/smi_port_SS.lib", typical = "build/smi_port/views/smi_port_TT.lib", fast = "build/smi_port/views/smi_port_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["crst_n", "hresetn"]
modes  = ["func"]
reason = "raw resets enter only their domain's reset synchronizer"
