# ============================================================================
# smi_port.func.sdc
# Port partition constraints, functional mode
# ============================================================================

set smi_mode func

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cclk  -period 1066.6 [get_ports cclk]
create_clock -name rxclk -period 1066.4 [get_ports rxclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: test mode off, reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets scan_free, so that the shift paths get their hold
# repair in the same run as the functional ones.
if {![info exists ::scan_free]} {
    # Functional mode: scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc
source constraints/smi_port.sdc
