# ============================================================================
# top_views.tcl
# Tile abstract LEF and one corner's timing view
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/gipping_smi/settings.tcl
set out    $::env(LEVEL_DIR)
set corner $::env(VIEW_CORNER)
set stage  final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
set views  $out/views
if {[info exists ::env(VIEW_DIR)]} {
    set views $::env(VIEW_DIR)
}
file mkdir $views

# With several corners loaded the fast view took slow delays and hid hold
# misses at the chip level, so each session holds one corner only.
read_platform $corner $macros
read_lef $port_views/$port_master.lef
read_liberty $port_views/${port_master}_$corner.lib
read_db $out/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The partitions' own nets are inside their Liberty arcs, so only the top's
# parasitics are read.
if {$stage eq "final"} {
    read_spef $out/final_$corner.spef
    set clock_tree_built 1
}
set scan_free 1
read_constraints flow/gipping_smi/views.sdc
if {$stage ne "final"} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
