# ============================================================================
# wide_channel.tcl
# Moves the east partition 6 um further east
# ============================================================================

set block [ord::get_db_block]
set inst  [$block findInst u_port3]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
puts "case: u_port3 moved 6 um east"
