# ============================================================================
# extra.sdc
# Budget on a port that the partition does not have
# ============================================================================

set_input_delay 100 -clock [get_clocks {cclk}] [get_ports {rx_valid}]
