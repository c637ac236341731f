# ============================================================================
# top_cts.tcl
# Tile cclk trunk, clock trees, timing and hold repair
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/common/corners.tcl
source flow/gipping_smi/settings.tcl
# A later release adds its own settings
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}
source flow/top_report.tcl
source flow/top_checks.tcl
source flow/top_sinks.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_liberty -corner fast $port_views/${port_master}_FF.lib
read_db $out/place.odb

set scan_free 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports $raw_resets]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
allow_scan_flop_sizes
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock cells placed by hand
# ----------------------------------------------------------------------------
set hand_cells {}
set hand_nets  {}

proc make_clock_net {name} {
    global block hand_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend hand_nets $net
    return $net
}

# A buffer at x, y in microns, kept inside the core. Detailed placement
# legalizes it later.
proc make_clock_buffer {name master_name input x y} {
    global db block units core hand_cells site_width row_height
    set x [expr {min(max($x, [$core xMin] / double($units)), [$core xMax] / double($units) - 2.0)}]
    set y [expr {min(max($y, [$core yMin] / double($units)), [$core yMax] / double($units) - $row_height)}]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    [$inst findITerm A] connect $input
    set output [make_clock_net clknet_$name]
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $units)}] \
        [expr {round($y / $row_height) * round($row_height * $units)}]
    $inst setPlacementStatus PLACED
    lappend hand_cells $inst
    return $output
}

proc center_of {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# The partitions block every layer below M7, so a gate whose registers lie
# both in the strip and in a channel between partitions, or in two
# channels, has its tree routed round a partition, far longer than the tree
# builder reckons. The placer also slices the request slots by bit across
# the strip, and a slot gate's tree then spans the die and came 100 to
# 170 ps late on global routes. A gate therefore gets a copy for each
# region and trunk column that holds its registers, but the one that holds
# most of them, with the same clock, enable and test enable, placed among
# the registers that it takes over.
set port_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $port_master} {
        set box [$inst getBBox]
        lappend port_boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
            [expr {[$box yMax] / double($units)}]]
    }
}
set port_boxes [lsort -real -index 0 $port_boxes]

# Region of a point: a trunk column of the strip above the partitions, or
# the channel beside or under the partition nearest in x
proc region_of {x y} {
    global port_boxes core units trunk_levels
    set top [lindex $port_boxes 0 2]
    if {$y >= $top} {
        set columns [expr {1 << $trunk_levels}]
        set column [expr {int(($x - [$core xMin] / double($units)) / ([$core dx] / double($units)) * $columns)}]
        return strip[expr {min($columns - 1, max(0, $column))}]
    }
    set channel 0
    foreach box $port_boxes {
        lassign $box x0 x1
        if {$x < ($x0 + $x1) / 2.0} {
            break
        }
        incr channel
    }
    return channel$channel
}

