# ============================================================================
# top_report.tcl
# Tile clock and timing figures of a late stage
# ============================================================================

source flow/common/report.tcl

# ----------------------------------------------------------------------------
# Partition latency from its view
# ----------------------------------------------------------------------------
proc interpolate {index values at} {
    if {$at <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$at <= $x1} {
            set x0 [lindex $index $i-1]
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Least and largest clock tree delay inside the partition behind its clock
# pin, read from the view's min and max clock tree path tables at a slew
proc view_latency {file pin slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set templates {}
    foreach {match name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set first [string first "pin(\"$pin\")" $text]
    if {$first < 0} {
        error "report: no pin $pin in $file"
    }
    set last [string first "pin(" $text [expr {$first + 1}]]
    set body [string range $text $first $last]

    set result {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
        if {![regexp $pattern $body -> template values]} {
            error "report: no ${kind}_clock_tree_path on $pin in $file"
        }
        lappend result [interpolate [dict get $templates $template] [split $values ,] $slew]
    }
    return $result
}

# Arrival at each partition's clock pin, and that at its registers as the
# pin's arrival plus the view's least and largest internal delay
proc port_clock_figures {clock corner} {
    global port_views port_master port_clock_pin
    set tag [dict get {slow SS fast FF} $corner]
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $port_master} {
            continue
        }
        set pin [get_pins [$inst getName]/$port_clock_pin]
        set arrival [clock_arrival $pin $clock $corner]
        set slew [get_property $pin slew_max_rise]
        if {$slew eq ""} {
            set slew 0.0
        }
        lassign [view_latency $port_views/${port_master}_$tag.lib $port_clock_pin $slew] least most
        lappend found [list [$inst getName] $arrival [expr {$arrival + $least}] [expr {$arrival + $most}]]
    }
    return $found
}

# Arrivals at the SRAMs' clock pins
proc sram_clock_arrivals {clock corner} {
    global sram_master sram_clock_pin
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found [clock_arrival [get_pins [$inst getName]/$sram_clock_pin] $clock $corner]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
# Writes the figures to a file and the log. Extra lines come as label and
# value pairs, such as the overflow or the count of routing violations.
# The finish stage leaves the slack lines out (slacks 0). The layout tool
# times a port budget's reference pin as a capture clock, unlike sign-off,
# and its extraction reads more wire capacitance.
proc write_top_report {file stage start {extra {}} {slacks 1}} {
    set lines {}
    lappend lines "stage $stage"
    if {$slacks} {
        lappend lines [format "%-40s %12.1f ps" "setup WNS, slow"  [worst_slack -max -corner slow]]
        lappend lines [format "%-40s %12.1f ps" "setup TNS, slow"  [total_negative_slack -max -corner slow]]
        lappend lines [format "%-40s %12.1f ps" "hold WNS, fast"   [worst_slack -min -corner fast]]
        lappend lines [format "%-40s %12.1f ps" "hold TNS, fast"   [total_negative_slack -min -corner fast]]
        lappend lines [format "%-40s %12.1f ps" "hold WNS, slow"   [worst_slack -min -corner slow]]
        lappend lines [format "%-40s %12.1f ps" "setup WNS, fast"  [worst_slack -max -corner fast]]
    }

    foreach corner {slow fast} {
        lassign [clock_figures cclk $corner] least mean most spread
        lappend lines [format "%-40s %12s ps" "cclk top registers min mean max, $corner" \
            [format "%.1f %.1f %.1f" $least $mean $most]]
        lappend lines [format "%-40s %12.1f ps" "cclk top register skew, $corner" $spread]
        set tile_least $least
        set tile_most  $most
        foreach port [port_clock_figures cclk $corner] {
            lassign $port name pin_arrival port_least port_most
            lappend lines [format "%-40s %12s ps" "cclk $name pin, registers, $corner" \
                [format "%.1f, %.1f %.1f" $pin_arrival $port_least $port_most]]
            set tile_least [expr {min($tile_least, $port_least)}]
            set tile_most  [expr {max($tile_most, $port_most)}]
        }
        lappend lines [format "%-40s %12.1f ps" "cclk tile insertion, $corner" $tile_most]
        lappend lines [format "%-40s %12.1f ps" "cclk tile skew, $corner" [expr {$tile_most - $tile_least}]]
        set srams [lsort -real [sram_clock_arrivals cclk $corner]]
        lappend lines [format "%-40s %12s ps" "cclk SRAM pins min max, $corner" \
            [format "%.1f %.1f" [lindex $srams 0] [lindex $srams end]]]
        lassign [clock_figures hclk $corner] least mean most spread
        lappend lines [format "%-40s %12s ps" "hclk registers min mean max, $corner" \
            [format "%.1f %.1f %.1f" $least $mean $most]]
    }
    lappend lines [format "%-40s %12.1f ps" "clock pin slew, largest" [clock_pin_slew]]
    foreach {label value} $extra {
        lappend lines [format "%-40s %12s" $label $value]
    }
    lappend lines [format "%-40s %12d s" "runtime" [expr {[clock seconds] - $start}]]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
