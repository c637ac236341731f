# ============================================================================
# gipping_smi.func.sdc
# Tile constraints, functional mode
# ============================================================================

set smi_mode func

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cclk   -period 1066.6 [get_ports cclk]
create_clock -name rxclk0 -period 1066.4 [get_ports rxclk0]
create_clock -name rxclk1 -period 1066.4 [get_ports rxclk1]
create_clock -name rxclk2 -period 1066.4 [get_ports rxclk2]
create_clock -name rxclk3 -period 1066.4 [get_ports rxclk3]
create_clock -name hclk   -period 4000   [get_ports hclk]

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
source constraints/gipping_smi.sdc
