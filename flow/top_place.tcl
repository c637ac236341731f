# ============================================================================
# top_place.tcl
# Tile top level repair and detailed placement
# ============================================================================

source flow/common/platform.tcl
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
read_db $out/global.odb

set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

allow_scan_flop_sizes

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off asks for a buffer at every port. scan_en is held by case
# analysis in the functional constraints, and still needs its buffer tree.
buffer_ports

# SerDes port buffers take the rows under their partition
set block [ord::get_db_block]
set serdes_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)(\d)_} [$bterm getName] -> direction port]} {
        continue
    }
    set region [$block findRegion serdes_u_port$port]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr serdes_buffers
        }
    }
}
puts "place: $serdes_buffers SerDes port buffers held under their partition"
# From release 1.2 on, the strip's buses take their repeaters at the spacing
# that the plan derives from M4's wire and the repeater cell, not only where
# a slew or load limit asks for one.
proc repair_electrical {} {
    global slew_margin cap_margin repeater_spacing
    if {[info exists repeater_spacing]} {
        repair_design_spaced $slew_margin $cap_margin $repeater_spacing
    } else {
        repair_design_all_ports $slew_margin $cap_margin
    }
}

estimate_parasitics -placement
repair_electrical
repair_timing -setup

# Timing repair can leave a slew or load over its limit behind
repair_electrical

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_constraints
check_supplies
check_macros {R0 MY}

estimate_parasitics -placement
write_figures $out/place.figures
report_checks -path_delay max -group_path_count 20 -format end > $out/placed_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_electrical.rpt

write_db      $out/place.odb
write_def     $out/placed.def
write_verilog $out/placed.v
