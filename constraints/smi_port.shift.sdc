# ============================================================================
# smi_port.shift.sdc
# Port partition constraints, scan shift mode
# ============================================================================

set smi_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cclk  -period 10000 [get_ports cclk]
create_clock -name rxclk -period 10000 [get_ports rxclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: test mode on, every reset synchronizer held released.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source constraints/smi_port.sdc
