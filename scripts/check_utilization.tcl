# ============================================================================
# check_utilization.tcl
# Starting utilization and partition channel widths
# ============================================================================

source scripts/check_common.tcl

set level  $::env(LEVEL)
set file   $::env(DB)
set stage  $::env(STAGE)
set target 54.0
set spread 1.0
set channel_limit 12.0
set partition smi_port

open_level check_utilization $level $file
set block [ord::get_db_block]
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    source $::env(MUTATION)
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Standard cells (already swapped for their scan twins) and macros over the
# core, less the partitions at the top. Taps are left out.
if {$stage eq "floorplan"} {
    set cell_area  0.0
    set macro_area 0.0
    set port_area  0.0
    set tap_area   0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[$master getName] eq $partition} {
            set port_area [expr {$port_area + $area}]
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[physical_only $master]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set free_area [expr {$core_area - $port_area}]
    set start [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
    note [format "%s: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2, partitions %.1f um2" \
        $level $cell_area $macro_area $tap_area $core_area $port_area]
    figure utilization_pct_$level [format %.2f $start]
    figure utilization_with_taps_pct_$level [format %.2f [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $free_area}]]
    judge [expr {abs($start - $target) <= $spread}] \
        [format "%s: starting utilization %.2f %% (target %.0f %% +-%.1f)" $level $start $target $spread]
    verdict check_utilization
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Partitions stand in one row. A channel is the gap between the facing
# edges of two neighbours, and no other macro may stand in it.
set ports {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition} {
        if {![$inst isPlaced]} {
            miss "$level: [$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        lappend ports [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] [$inst getName]]
    } elseif {[$master isBlock]} {
        lappend others $inst
    }
}
if {[llength $ports] < 2} {
    miss "$level: [llength $ports] placed partitions in $file, no channel to measure"
    verdict check_utilization
}
set ports [lsort -real -index 0 $ports]
set widest 0.0
foreach left [lrange $ports 0 end-1] right [lrange $ports 1 end] {
    lassign $left  lx0 ly0 lx1 ly1 lname
    lassign $right rx0 ry0 rx1 ry1 rname
    set width [expr {$rx0 - $lx1}]
    set widest [expr {max($widest, $width)}]
    figure channel_um_${lname}_$rname [format %.3f $width]
    judge [expr {$width >= 0.0 && $width <= $channel_limit}] \
        [format "%s: channel %s to %s %.3f um (limit %.1f um)" $level $lname $rname $width $channel_limit]

    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    judge [expr {$y1 > $y0}] [format "%s: %s and %s face each other (%.3f um in common)" \
        $level $lname $rname [expr {max(0.0, $y1 - $y0)}]]
    set inside {}
    foreach inst $others {
        set box [$inst getBBox]
        if {[micron [$box xMax]] > $lx1 && [micron [$box xMin]] < $rx0 &&
            [micron [$box yMax]] > $y0 && [micron [$box yMin]] < $y1} {
            lappend inside [$inst getName]
        }
    }
    judge [expr {[llength $inside] == 0}] "$level: channel $lname to $rname holds no macro ([llength $inside] found)"
}
figure channel_max_um [format %.3f $widest]
verdict check_utilization
