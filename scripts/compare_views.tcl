# ============================================================================
# compare_views.tcl
# Port partition timing views against its flat timing
# ============================================================================

source scripts/check_common.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner    $::env(VIEW_CORNER)
set level_dir build/smi_port
set view_dir  $level_dir/views
set out_dir   $level_dir/compare
set tolerance 5.0
set slew      0.0
foreach {name variable} {LEVEL_DIR level_dir VIEW_DIR view_dir COMPARE_DIR out_dir
                         COMPARE_TOLERANCE tolerance COMPARE_INPUT_SLEW slew} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
set part flat
if {[info exists ::env(COMPARE_PART)]} {
    set part $::env(COMPARE_PART)
}
file mkdir $out_dir
set boundary $out_dir/boundary_$corner.tcl
set wrapper  $out_dir/wrapper.v

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Each figure is a time at the port, counted from the clock edge at the
# partition's clock pin: the early and late arrival at an output, and the
# earliest (hold) and latest (setup) arrival that an input may have.
proc port_figure {port kind} {
    set value [get_property $port $kind]
    if {$value eq "" || [string match *INF* $value]} {
        return -
    }
    format %.2f $value
}

proc port_path_ends {port side} {
    if {[get_property $port direction] eq "input"} {
        return [find_timing_paths -from $port -path_delay $side]
    }
    find_timing_paths -to $port -path_delay $side
}

proc port_clocks {port} {
    set clocks {}
    foreach side {max min} {
        foreach end [port_path_ends $port $side] {
            set clock [get_property $end startpoint_clock]
            if {$clock ne "NULL" && $clock ne ""} {
                lappend clocks [get_name $clock]
            }
        }
    }
    lsort -unique $clocks
}

# A bound of set_max_delay or set_min_delay has no counterpart in the view,
# so such ports are named but not compared.
proc port_bounded {port} {
    foreach side {max min} {
        foreach end [port_path_ends $port $side] {
            if {[$end is_path_delay]} {
                return 1
            }
        }
    }
    return 0
}

proc data_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend found $port
        }
    }
    return $found
}

proc write_figures {file} {
    set channel [open $file w]
    foreach port [data_ports] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set early [port_figure $port required_min]
            set late  [port_figure $port required_max]
        } else {
            set early [port_figure $port arrival_min]
            set late  [port_figure $port arrival_max]
        }
        puts $channel [list $name [get_property $port direction] $early $late]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# The top level times the view with the margins and derates of the common
# constraints, so the view is timed here the same way.
if {$part eq "view"} {
    read_liberty $view_dir/smi_port_$corner.lib
    read_verilog $wrapper
    link_design smi_port_wrapper
    source $boundary
    source constraints/common.sdc
    set_propagated_clock [all_clocks]
    write_figures $out_dir/view_$corner.txt
    exit 0
}

# ----------------------------------------------------------------------------
# Flat routed partition
# ----------------------------------------------------------------------------
# Loaded as the view writer loads it, with the same constraints
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/smi_port/settings.tcl

read_platform $corner $macros
read_db $level_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $level_dir/final_$corner.spef
set clock_tree_built 1
set scan_free 1
read_constraints flow/smi_port/views.sdc
set_propagated_clock [all_clocks]
if {$slew > 0} {
    set_input_transition $slew [all_inputs]
}
write_figures $out_dir/flat_$corner.txt

set bounded {}
foreach port [data_ports] {
    if {[port_bounded $port]} {
        lappend bounded [get_full_name $port]
    }
}

