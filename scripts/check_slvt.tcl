# ============================================================================
# check_slvt.tcl
# Share of SLVT cells in a routed level
# ============================================================================

source scripts/check_common.tcl

set level $::env(LEVEL)
set file  $::env(DB)
set stage $::env(STAGE)
set limit 25.0

# Clock trees and repair after placement add cells, so only the routed
# database is judged.
set tag $level
if {$stage ne "final"} {
    set tag ${level}_$stage
    miss "$level: SLVT share not measurable, level not routed (latest database $file)"
}
open_level check_slvt $level $file
set block [ord::get_db_block]
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    source $::env(MUTATION)
}

set cells 0
set slvt  0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set name [$master getName]
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {![regexp {_(L|R)$} $name]} {
        lappend other $name
    }
}
if {!$cells} {
    miss "$level: no standard cells in $file"
    verdict check_slvt
}
set examples [expr {[llength $other] ? ": [lrange [lsort -unique $other] 0 4]" : ""}]
judge [expr {[llength $other] == 0}] "$level: every cell has a known flavour ([llength $other] without$examples)"

set share [expr {100.0 * $slvt / $cells}]
figure slvt_cells_$tag $slvt
figure cells_$tag $cells
figure slvt_pct_$tag [format %.2f $share]
if {$stage eq "final"} {
    judge [expr {$share <= $limit}] [format "%s: SLVT %d of %d cells, %.2f %% (limit %.0f %%)" \
        $level $slvt $cells $share $limit]
} else {
    note [format "%s: SLVT %d of %d cells, %.2f %% (at the $stage stage, not judged; limit %.0f %%)" \
        $level $slvt $cells $share $limit]
}
verdict check_slvt
