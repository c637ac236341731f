# ============================================================================
# cts.tcl
# Port partition clock trees, timing and hold repair
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/smi_port/settings.tcl
source flow/smi_port/closing.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_db $out/place.odb

set scan_free 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the port's load and
# drive are those of one known cell.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pin
# ----------------------------------------------------------------------------
# The tree builder would give the SRAM a macro branch of its own, clocked far
# from the flops. Its pin is taken off the clock before the tree and given a
# leaf buffer of its own in the register tree afterwards.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram $inst
    }
}
set sram_clock [$sram findITerm $sram_clock_pin]
# Where a clock gate drives the SRAM's clock pin, the gate's clock input is
# taken off instead, and the gate takes the SRAM's place in the tree.
set sram_gate ""
foreach iterm [[$sram_clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set sram_gate [$iterm getInst]
        set sram_clock [$sram_gate findITerm CLK]
    }
}
set sram_clock_net [$sram_clock getNet]
$sram_clock disconnect

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wires are estimated as M5, where they are routed, not by the
# platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -balance_levels
set_propagated_clock [all_clocks]

# Leaves of the tree under the SRAM's own clock net: nets reached from it
# through buffers alone
set leaves {}
set front  [list $sram_clock_net]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
                incr fanout
            }
        }
        if {!$fanout} {
            lappend leaves $net
        }
    }
    set front $next
}

# Of the leaf buffers nearest the SRAM, the one whose input the clock reaches
# closest to the middle of all leaf inputs is chosen, so that the SRAM is
# clocked with the flops rather than a branch earlier or later.
estimate_parasitics -placement
set clock_name [get_name [lindex [get_property [get_pins -of_objects [get_nets [$sram_clock_net getName]]] clocks] 0]]
set pin_box [$sram_clock getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set candidates {}
foreach net $leaves {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        set arrival [clock_arrival [get_pins [$inst getName]/A] $clock_name slow]
        lappend candidates [list $distance $arrival $inst]
    }
}
set arrivals [lsort -real [lmap candidate $candidates {lindex $candidate 1}]]
set middle   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set nearest  ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $sram_leaf_choices-1] {
    lassign $candidate distance arrival inst
    if {$nearest eq "" || abs($arrival - $middle) < abs($nearest_arrival - $middle)} {
        set nearest $inst
        set nearest_distance $distance
        set nearest_arrival $arrival
    }
}

# The SRAM's pin and its wire would slow the edges of a whole leaf, so the
# SRAM gets a leaf buffer of its own beside the chosen one, on the same net.
# A gated SRAM's clock gate stands as that leaf buffer.
set leaf_input [[$nearest findITerm A] getNet]
if {$sram_gate eq ""} {
    set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root] clkbuf_sram_$sram_clock_pin]
    set sram_net [odb::dbNet_create $block clknet_sram_$sram_clock_pin]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect $leaf_input
    [$sram_buffer findITerm Y] connect $sram_net
    $sram_clock connect $sram_net
} else {
    # The gate drives the SRAM's 25 fF pin and its wire as a leaf buffer
    # would, so it takes the drive of one. Kept at its synthesized size it
    # gave the pin a 318 ps slew and an arrival 175 ps after the registers.
    set sram_gate_cell ICGx5_ASAP7_75t_SL
    set sram_buffer $sram_gate
    $sram_gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]

    # The gate and its load take about two buffer delays, so its clock input
    # goes one level further up, onto the input net of the buffer that
    # drives the chosen leaf's input. On the leaf's input the SRAM clock came
    # 23 ps after the register mean at SS.
    set gate_net $leaf_input
    foreach iterm [$leaf_input getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set gate_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $sram_clock connect $gate_net
}
$sram_buffer setLocation {*}[$nearest getLocation]
$sram_buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts [format "cts: SRAM clock %s beside %s, %.1f um from the pin, on %s, input at %.1f ps against %.1f" \
    [expr {$sram_gate eq "" ? "buffer" : "gate [$sram_gate getName]"}] \
    [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] \
    [expr {$sram_gate eq "" ? [$leaf_input getName] : [$gate_net getName]}] $nearest_arrival $middle]

# ----------------------------------------------------------------------------
# Chains along the leaves
# ----------------------------------------------------------------------------
# From release 1.4 on, the chains are stitched again along the clock leaves,
# as at the top since release 1.2. Stitched by place alone, nine in ten of
# the partition's hold buffers sat on scan inputs, mostly where a chain
# crossed from one leaf to another.
if {[info exists chains_along_leaves] && $chains_along_leaves} {
    source flow/common/scan.tcl
    source flow/gipping_smi_r12/scan_leaves.tcl
    set chains [stitch_along_leaves $scan_groups $max_chain_flops $sync_first_stages $out/scan_chains.txt]
    detailed_placement
    puts "cts: $chains chains stitched along the leaves"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_constraints
check_supplies
check_macros {R0}

estimate_parasitics -placement
write_figures $out/cts.figures
write_stage_report $out/cts.rpt cts $start
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}

write_db  $out/cts.odb
write_def $out/cts.def