# ----------------------------------------------------------------------------
# Wrapper of the view
# ----------------------------------------------------------------------------
# One instance of the view, each port of the partition on a port of its own
set buses {}
set singles {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_directions $base $direction
    } else {
        lappend singles [list $name $direction]
    }
}
set names {}
set declarations {}
foreach single $singles {
    lassign $single name direction
    lappend names $name
    lappend declarations "    $direction $name;"
}
dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend names $base
    lappend declarations "    [dict get $bus_directions $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
}
set channel [open $wrapper w]
puts $channel "module smi_port_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "    smi_port u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------------
# Boundary of the view
# ----------------------------------------------------------------------------
# Clocks, output loads and input slews as in the flat run. Input delays are
# zero, since no figure depends on them.
set channel [open $boundary w]
foreach clock [all_clocks] {
    set edges [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $channel [format {create_clock -name %s -period %s -waveform {%s} [get_ports {%s}]} \
        [get_name $clock] [get_property $clock period] $edges $sources]
}
foreach port [data_ports] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "output"} {
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        if {$load > 0} {
            puts $channel [format {set_load %.4f [get_ports {%s}]} $load $name]
        }
        continue
    }
    set add {}
    foreach clock [port_clocks $port] {
        puts $channel [format {set_input_delay 0 -clock %s %s [get_ports {%s}]} $clock $add $name]
        set add -add_delay
    }
}
if {$slew > 0} {
    puts $channel "set_input_transition $slew \[all_inputs\]"
}
close $channel

# ----------------------------------------------------------------------------
# View run
# ----------------------------------------------------------------------------
# One design per run, so the view is timed by a second run of this program.
set view_log $out_dir/view_$corner.log
file delete -force $out_dir/view_$corner.txt
set ::env(COMPARE_PART) view
set ::env(COMPARE_DIR)  $out_dir
if {[catch {exec [info nameofexecutable] -exit -no_splash -threads 1 -log $view_log [info script]} message]
        && ![file exists $out_dir/view_$corner.txt]} {
    miss "$corner: view not timed ($view_log): $message"
    verdict compare_views
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc read_figures {file} {
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name direction early late
        dict set found $name [list $direction $early $late]
    }
    close $channel
    return $found
}
set flat [read_figures $out_dir/flat_$corner.txt]
set view [read_figures $out_dir/view_$corner.txt]

# Differences are view less flat. The view is optimistic where an output's
# early arrival or an input's latest arrival is later than flat, or where an
# output's late arrival or an input's earliest arrival is earlier.
set rows {}
set unmatched {}
set untimed 0
dict for {name figures} $flat {
    if {$name in $bounded} {
        continue
    }
    if {![dict exists $view $name]} {
        lappend unmatched $name
        continue
    }
    lassign $figures direction flat_early flat_late
    lassign [dict get $view $name] - view_early view_late
    set row [list $name]
    set worst 0.0
    foreach flat_value [list $flat_early $flat_late] view_value [list $view_early $view_late] {
        if {$flat_value eq "-" && $view_value eq "-"} {
            lappend row - - -
        } elseif {$flat_value eq "-" || $view_value eq "-"} {
            lappend row $flat_value $view_value ?
            lappend unmatched $name
        } else {
            set difference [expr {$view_value - $flat_value}]
            lappend row $flat_value $view_value [format %.2f $difference]
            set worst [expr {max($worst, abs($difference))}]
        }
    }
    if {[lrange $row 1 end] eq {- - - - - -}} {
        incr untimed
        continue
    }
    lappend row $worst
    lappend rows $row
}
set rows [lsort -real -decreasing -index end $rows]

set lines {}
lappend lines "Views $view_dir at $corner against the flat routed partition, input slew $slew ps"
lappend lines [format "%-24s %9s %9s %8s   %9s %9s %8s" port "min flat" "min view" "diff" "max flat" "max view" "diff"]
foreach row [lrange $rows 0 9] {
    lappend lines [format "%-24s %9s %9s %8s   %9s %9s %8s" {*}[lrange $row 0 6]]
}
set text [join $lines \n]
puts $text
set channel [open $out_dir/compare_$corner.txt w]
puts $channel $text
close $channel

note "$corner: [llength $rows] ports compared, $untimed untimed, [llength $bounded] under path delay bounds left out ([join $bounded { }])"
set unmatched [lsort -unique $unmatched]
judge [expr {![llength $unmatched]}] [format "%s: the view times the ports that flat timing times%s" \
    $corner [expr {[llength $unmatched] ? " (not: [join $unmatched { }])" : ""}]]
set worst [expr {[llength $rows] ? [lindex $rows 0 end] : 0.0}]
judge [expr {[llength $rows] && $worst <= $tolerance}] \
    [format "%s: view within %.1f ps of flat timing at every port (worst %.2f ps, %s)" \
    $corner $tolerance $worst [lindex $rows 0 0]]
verdict compare_views
