# ============================================================================
# top_global.tcl
# Tile top level global placement and scan stitching
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
# A later release names its own settings, which source the released ones
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
} else {
    source flow/gipping_smi/settings.tcl
}
set out $::env(LEVEL_DIR)
set_thread_count $threads

read_platform SS $macros
read_lef $port_views/$port_master.lef
read_liberty $port_views/${port_master}_SS.lib
if {[info exists ::env(RELEASED_FLOORPLAN)]} {
    read_db $::env(RELEASED_FLOORPLAN)
} else {
    read_db $out/floorplan.odb
}

set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

allow_scan_flop_sizes

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# Partition n's chains run straight to scan_in and scan_out[12n+11:12n],
# before placement buffers them. Any pin found elsewhere is moved.
set block [ord::get_db_block]
set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $port_master} {
        lappend ports $inst
    }
}
set moved 0
foreach inst $ports {
    regexp {^u_port(\d+)$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> dir bit]} {
            continue
        }
        set port [$block findBTerm "scan_${dir}\[[expr {12 * $index + $bit}]\]"]
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] eq [$port getNet]} {
            continue
        }
        if {$dir eq "in"} {
            $iterm disconnect
            $iterm connect [$port getNet]
        } else {
            drive_port $block [$port getName] [pin_net $block $iterm]
        }
        incr moved
    }
}
puts "scan: $moved partition scan pins rewired"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# From release 1.2 on, placement is denser and the timing-driven placer's own
# buffering is left out. Kept, it added a fifth to the cell area on the
# released top, sized for wires still to move.
set placer_options {}
if {[info exists place_density_r12]} {
    set place_density $place_density_r12
    set placer_options {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $place_density {*}$placer_options

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
# Every clock gets a chain of its own, so the hclk flops never share one.
# The other chains go one at a time to the clock whose chains are longest.
set flops_of {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict incr flops_of [clock_port_of $inst]
    }
}
if {[dict exists $flops_of ""]} {
    error "scan: [dict get $flops_of {}] flops have no clock from a port"
}
set chains_of {}
dict for {clock count} $flops_of {
    dict set chains_of $clock 1
}
for {set used [dict size $chains_of]} {$used < $scan_chains} {incr used} {
    set longest ""
    set longest_length 0.0
    dict for {clock count} $flops_of {
        set length [expr {double($count) / [dict get $chains_of $clock]}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# Chains over the limit are stitched all the same, so that the later
# stages run, and stand as a miss in scan.rpt for the floorplan check.
set chain_length 0
set lines {}
dict for {clock count} $flops_of {
    set chains [dict get $chains_of $clock]
    set length [expr {($count + $chains - 1) / $chains}]
    set chain_length [expr {max($chain_length, $length)}]
    lappend lines [format "%-8s %6d flops %3d chains of up to %4d" $clock $count $chains $length]
}
if {$chain_length > $max_chain_flops} {
    lappend lines "MISS: chains of $chain_length flops, over the limit of $max_chain_flops"
}
set report [open $out/scan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# cclk takes the low bits and hclk the top one, as the constraints time them
set scan_groups {}
set bit $scan_first
foreach clock [lsort [dict keys $chains_of]] {
    set scan_ins  {}
    set scan_outs {}
    for {set chain 0} {$chain < [dict get $chains_of $clock]} {incr chain} {
        lappend scan_ins  "scan_in\[$bit\]"
        lappend scan_outs "scan_out\[$bit\]"
        incr bit
    }
    lappend scan_groups [list $clock $scan_ins $scan_outs]
}
stitch_scan_chains $scan_groups [expr {max($chain_length, $max_chain_flops)}] $sync_first_stages \
    $out/scan_chains.txt
global_placement -incremental -timing_driven -density $place_density {*}$placer_options

# ----------------------------------------------------------------------------
# Bus layers
# ----------------------------------------------------------------------------
# From release 1.2 on, long nets whose pins all lie in the strip between the
# partitions and the SRAM row are held to the upper layers. A net with a pin
# over a partition or beside an SRAM is left alone: held there, its estimate
# was led round the blocked layers, and repair strung tens of buffers along
# the detour.
if {[info exists bus_layers]} {
    set units    [$block getDbUnitsPerMicron]
    set strip_y0 [expr {round($bus_strip_y0 * $units)}]
    set strip_y1 [expr {round($bus_strip_y1 * $units)}]
    set bus_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) / double($units) < $bus_span ||
            [$box yMin] < $strip_y0 || [$box yMax] > $strip_y1} {
            continue
        }
        lappend bus_nets [$net getName]
    }
    route_nets_on_layers [get_nets $bus_nets] $bus_layers
    puts "global: [llength $bus_nets] nets over $bus_span um held to $bus_layers"
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_constraints
check_supplies 0
check_macros {R0 MY}

estimate_parasitics -placement
write_figures $out/global.figures

write_db      $out/global.odb
write_def     $out/global.def
write_verilog $out/global.v
