# ============================================================================
# check_clocks.tcl
# Clock insertion delay and skew over the flat tile
# ============================================================================

set check_name check_clocks
set ::env(FLAT_CORNERS) {ss SS}
set partition_alone 1
source scripts/flat_load.tcl

# Limits at the slow corner, in ps: insertion, skew
set limits {
    cclk   {600 100}
    rxclk0 {350 80}
    rxclk1 {350 80}
    rxclk2 {350 80}
    rxclk3 {350 80}
}

# Before the top is routed, only the partition's own trees can be measured,
# from its pins, and every clock fails for want of the top's tree.
if {$loaded eq $partition} {
    set limits {
        cclk  {600 100}
        rxclk {350 80}
    }
    foreach clock {cclk rxclk0 rxclk1 rxclk2 rxclk3} {
        miss "$clock: no built tree at $top, which is not routed"
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# A clock's tree is built when every level that holds its registers is
# routed. Arrivals are taken midway between the early and late derated
# values, so that on-chip variation does not count as skew.
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

foreach {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    set arrivals {}
    set macro_arrivals {}
    set unknown 0
    set levels {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set level [expr {$loaded eq $partition || [string first / $name] >= 0 ? $partition : $top}]
        dict set levels $level 1
        set value [arrival $pin]
        if {$value eq ""} {
            incr unknown
        } elseif {$master in $macros} {
            lappend macro_arrivals $value
        } else {
            lappend arrivals [list $value $name]
        }
    }
    if {![llength $arrivals]} {
        miss "$clock: no register with a clock arrival"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] least least_pin
    lassign [lindex $arrivals end] most most_pin
    set skew [expr {$most - $least}]

    set unbuilt {}
    foreach level [dict keys $levels] {
        if {!$routed($level) || [llength $spef($level)] == 0} {
            lappend unbuilt $level
        }
    }
    # The top's wire from the clock pin to a partition counts even where the
    # top holds no register of the clock.
    if {$loaded eq $top && (!$routed($top) || [llength $spef($top)] == 0)} {
        lappend unbuilt $top
    }
    set unbuilt [lsort -unique $unbuilt]

    note [format "%s: %d registers, arrival %.1f to %.1f ps (%s to %s)" $clock [llength $arrivals] \
        $least $most $least_pin $most_pin]
    if {[llength $macro_arrivals]} {
        set macro_arrivals [lsort -real $macro_arrivals]
        note [format "%s: %d macro clock pins, arrival %.1f to %.1f ps, not counted" $clock \
            [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
    }
    if {$unknown} {
        miss "$clock: $unknown register clock pins without an arrival"
    }

    set partial [expr {[llength $unbuilt] || $loaded eq $partition}]
    set tag [expr {$loaded eq $partition ? "${clock}_${partition}" : $clock}]
    figure clock_insertion_ps_$tag [format %.1f $most]
    figure clock_skew_ps_$tag [format %.1f $skew]
    figure clock_registers_$tag [llength $arrivals]
    set text [format "%s: insertion %.1f ps (limit %d), skew %.1f ps (limit %d) at SS" \
        $clock $most $insertion_limit $skew $skew_limit]
    if {[llength $unbuilt]} {
        miss "$clock: no built tree at [join $unbuilt { and }]"
    }
    if {$partial} {
        note "$text, [expr {$loaded eq $partition ? "$partition alone, from its pins" : "partial"}], not judged"
    } else {
        judge [expr {$most <= $insertion_limit}] [format "%s: insertion %.1f ps at SS (limit %d ps)" \
            $clock $most $insertion_limit]
        judge [expr {$skew <= $skew_limit}] [format "%s: skew %.1f ps at SS (limit %d ps)" \
            $clock $skew $skew_limit]
    }
}
verdict check_clocks
