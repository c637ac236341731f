# ============================================================================
# flat.sdc
# Flat mode file that the written file stands for
# ============================================================================

create_clock -name cclk -period 1066.6 [get_ports cclk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival cclk] -max 200 [get_ports scan_en]