set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set groups [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [center_of [$iterm getInst]] x y
        dict lappend groups [region_of $x $y] [list $iterm $x $y]
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set largest ""
    dict for {region members} $groups {
        if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
            set largest $region
        }
    }
    dict for {region members} $groups {
        if {$region eq $largest} {
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_$region]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set x_sum 0.0
        set y_sum 0.0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set x [expr {$x_sum / [llength $members]}]
        set y [expr {$y_sum / [llength $members]}]
        $copy setLocation [expr {round($x / $site_width) * round($site_width * $units)}] \
            [expr {round($y / $row_height) * round($row_height * $units)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
global_connect
puts "cts: $copies clock gate copies"

# ----------------------------------------------------------------------------
# cclk sinks
# ----------------------------------------------------------------------------
# Every load of the cclk port is taken off it. Registers and clock gates go
# to the taps by place, the partitions' clock pins to taps of their own, and
# the SRAMs' clock pins wait for the register tree.
set clock_port [$block findBTerm cclk]
set clock_net  [$clock_port getNet]
set port_pins {}
set sram_pins {}
set sinks     {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $port_master} {
        lappend port_pins $iterm
    } elseif {[$master getName] eq $sram_master} {
        lappend sram_pins $iterm
    } elseif {[$master isBlock]} {
        error "cts: unexpected block [[$iterm getInst] getName] on cclk"
    } else {
        lappend sinks $iterm
    }
}
foreach iterm [concat $port_pins $sram_pins $sinks] {
    $iterm disconnect
}
puts "cts: cclk has [llength $sinks] register and gate pins, [llength $port_pins] partitions, [llength $sram_pins] SRAMs"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A binary tree along the strip just above the partitions. Node n of level k
# stands at the middle of the n-th of 2^k equal spans of the core width,
# and no wire between two trunk buffers is longer than trunk_span.
set core_x0 [expr {[$core xMin] / double($units)}]
set core_w  [expr {[$core dx] / double($units)}]
set port_top 0.0
foreach iterm $port_pins {
    set port_top [expr {max($port_top, [[[$iterm getInst] getBBox] yMax] / double($units))}]
}
set trunk_y [expr {$port_top + $trunk_lift}]

proc trunk_x {level index} {
    global core_x0 core_w
    expr {$core_x0 + $core_w * ($index + 0.5) / (1 << $level)}
}

# Repeaters between two trunk buffers; returns the net at the far end
proc trunk_wire {name net x_from x_to} {
    global trunk_span trunk_buffer trunk_y
    set repeaters [expr {int(ceil(abs($x_to - $x_from) / $trunk_span)) - 1}]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set x [expr {$x_from + ($x_to - $x_from) * $i / ($repeaters + 1.0)}]
        set net [make_clock_buffer ${name}_repeater$i $trunk_buffer $net $x $trunk_y]
    }
    return $net
}

set pin_box [$clock_port getBBox]
set pin_x [expr {[$pin_box xMax] / double($units)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set net [make_clock_buffer clk_trunk_root $trunk_buffer $clock_net $pin_x $pin_y]
set net [trunk_wire clk_trunk_feed $net $pin_x [trunk_x 0 0]]

set node_nets [dict create 0,0 [make_clock_buffer clk_trunk_0_0 $trunk_buffer $net [trunk_x 0 0] $trunk_y]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    for {set index 0} {$index < (1 << $level)} {incr index} {
        set parent [expr {$index / 2}]
        set net [trunk_wire clk_trunk_${level}_$index [dict get $node_nets [expr {$level - 1}],$parent] \
            [trunk_x [expr {$level - 1}] $parent] [trunk_x $level $index]]
        dict set node_nets $level,$index \
            [make_clock_buffer clk_trunk_${level}_$index $trunk_buffer $net [trunk_x $level $index] $trunk_y]
    }
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# A partition's pin hangs one level above the leaves, early enough for the
# balance below to bring its registers to the taps' mean with delay
# buffers. Its tap buffer stands right above the pin.
set port_level [expr {$trunk_levels - 1}]
set port_taps {}
foreach iterm $port_pins {
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set nearest 0
    for {set index 1} {$index < (1 << $port_level)} {incr index} {
        if {abs([trunk_x $port_level $index] - $x) < abs([trunk_x $port_level $nearest] - $x)} {
            set nearest $index
        }
    }
    set tap [make_clock_buffer clk_tap_[$inst getName] $tap_buffer [dict get $node_nets $port_level,$nearest] \
        $x [expr {$port_top + 1.0}]]
    $iterm connect $tap
    dict set port_taps [$inst getName] [lindex $hand_cells end]
}

# ----------------------------------------------------------------------------
# Column taps
# ----------------------------------------------------------------------------
# Leaf n takes the registers and gates whose centre lies in its column. A
# column with more than tap_sinks of them is cut by height into taps of
# nearly equal count, each buffer at the centre of its sinks.
set columns [expr {1 << $trunk_levels}]
set column_sinks [dict create]
for {set column 0} {$column < $columns} {incr column} {
    dict set column_sinks $column {}
}
foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] x y
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $core_w * $columns)))}]
    dict lappend column_sinks $column [list $y $x $iterm]
}

