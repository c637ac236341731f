# ============================================================================
# eco_area.tcl
# Standard-cell area and density of one layout
# ============================================================================

source scripts/check_common.tcl

set level $::env(LEVEL)
open_level eco_area $level $::env(DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![physical_only $master] && ![string match FILLER* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "area %s cells %d cell_um2 %.2f macro_um2 %.2f core_um2 %.2f" $level $cells $cell_area \
    $macro_area [expr {[micron [$core dx]] * [micron [$core dy]]}]]
