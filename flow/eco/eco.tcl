# ============================================================================
# eco.tcl
# Functional patch of the routed port partition
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/smi_port/settings.tcl
source flow/smi_port/closing.tcl
source tools/eco_hooks.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_db $::env(ECO_START)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]
set touched [dict create]
set record [open $out/eco_changes.txt w]

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Connects a pin and marks both its old and its new net for rerouting
proc reconnect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# Unchanged cells
# ----------------------------------------------------------------------------
# Every cell of the routed database keeps its place. Only the new cells and
# the buffers of the repair below are placed.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# New nets and cells
# ----------------------------------------------------------------------------
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        reconnect [$inst findITerm $pin] [net_named $net]
    }
    lappend new_insts $inst
    puts $record "added      $name $master_name"
}

# ----------------------------------------------------------------------------
# Changed sinks
# ----------------------------------------------------------------------------
foreach sink $eco_sinks {
    lassign $sink kind name pin net
    if {$kind eq "port"} {
        error "eco: output port $name changes, which this stage does not patch"
    }
    reconnect [[inst_named $name] findITerm $pin] [net_named $net]
    puts $record "rewired    $name/$pin"
}

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------
# The scan chain is closed over each removed register: whatever its output
# fed on the chain (the next scan input, or a buffer on the way) takes its
# scan input net.
foreach name $eco_removed_flops {
    set inst [inst_named $name]
    set scan_in  [[$inst findITerm SI] getNet]
    set output   [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set load_master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} $load_master]} {
            reconnect $iterm $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            reconnect $iterm NULL
        }
    }
    odb::dbInst_destroy $inst
    puts $record "removed    $name"
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Data pins first, so that each is placed by its logic. The clock, scan
# enable and scan input come from the nearest register of its clock below.
set new_flops {}
foreach flop $eco_new_flops {
    lassign $flop name master_name data output group
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    reconnect [$inst findITerm D]  [net_named $data]
    reconnect [$inst findITerm QN] [net_named $output]
    lappend new_insts $inst
    lappend new_flops [list $inst $group]
    puts $record "added      $name $master_name"
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
proc net_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
            incr loads
        }
    }
    return $loads
}

set swept 0
for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isCore] == 0} {
            continue
        }
        set master_name [$master getName]
        if {![regexp {^(BUF|INV|HB|CKINV|TIE|A|O|N|X|MAJ|FA|HA)} $master_name] || [regexp {^(ICG|SDF|DFF)} $master_name]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                incr loads [net_loads [$iterm getNet]]
            }
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                reconnect $iterm NULL
            }
        }
        odb::dbInst_destroy $inst
        puts $record "swept      $name $master_name"
        incr swept
        set changed 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_cells] cells and [llength $eco_new_flops] registers added,\
    [llength $eco_removed_flops] registers removed, $swept dead cells swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, in
# several passes so that chains of new cells follow their ends. Nets of high
# fanout count only where nothing else places a cell.
proc pull_to_neighbours {inst fanout_limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
}

foreach fanout_limit {40 40 40 40 40 40 40 40 100000 100000} {
    foreach inst $new_insts {
        pull_to_neighbours $inst $fanout_limit
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Clock, scan enable and chain of each new register from its nearest peer
# whose clock leaf has room, so that no leaf takes more sinks than the tree
# builder gave the fullest one. The new register goes into the chain just
# ahead of that peer.
set leaf_limit 32
set leaf_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
            incr sinks
        }
    }
    dict set leaf_sinks [$net getName] $sinks
}

foreach entry $new_flops {
    lassign $entry inst group
    lassign [$inst getLocation] x y
    set ranked {}
    foreach name [dict get $eco_clock_groups $group] {
        set peer [$block findInst $name]
        if {$peer eq "NULL"} {
            continue
        }
        lassign [$peer getLocation] peer_x peer_y
        lappend ranked [list [expr {abs($peer_x - $x) + abs($peer_y - $y)}] $peer]
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        set peer [lindex $candidate 1]
        set leaf [[[$peer findITerm CLK] getNet] getName]
        if {[dict get $leaf_sinks $leaf] < $leaf_limit} {
            set best $peer
            break
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf of [$inst getName]'s clock has room for it"
    }
    set leaf [[$best findITerm CLK] getNet]
    dict incr leaf_sinks [$leaf getName]
    reconnect [$inst findITerm CLK] $leaf
    reconnect [$inst findITerm SE]  [[$best findITerm SE] getNet]
    reconnect [$inst findITerm SI]  [[$best findITerm SI] getNet]
    reconnect [$best findITerm SI]  [[$inst findITerm QN] getNet]
    puts $record "clocked    [$inst getName] beside [$best getName] on [$leaf getName]"
}

global_connect

# Legalize with every cell of the start locked
proc lock_start_cells {lock} {
    global start_status
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $start_status $name]}]
        }
    }
}

# The start cells stay locked until the database is written, since repair,
# antenna diodes and fill legalize around them.
lock_start_cells 1
detailed_placement
check_placement
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}

# The patched netlist before any repair, for the compare after the stage
write_db $out/patched.odb

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------
set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc destroy_touched_wires {} {
    global touched
    set count 0
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

global_route -start_incremental
puts "eco: [destroy_touched_wires] touched nets unrouted"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
estimate_parasitics -global_routing
puts [format "eco: after the patch, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# The start cells are left as they are. Repair buffers their nets and
# sizes the new cells.
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        lappend start_insts [$inst getName]
    }
}
foreach name $start_insts {
    [$block findInst $name] setDoNotTouch 1
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

global_route -start_incremental
repair_design
repair_timing_in_place $setup_margin $hold_margin 5
detailed_placement
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        puts $record "repair     [$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
puts "eco: [destroy_touched_wires] nets unrouted after repair"
global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
foreach name $start_insts {
    [$block findInst $name] setDoNotTouch 0
}
estimate_parasitics -global_routing
puts [format "eco: after repair, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
write_stage_report $out/eco_global.rpt eco_global $start

# ----------------------------------------------------------------------------
# Detailed route, antennas and fill
# ----------------------------------------------------------------------------
global_connect
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1
set cells_before [llength [$block getInsts]]
repair_antennas -iterations 5 -ratio_margin $antenna_margin
if {[llength [$block getInsts]] > $cells_before} {
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom \
        -top_routing_layer $route_top -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement

set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas
check_supplies
check_macros {R0}
close $record

estimate_parasitics -global_routing
write_stage_report $out/route.rpt eco_route $start [list "routing violations" $violations]
if {$violations} {
    error "eco: $violations routing violations left, listed in $out/route_drc.rpt"
}

lock_start_cells 0
write_db  $out/route.odb
write_def $out/routed.def
