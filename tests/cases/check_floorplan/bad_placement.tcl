# ============================================================================
# bad_placement.tcl
# Floorplan faults that check_floorplan must report
# ============================================================================

set block [ord::get_db_block]

# Replay SRAM mirrored, pins away from the logic
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# One receive data pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {rx_data[0]} -layer M5 -force_to_die_boundary \
    -location [list 5.0 [expr {[$die yMax] / double([$block getDbUnitsPerMicron]) - 0.1}]]

# Scan input 3 cut from its first flop
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
