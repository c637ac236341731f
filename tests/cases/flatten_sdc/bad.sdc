# ============================================================================
# bad.sdc
# Mode file with sourcing faults of every kind
# ============================================================================

create_clock -name cclk -period 1066.6 [get_ports cclk]

source constraints/common.sdc
source /opt/signoff/sdc.tcl
source tests/cases/flatten_sdc/extra.sdc
source constraints/../flow/smi_port/views.sdc
source constraints/missing.sdc
if {1} { source constraints/common.sdc }
source \
    constraints/common.sdc
