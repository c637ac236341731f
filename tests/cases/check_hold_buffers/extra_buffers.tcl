# ============================================================================
# extra_buffers.tcl
# Adds hold buffers worth 8% of the partition's cell area
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set area   [expr {double([$master getWidth]) * [$master getHeight]}]
set cells  0.0
foreach inst [$block getInsts] {
    set other [$inst getMaster]
    if {![$other isBlock] && [$other getType] eq "CORE"} {
        set cells [expr {$cells + double([$other getWidth]) * [$other getHeight]}]
    }
}
set count [expr {int(ceil(0.08 * $cells / $area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "case: $count hold buffers added"
