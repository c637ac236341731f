# ============================================================================
# written.sdc
# Written constraints with every kind of line that is not plain SDC
# ============================================================================

set_units -time ps -capacitance fF
current_design smi_port
create_clock -name cclk -period 1066.6000 [get_ports {cclk}]
set_false_path -hold\
    -from [get_clocks {cclk}]\
    -to [get_pins {u_sync.meta$_DFF_P_/D}]
source /opt/signoff/sdc.tcl
proc scan_bits {first last} { return [list $first $last] }
set core_clock [list -clock cclk]
set_input_delay 200 {*}$core_clock [get_ports {scan_en}]
set_output_delay 400 -clock [get_clocks {cclk}] -reference_pin [at_mean_arrival cclk] [get_ports {tx_data[0]}]
set_input_delay 700 -clock [get_clocks {cclk}] -reference_pin [get_pins {u_rob.stored[1]$_DFF_P_/CLK}] [get_ports {cfg_enable}]
set_input_delay 700 -clock [get_clocks {cclk}] -reference_pin [get_pins {u_rob.stored[2]$_DFF_P_/CLK}] [get_ports {rsp_valid}]
set_load -pin_load 3.0000 [get_ports {stat_link_up}]; set_load -pin_load 3.0000 [get_ports {req_valid}]
