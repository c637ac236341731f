# ============================================================================
# report.tcl
# Timing, clock and routing figures of a late stage
# ============================================================================

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
        error "report: no arrival of $clock at [get_full_name $pin] in $text"
    }
    expr {($early + $late) / 2.0}
}

# Clock arrivals at the rising-edge registers of one clock at one corner.
# Clock gates are left out, and macros
# are taken alone (kind macros) or left out (kind flops), since the tree
# builder balances only the flops.
proc clock_arrivals {clock corner kind} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set macro [[[$block findInst [get_full_name $cell]] getMaster] isBlock]
        if {$macro != ($kind eq "macros")} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        lappend found [clock_arrival $pin $clock $corner]
    }
    return $found
}

# Least, mean and largest flop arrival and their spread
proc clock_figures {clock corner} {
    set arrivals [lsort -real [clock_arrivals $clock $corner flops]]
    if {![llength $arrivals]} {
        error "report: no flop on $clock"
    }
    set least  [lindex $arrivals 0]
    set most   [lindex $arrivals end]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $least $mean $most [expr {$most - $least}]
}

# Largest slew at any register clock pin, over the corners in the session
proc clock_pin_slew {} {
    set largest 0.0
    foreach pin [all_registers -clock_pins] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $largest} {
                set largest $slew
            }
        }
    }
    return $largest
}

# Writes the figures to a file and the log. Extra lines come as label and
# value pairs, such as the overflow or the count of routing violations.
proc write_stage_report {file stage start {extra {}}} {
    set lines {}
    lappend lines "stage $stage"
    lappend lines [format "%-36s %10.1f ps" "setup WNS, slow"  [worst_slack -max -corner slow]]
    lappend lines [format "%-36s %10.1f ps" "setup TNS, slow"  [total_negative_slack -max -corner slow]]
    lappend lines [format "%-36s %10.1f ps" "hold WNS, fast"   [worst_slack -min -corner fast]]
    lappend lines [format "%-36s %10.1f ps" "hold TNS, fast"   [total_negative_slack -min -corner fast]]
    lappend lines [format "%-36s %10.1f ps" "hold WNS, slow"   [worst_slack -min -corner slow]]
    lappend lines [format "%-36s %10.1f ps" "setup WNS, fast"  [worst_slack -max -corner fast]]
    foreach clock {cclk rxclk} {
        foreach corner {slow fast} {
            lassign [clock_figures $clock $corner] least mean most spread
            lappend lines [format "%-36s %10s ps" "$clock latency min mean max, $corner" \
                [format "%.1f %.1f %.1f" $least $mean $most]]
            lappend lines [format "%-36s %10.1f ps" "$clock skew, $corner" $spread]
            foreach arrival [clock_arrivals $clock $corner macros] {
                lappend lines [format "%-36s %10.1f ps" "$clock macro arrival, $corner" $arrival]
            }
        }
    }
    lappend lines [format "%-36s %10.1f ps" "clock pin slew, largest" [clock_pin_slew]]
    foreach {label value} $extra {
        lappend lines [format "%-36s %10s" $label $value]
    }
    lappend lines [format "%-36s %10d s" "runtime" [expr {[clock seconds] - $start}]]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
