# ============================================================================
# top_timing.tcl
# Tile final timing at one corner, as sign-off reads it
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/gipping_smi/settings.tcl
source flow/top_checks.tcl
set out   $::env(LEVEL_DIR)
set tag   $::env(TIMING_CORNER)
set start [clock seconds]

read_platform $tag $macros
read_lef     $port_views/$port_master.lef
read_liberty $port_views/${port_master}_$tag.lib
read_def     $out/final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The layout tool's extraction reads about 8% more wire capacitance than
# sign-off's (11 ps on the worst register path at SS), so the routes are
# extracted again as sign-off extracts them. The platform's via resistances
# must be set first, or the vias merge away and that path reads 20 ps better.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/timing_$tag.spef
read_spef  $out/timing_$tag.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Functional mode, with this corner alone loaded, so that each port budget
# takes this corner's reference pin. This timer, as sign-off, counts a
# budget from the reference pin's arrival on the same side, where the
# layout tool takes the pin as a capture clock (23 to 45 ps less slack at
# the scan and transmit ports).
# read_sdc, not read_constraints, whose output capture loses the file name
# under OpenROAD.
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
check_top_constraints

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------
# Worst slack at output ports and at all other endpoints, as sign-off's
# items output_setup and setup (or output_hold and hold) part them
proc class_slacks {kind} {
    set ports  ""
    set others ""
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin   [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            if {$ports eq ""} {
                set ports $slack
            }
        } elseif {$others eq ""} {
            set others $slack
        }
        if {$ports ne "" && $others ne ""} {
            break
        }
    }
    list $others $ports
}

set lines {}
lappend lines "corner $tag"
foreach {check kind} {setup max hold min} {
    lassign [class_slacks $kind] others ports
    lappend lines [format "%-40s %12.1f ps" "$check WNS, registers and macros" $others]
    lappend lines [format "%-40s %12.1f ps" "$check WNS, output ports" $ports]
    lappend lines [format "%-40s %12.1f ps" "$check TNS" [sta::total_negative_slack -$kind]]
}
lappend lines [format "%-40s %12d s" "runtime" [expr {[clock seconds] - $start}]]

set channel [open $out/final_timing_$tag.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
