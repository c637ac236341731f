# ============================================================================
# gipping_smi.sdc
# Tile drivers, port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Bank SRAMs
# ----------------------------------------------------------------------------
# The bank SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_load 6 [get_ports {tx0_data* tx1_data* tx2_data* tx3_data*}]
set_load 4 $bus_outputs
set_load 3 [get_ports scan_out*]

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
set core_clock [at_mean_arrival cclk]
set bus_clock  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# rxclk0 to rxclk3: SerDes receive
# ----------------------------------------------------------------------------
# Receive data is timed from its rxclk at the pin, where the SerDes launches
# it. In shift mode it only needs a bound, taken from the mean arrival like
# every other port. Each receive reset is timed on its own clock.
foreach port {0 1 2 3} {
    set receive_clock($port) [at_mean_arrival rxclk$port]
    if {$smi_mode eq "shift"} {
        set receive_reference $receive_clock($port)
    } else {
        set receive_reference [list -clock rxclk$port]
    }
    set_input_delay {*}$receive_reference -max 375 [get_ports rx${port}_data*]
    set_input_delay {*}$receive_reference -min 60  [get_ports rx${port}_data*]
    set_input_delay {*}$receive_clock($port) -max $reset_budget [get_ports rx${port}_rst_n]
    set_input_delay {*}$receive_clock($port) -min 0 [get_ports rx${port}_rst_n]
}

# ----------------------------------------------------------------------------
# cclk: SerDes transmit
# ----------------------------------------------------------------------------
set transmit [get_ports {tx0_data* tx1_data* tx2_data* tx3_data*}]
set_output_delay {*}$core_clock -max 400 $transmit
set_output_delay {*}$core_clock -min -50 $transmit

set_input_delay {*}$core_clock -max $reset_budget [get_ports crst_n]
set_input_delay {*}$core_clock -min 0 [get_ports crst_n]

# The init requester loads its command registers one cycle before it raises
# a bank's request, and holds them until the command completes (an INIT_CMD
# write while busy is refused). Their paths into the banks therefore have
# two cycles. core_regs asserts this in simulation.
set init_command [get_cells {u_core_regs.command_data* u_core_regs.command_write* u_core_regs.clear_mode*
                             u_core_regs.command_bit_* u_core_regs.command_flip_*}]
set_multicycle_path 2 -setup -from $init_command -to [get_pins u_bank*/D]
# Hold stays at the launch edge of the two-cycle paths above.
set_multicycle_path 1 -hold -from $init_command -to [get_pins u_bank*/D]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------------
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay  {*}$bus_clock -max 2000 $bus_inputs
set_input_delay  {*}$bus_clock -min 0    $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0    $bus_outputs

set_input_delay {*}$bus_clock -max $reset_budget [get_ports hresetn]
set_input_delay {*}$bus_clock -min 0 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Test controls and scan chains
# ----------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 200 $test_inputs
set_input_delay {*}$core_clock -min 0   $test_inputs

if {[info exists ::scan_free]} {
    # In the layout flow scan_en is free and reaches flops of every clock. It
    # is static in every mode of operation, so one bound covers all its paths.
    # The bound spans two cclk periods, because scan_en crosses the die into
    # every partition and changes only between shift and capture.
    set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en]
    # Static control: no hold relation.
    set_false_path -hold -from [get_ports scan_en]
}

# Chains by clock: in each port n, 12n to 12n+8 on cclk and 12n+9 to 12n+11
# on rxclkn; the top's own chains 48 to 78 on cclk and 79 on hclk.
proc scan_bits {prefix first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "${prefix}\[$bit\]"
    }
    get_ports $names
}
set scan_clocks {}
foreach port {0 1 2 3} {
    set base [expr {12 * $port}]
    lappend scan_clocks cclk $base [expr {$base + 8}]
    lappend scan_clocks rxclk$port [expr {$base + 9}] [expr {$base + 11}]
}
lappend scan_clocks cclk 48 78 hclk 79 79

# Scan inputs and outputs carry data only in shift mode. In functional mode
# the tester holds the inputs and the outputs are unread, so both take a
# budget of 100 ps and keep nearly a whole period, and the chains of the far
# partitions need no repeaters.
if {$smi_mode eq "shift"} {
    set scan_in_budget  500
    set scan_out_budget 500
} else {
    set scan_in_budget  100
    set scan_out_budget 100
}
foreach {clock first last} $scan_clocks {
    set reference [at_mean_arrival $clock]
    set_input_delay  {*}$reference -max $scan_in_budget [scan_bits scan_in $first $last]
    set_input_delay  {*}$reference -min 0   [scan_bits scan_in $first $last]
    set_output_delay {*}$reference -max $scan_out_budget [scan_bits scan_out $first $last]
    set_output_delay {*}$reference -min 0   [scan_bits scan_out $first $last]
}

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
if {$smi_mode eq "func"} {
    # The bounds below count from the input delay, which stands at the mean
    # clock arrival (about 500 ps at SS), so each holds the tree's latency on
    # top of the wire that it allows from the pin.
    # crst_n and hresetn are asynchronous to every clock and enter the first
    # stage of their reset synchronizer. The bound keeps about 500 ps from
    # the pin, for two stages of settling time.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {crst_n hresetn}] \
        -to [get_pins {u_rst_core.meta*/D u_rst_bus.meta*/D}]
    # The ports synchronize crst_n and their rx_rst_n inside. The bound to
    # their pins keeps about one cclk period from the pin, since crst_n
    # crosses the die to the east partitions and the partition's own part
    # counts in its view.
    set_max_delay 1500 -ignore_clock_latency -to [get_pins {u_port*/crst_n u_port*/rx_rst_n}]
    # hresetn also holds hreadyout high and hresp low through gates while it
    # is low. The bound leaves 1000 ps inside, after the bus's 2000 ps.
    set_max_delay 3000 -ignore_clock_latency -from [get_ports hresetn] -to $bus_outputs
    # Asynchronous reset inputs: no hold relation to any clock.
    set_false_path -hold -from [get_ports {crst_n hresetn rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
}

# ----------------------------------------------------------------------------
# hclk and cclk: register handshake
# ----------------------------------------------------------------------------
# Request, acknowledge and the core reset status cross through sync_bits.
set request_first_stage [get_pins {u_core_regs.u_req_sync.meta*/D}]
set answer_first_stages [get_pins {u_ahb.u_ack_sync.meta*/D u_ahb.u_ready_sync.meta*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to $request_first_stage
set_max_delay 800 -ignore_clock_latency -from [get_clocks cclk] -to $answer_first_stages
# Synchronizer inputs: no hold relation between the clocks.
set_false_path -hold -from [get_clocks hclk] -to $request_first_stage
set_false_path -hold -from [get_clocks cclk] -to $answer_first_stages

# Address, write flag and write data stand still while the request is high,
# and are used two cclk edges after it, so one cclk period bounds them.
set request_held [get_cells {u_ahb.reg_write* u_ahb.reg_addr* u_ahb.reg_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $request_held -to [get_clocks cclk]
# Qualified crossing: held while it is read.
set_false_path -hold -from $request_held -to [get_clocks cclk]

# Read data and the error flag stand still while the acknowledge is high, and
# are used two hclk edges after it.
set answer_held [get_cells {u_core_regs.reg_error* u_core_regs.reg_rdata*}]
set_max_delay 2000 -ignore_clock_latency -from $answer_held -to [get_clocks hclk]
# Qualified crossing: held while it is read.
set_false_path -hold -from $answer_held -to [get_clocks hclk]