set tap_nets {}
set lines {}
dict for {column members} $column_sinks {
    if {![llength $members]} {
        error "cts: column $column holds no cclk register"
    }
    set members [lsort -real -index 0 $members]
    set taps [expr {int(ceil([llength $members] / double($tap_sinks)))}]
    set size [expr {int(ceil([llength $members] / double($taps)))}]
    for {set tap 0} {$tap < $taps} {incr tap} {
        set group [lrange $members [expr {$tap * $size}] [expr {($tap + 1) * $size - 1}]]
        set x_sum 0.0
        set y_sum 0.0
        foreach member $group {
            set y_sum [expr {$y_sum + [lindex $member 0]}]
            set x_sum [expr {$x_sum + [lindex $member 1]}]
        }
        set net [make_clock_buffer clk_tap_${column}_$tap $tap_buffer [dict get $node_nets $trunk_levels,$column] \
            [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        foreach member $group {
            [lindex $member 2] connect $net
        }
        lappend tap_nets $net
        lappend lines [format "cts: tap %d.%d, %4d sinks at %.1f %.1f" $column $tap [llength $group] \
            [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    }
}
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The trees behind the clock gates are built first. The trees on the tap
# nets and on hclk's port net then clock each gate by the delay behind it,
# which one pass over all nets does not do. Nothing above the taps is built
# again.
set gate_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend gate_nets [[$gated getNet] getName]
    }
}
set root_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach net $tap_nets {
    lappend root_nets [$net getName]
}

# Clock wires are estimated by the platform's clock figure, not as M5. In
# the crowded strip the leaves route on M2 and M3 and detour, and trees
# balanced on M5 wires came apart on the global routes.
detailed_placement
estimate_parasitics -placement

foreach nets [list $gate_nets $root_nets] {
    clock_tree_synthesis -clk_nets $nets -buf_list $clock_buffers -root_buf $clock_root \
        -apply_ndr root_only -max_skew $tree_max_skew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# The trees under the taps differ in depth. Every tap's registers, and each
# partition's by its view, are brought up to the latest tap's mean arrival
# at the slow corner by delay buffers ahead of the tap buffer. The delay
# from a tap buffer's input to its registers is taken as fixed meanwhile.
proc tap_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[string match clknet_clk_tap_* [$net getName]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

set arrival_sum [dict create]
set arrival_count [dict create]
foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set tap [tap_of [$iterm getNet]]
    if {$tap eq ""} {
        error "cts: [get_full_name $pin] hangs on no tap"
    }
    if {![dict exists $arrival_sum $tap]} {
        dict set arrival_sum $tap 0.0
    }
    dict set arrival_sum $tap [expr {[dict get $arrival_sum $tap] + [clock_arrival $pin cclk slow]}]
    dict incr arrival_count $tap
}

# Each tap buffer with the delay from its input to its registers' mean
set balanced {}
dict for {tap sum} $arrival_sum {
    set inst [$block findInst [string range $tap [string length clknet_] end]]
    set mean [expr {$sum / [dict get $arrival_count $tap]}]
    lappend balanced [list $inst [expr {$mean - [clock_arrival [get_pins [$inst getName]/A] cclk slow]}]]
}
foreach port [port_clock_figures cclk slow] {
    lassign $port name pin_arrival port_least port_most
    set inst [dict get $port_taps $name]
    set mean [expr {($port_least + $port_most) / 2.0}]
    lappend balanced [list $inst [expr {$mean - [clock_arrival [get_pins [$inst getName]/A] cclk slow]}]]
}

proc tap_mean {entry} {
    lassign $entry inst depth
    expr {[clock_arrival [get_pins [$inst getName]/A] cclk slow] + $depth}
}
set target 0.0
foreach entry $balanced {
    set target [expr {max($target, [tap_mean $entry])}]
}

# One buffer a round for every tap still more than trim_limit early
set open {}
set added [dict create]
foreach entry $balanced {
    dict set added [[lindex $entry 0] getName] 0
    if {$target - [tap_mean $entry] > $trim_limit} {
        lappend open $entry
    }
}
while {[llength $open]} {
    set before [dict create]
    foreach entry $open {
        lassign $entry inst depth
        set name [$inst getName]
        dict set before $name [tap_mean $entry]
        dict incr added $name
        lassign [center_of $inst] x y
        set count [dict get $added $name]
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/A] -location [list $x $y] \
            -buffer_name clk_delay_${name}_$count -net_name clknet_delay_${name}_$count
        foreach new [$block getInsts] {
            if {[string match clk_delay_${name}_${count}* [$new getName]]} {
                lappend hand_cells $new
            }
        }
    }
    estimate_parasitics -placement
    set still {}
    foreach entry $open {
        set name [[lindex $entry 0] getName]
        set now [tap_mean $entry]
        if {$target - $now > $trim_limit && $now > [dict get $before $name]} {
            lappend still $entry
        }
    }
    set open $still
}
set lines {}
foreach entry $balanced {
    set name [[lindex $entry 0] getName]
    lappend lines [format "cts: %-24s %2d delay buffers, mean %.1f ps against %.1f" \
        $name [dict get $added $name] [tap_mean $entry] $target]
}
puts [join $lines \n]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside a leaf buffer of the register
# tree, on that buffer's input net. Of the leaf buffers nearest its pin, the
# one whose input the clock reaches closest to the middle of all is chosen.
# Leaf buffers: those that drive registers, found down from the taps
# through buffers. The SRAMs' clock is not gated, so nothing behind a clock
# gate may serve them (the first whole sign-off found all sixteen SRAMs on
# gated nets).
set leaf_drivers [dict create]
set front $tap_nets
while {[llength $front]} {
    set next {}
    foreach net $front {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            dict set leaf_drivers [$driver getName] $driver
        }
    }
    set front $next
}
set candidates {}
dict for {name inst} $leaf_drivers {
    lappend candidates [list $inst [clock_arrival [get_pins $name/A] cclk slow]]
}
set arrivals [lsort -real [lmap candidate $candidates {lindex $candidate 1}]]
set middle   [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: %d leaf buffers, inputs from %.1f to %.1f ps, middle %.1f" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $middle]

foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set box  [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set near {}
    foreach candidate $candidates {
        lassign [center_of [lindex $candidate 0]] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] {*}$candidate]
    }
    set chosen ""
    foreach candidate [lrange [lsort -real -index 0 $near] 0 $sram_leaf_choices-1] {
        lassign $candidate distance inst arrival
        if {$chosen eq "" || abs($arrival - $middle) < abs($chosen_arrival - $middle)} {
            set chosen $inst
            set chosen_arrival $arrival
            set chosen_distance $distance
        }
    }
    lassign [center_of $chosen] x y
    set name [string map {. _ [ _ ] _} [$sram getName]]
    set net [make_clock_buffer clk_sram_$name $clock_root [[$chosen findITerm A] getNet] $x $y]
    $iterm connect $net
    puts [format "cts: %s clocked beside %s, %.1f um away, input at %.1f ps" \
        [$sram getName] [$chosen getName] $chosen_distance $chosen_arrival]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM and loop gate balance
# ----------------------------------------------------------------------------
# The skew schedule holds the SRAM clock pins and the forwarding-loop
# registers within 20 ps of the register mean, with no offset.
foreach name [balance_sinks -placement] {
    foreach inst [$block getInsts] {
        if {[string match ${name}* [$inst getName]]} {
            lappend hand_cells $inst
        }
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hand-placed cells
# ----------------------------------------------------------------------------
# The trunk, taps and their trims stay as placed by hand
foreach inst $hand_cells {
    set_dont_touch [get_cells [$inst getName]]
}
# Twice the width, except on M4, where rule M4.W.3 forbids even multiples
create_ndr -name clock_trunk -width {M1:M3 *2 M4 *3 M5:M9 *2} -spacing *2
foreach net $hand_nets {
    if {![string match clknet_clk_tap_* [$net getName]] || [string match clknet_clk_tap_u_port* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_top_report $out/cts_tree.rpt cts_tree $start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_top_constraints
check_supplies
check_macros {R0 MY}

estimate_parasitics -placement
write_figures $out/cts.figures
write_top_report $out/cts.rpt cts $start
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_clock_latency -include_internal_latency

write_db  $out/cts.odb
write_def $out/cts.def
