# ============================================================================
# eco.tcl
# Port partition hold mend on extracted routes
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/smi_port/settings.tcl
source flow/smi_port/closing.tcl
source tools/layout_hooks_r12.tcl
source flow/gipping_smi_r12/eco_route.tcl
source $::env(ECO_SETTINGS)
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_db $::env(ROUTED_DB)

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Hold on extracted routes
# ----------------------------------------------------------------------------
# The route stage repairs hold on global route parasitics. Hold buffers go
# in where the extracted wires leave a path under the mend's margin, and
# their nets are routed again.
remove_fillers
extract_routes
set names [cell_names]
repair_hold_in_place $eco_hold_margin $eco_hold_buffer_share
lassign [nets_of_changed_cells $names] changed touched
puts "eco: $changed cells added or resized for hold on extracted routes"
route_touched $touched

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
count_route_violations $out/route_drc.rpt $route_bottom $route_top
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas
check_supplies
check_macros {R0}

write_stage_report $out/route.rpt eco $start [list "routing violations" $violations]
if {$violations} {
    write_db $out/route_failed.odb
    error "eco: $violations routing violations left, listed in $out/route_drc.rpt"
}
write_db  $out/route.odb
write_def $out/routed.def
