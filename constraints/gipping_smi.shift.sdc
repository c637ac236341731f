# ============================================================================
# gipping_smi.shift.sdc
# Tile constraints, scan shift mode
# ============================================================================

set smi_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cclk   -period 10000 [get_ports cclk]
create_clock -name rxclk0 -period 10000 [get_ports rxclk0]
create_clock -name rxclk1 -period 10000 [get_ports rxclk1]
create_clock -name rxclk2 -period 10000 [get_ports rxclk2]
create_clock -name rxclk3 -period 10000 [get_ports rxclk3]
create_clock -name hclk   -period 10000 [get_ports hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: test mode on, every reset synchronizer held released.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source constraints/gipping_smi.sdc
