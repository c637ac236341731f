# ============================================================================
# handoff_sdc.tcl
# One mode's hand-off SDC at one corner
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(LEVEL_DIR)
source flow/$level/settings.tcl

# One corner a run, as at sign-off, since the register nearest the mean
# clock arrival differs from corner to corner.
read_platform $corner $macros
if {$level eq "gipping_smi"} {
    read_lef $port_views/$port_master.lef
    read_liberty $port_views/${port_master}_$corner.lib
}
read_db $out/final.odb
read_spef $out/final_$corner.spef

# The numbers are read and written in the units that the first Liberty sets,
# and the written file asserts them for whoever reads it.
with_output_to_variable units {report_units}
regexp -line {^\s*time\s+(\S+)} $units -> time_unit
regexp -line {^\s*capacitance\s+(\S+)} $units -> load_unit
regsub {^1([a-zA-Z])} $time_unit {\1} time_unit
regsub {^1([a-zA-Z])} $load_unit {\1} load_unit

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Without a built tree at_mean_arrival gives the bare clock and no
# reference pin. scan_free stays unset, so that scan_en keeps its case value
# as in the sign-off runs.
set clock_tree_built 1
read_constraints $::env(HANDOFF_FLAT_SDC)

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "info  %-8s mean clock arrival %.1f %s" $name [mean_clock_arrival $name] $time_unit]
}

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp $written.body
set channel [open $written.body]
set body [read $channel]
close $channel

set channel [open $written w]
puts $channel "set_units -time $time_unit -capacitance $load_unit"
puts -nonewline $channel $body
close $channel
file delete $written.body
