# ============================================================================
# check_hold_buffers.tcl
# Hold buffer area against standard-cell area
# ============================================================================

source scripts/check_common.tcl

set level $::env(LEVEL)
set file  $::env(DB)
set stage $::env(STAGE)
set limit 10.0

# The hold repair names every buffer it inserts hold<N>, and only the clock
# tree and routing stages run it, so only a routed database is judged.
set tag $level
if {$stage ne "final"} {
    set tag ${level}_$stage
    miss "$level: hold buffers not measurable, level not routed (latest database $file)"
}
open_level check_hold_buffers $level $file
set block [ord::get_db_block]
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    source $::env(MUTATION)
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_types [dict create]
set type_area  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_types [$master getName]
        dict set type_area [$master getName] $area
    }
}
if {$cell_area <= 0.0} {
    miss "$level: no standard cells in $file"
    verdict check_hold_buffers
}

# By cell type
foreach type [lsort [dict keys $hold_types]] {
    set count [dict get $hold_types $type]
    note [format "%s: hold buffer type %-26s %6d cells %9.2f um2" $level $type $count \
        [expr {$count * [dict get $type_area $type]}]]
}

set share [expr {100.0 * $hold_area / $cell_area}]
note [format "%s: %d hold buffers, %.1f um2 of %.1f um2 standard cells" $level $hold_count $hold_area $cell_area]
figure hold_buffers_$tag $hold_count
figure hold_buffer_area_um2_$tag [format %.2f $hold_area]
figure cell_area_um2_$tag [format %.2f $cell_area]
figure hold_buffer_pct_$tag [format %.2f $share]
if {$stage eq "final"} {
    judge [expr {$share < $limit}] [format "%s: hold buffer area %.2f %% of standard-cell area (limit under %.0f %%)" \
        $level $share $limit]
} else {
    note [format "%s: hold buffer area %.2f %% of standard-cell area (at the $stage stage, not judged; limit under %.0f %%)" \
        $level $share $limit]
}
verdict check_hold_buffers
