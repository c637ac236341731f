# ============================================================================
# views.tcl
# Port partition abstract LEF and one corner's timing view
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/smi_port/settings.tcl
source flow/smi_port/closing.tcl
set out    $::env(LEVEL_DIR)
set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views  $out/views
file mkdir $views

# One corner a session, so that no other corner's delays leak into the view
read_platform $corner $macros
read_db $out/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The routed partition is read with its extracted parasitics before the
# constraints, so that the port budgets count from the real tree.
if {$stage eq "final"} {
    read_spef $out/final_$corner.spef
    set clock_tree_built 1
}
set scan_free 1
read_constraints flow/smi_port/views.sdc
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
# Before routing, the signal layers are still empty over most of the die. They
# are blocked in this session alone, so that the top level already keeps its
# wires off every layer that the routed partition will fill.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    if {$stage ne "final"} {
        foreach name $abstract_layers {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
                [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
