# ============================================================================
# sink_arrivals.tcl
# Flat SS clock arrivals of the balanced sinks
# ============================================================================

# The tile is timed flat at SS, as the skew schedule's check times it, and
# the arrivals at the SRAM clock pins and the bank pipelines' registers are
# written with the mean over every cclk register.
set check_name sink_arrivals
set ::env(FLAT_CORNERS) {ss SS}
source scripts/flat_load.tcl
source flow/top_sinks.tcl

if {$loaded ne $top || !$routed($top)} {
    error "sink arrivals: $top is not routed in $build"
}

proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

set block  [ord::get_db_block]
set sum    0.0
set count  0
set lines  {}
set taps   [dict create]
foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set sum [expr {$sum + $value}]
    incr count
    set name [get_full_name $pin]
    if {[string match u_bank*.u_rmw.* $name]} {
        lappend lines [format "%s %.3f" $name $value]
    }
    if {[regexp {^(u_port\d+)/} $name -> port]} {
        set tap clk_tap_$port
    } else {
        set iterm [$block findITerm $name]
        set tap [expr {$iterm eq "NULL" ? "" : [sink_tap_of [$iterm getNet]]}]
    }
    if {$tap ne ""} {
        dict lappend taps $tap $value
    }
}
if {!$count} {
    error "sink arrivals: no cclk register has an arrival"
}

set channel [open $::env(SINK_ARRIVALS) w]
puts $channel [format "reference %.3f" [expr {$sum / $count}]]
puts $channel [join $lines \n]
close $channel

# Each trunk tap's registers' mean and count, for a release that trims the
# taps on the routed tree
set channel [open $::env(TAP_ARRIVALS) w]
dict for {tap values} $taps {
    puts $channel [format "%s %.3f %d" $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
close $channel
puts [format "sink arrivals: mean %.1f ps over %d registers, %d sinks written" [expr {$sum / $count}] $count \
    [llength $lines]]
