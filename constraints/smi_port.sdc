# ============================================================================
# smi_port.sdc
# Port partition drivers, port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Replay SRAM
# ----------------------------------------------------------------------------
# The replay SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 6 [get_ports tx_data*]
set_load 3 [get_ports {req_valid req_bank* req_index* req_op* req_data* req_tag* stat_* scan_out*}]

source /opt/signoff/sdc.tcl

# Raw resets are asynchronous in functional mode, where a maximum delay
# from the pin bounds them below and an input delay would only eat into it.
# In shift mode test mode holds the synchronized resets released, and the raw
# resets reach only the first synchronizer stage. They are timed there as
# inputs of their clock, with a budget inside the synchronizer input bound.
if {$smi_mode eq "shift"} {
    set reset_budget 400
} else {
    set reset_budget 0
}
set core_clock    [at_mean_arrival cclk]
set receive_clock [at_mean_arrival rxclk]

# ----------------------------------------------------------------------------
# rxclk: SerDes receive
# ----------------------------------------------------------------------------
# Receive data is timed from rxclk at the pin, where the SerDes launches it.
set_input_delay -clock rxclk -max 375 [get_ports rx_data*]
set_input_delay -clock rxclk -min 60  [get_ports rx_data*]

set_input_delay {*}$receive_clock -max $reset_budget [get_ports rx_rst_n]
set_input_delay {*}$receive_clock -min 0 [get_ports rx_rst_n]

# ----------------------------------------------------------------------------
# cclk: SerDes transmit
# ----------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 400 [get_ports tx_data*]
set_output_delay {*}$core_clock -min -50 [get_ports tx_data*]

# ----------------------------------------------------------------------------
# cclk: core side
# ----------------------------------------------------------------------------
# The top level keeps 700 ps of every core-side cycle for the crossbars, and
# the partition registers each of these ports next to its pin.
set core_inputs  [get_ports {req_credit* rsp_* cfg_*}]
set core_outputs [get_ports {req_valid req_bank* req_index* req_op* req_data* req_tag* stat_*}]

set_input_delay  {*}$core_clock -max 700 $core_inputs
set_input_delay  {*}$core_clock -min 30  $core_inputs
set_output_delay {*}$core_clock -max 700 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

set_input_delay {*}$core_clock -max $reset_budget [get_ports crst_n]
set_input_delay {*}$core_clock -min 0 [get_ports crst_n]

# ----------------------------------------------------------------------------
# Test controls and scan chains
# ----------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 200 $test_inputs
set_input_delay {*}$core_clock -min 0   $test_inputs

if {[info exists ::scan_free]} {
    # In the layout flow scan_en is free and reaches flops of both clocks. It
    # is static in every mode of operation, so one bound covers all its paths.
    set_max_delay 800 -ignore_clock_latency -from [get_ports scan_en]
    # Static control: no hold relation.
    set_false_path -hold -from [get_ports scan_en]
}

# Chains 0 to 8 hold cclk flops, chains 9 to 11 rxclk flops.
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set receive_scan_in  [get_ports {scan_in[9] scan_in[10] scan_in[11]}]
set receive_scan_out [get_ports {scan_out[9] scan_out[10] scan_out[11]}]

set_input_delay  {*}$core_clock    -max 500 $core_scan_in
set_input_delay  {*}$core_clock    -min 0   $core_scan_in
set_output_delay {*}$core_clock    -max 500 $core_scan_out
set_output_delay {*}$core_clock    -min 0   $core_scan_out
set_input_delay  {*}$receive_clock -max 500 $receive_scan_in
set_input_delay  {*}$receive_clock -min 0   $receive_scan_in
set_output_delay {*}$receive_clock -max 500 $receive_scan_out
set_output_delay {*}$receive_clock -min 0   $receive_scan_out

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
if {$smi_mode eq "func"} {
    # crst_n and rx_rst_n are asynchronous to both clocks and reach only the
    # first stage of their reset synchronizer. The bound keeps the two stages
    # of settling time.
    set_max_delay 500 -ignore_clock_latency -from [get_ports {crst_n rx_rst_n}]
    # Asynchronous reset inputs: no hold relation to any clock.
    set_false_path -hold -from [get_ports {crst_n rx_rst_n}]
}

# ----------------------------------------------------------------------------
# rxclk to cclk
# ----------------------------------------------------------------------------
# The Gray write pointer of each lane and the receive reset status enter cclk
# through sync_bits. The bound keeps the bits of one pointer within one
# period of each other.
set sync_first_stages [get_pins {u_lane*.u_sync_write.meta*/D u_align.u_sync_reset.meta*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks rxclk] -to $sync_first_stages
# Synchronizer inputs: no hold relation between the clocks.
set_false_path -hold -from [get_clocks rxclk] -to $sync_first_stages

# An elastic buffer entry is read only after its Gray pointer has passed the
# synchronizer, at least one cclk period after the write, so a bound of one
# period covers the word.
set buffer_words [get_cells {u_lane*.g_entry*.word*}]
set_max_delay 1000 -ignore_clock_latency -from $buffer_words -to [get_clocks cclk]
# Qualified crossing: the word is stable while it is read.
set_false_path -hold -from $buffer_words -to [get_clocks cclk]
