# ============================================================================
# balance.tcl
# Release 1.2 sink balance on the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/gipping_smi_r12/settings.tcl
source flow/top_report.tcl
source flow/top_sinks.tcl
source flow/gipping_smi_r12/eco_route.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

# The slow corner alone is loaded. With both corners in the session, the
# extracted arrivals read at the slow corner came out at the fast corner's
# values, and the balance went the wrong way.
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
define_corners slow
foreach file [cell_libs SS] {
    read_liberty -corner slow $file
}
foreach macro $macros {
    read_liberty -corner slow $lib_dir/$macro.lib
}
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_db $::env(ROUTED_DB)

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM and loop gate balance
# ----------------------------------------------------------------------------
# The tree balanced these sinks to the register mean on estimated and global
# routes, and detailed routing moved them up to 19 ps off it. Their offsets
# are taken from the flat timing of the routed tile at SS (SINK_ARRIVALS),
# as the skew schedule's check times them: this stage's own arrivals at the
# gated bank registers were up to 38 ps off those. Each SRAM buffer and each
# loop gate, copies apart, whose sinks lie further than the limit from the
# mean moves up past the buffer ahead of it if late, or gets delay buffers
# ahead of it if early, where that brings its furthest sink nearer.
set rules $platform_dir/rcx_patterns.rules
remove_fillers
extract_parasitics -ext_model_file $rules

proc sink_groups {} {
    set block   [ord::get_db_block]
    set handles [sink_handles]
    set sinks   [dict create]
    set members [dict create]
    set others  {}
    foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set handle [sink_handle_of [$iterm getNet] $handles]
        if {$handle ne ""} {
            set group $handle
            dict lappend sinks $group $pin
            if {![dict exists $members $group] || $handle ni [dict get $members $group]} {
                dict lappend members $group $handle
            }
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend others $pin
        }
    }
    list $handles $sinks $members $others
}

# Earliest and latest offset of each group's sinks from the mean of every
# cclk register
proc sink_errors {sinks file} {
    set channel [open $file]
    set arrivals [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set arrivals {*}$line
        } elseif {[string trim $line] ne ""} {
            error "balance: line not understood in $file: $line"
        }
    }
    close $channel
    set reference [dict get $arrivals reference]
    set errors [dict create]
    dict for {group pins} $sinks {
        set values {}
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $arrivals $name]} {
                error "balance: no flat arrival of $name in $file"
            }
            lappend values [dict get $arrivals $name]
        }
        set values [lsort -real $values]
        dict set errors $group [list [expr {[lindex $values 0] - $reference}] [expr {[lindex $values end] - $reference}]]
    }
    return $errors
}

lassign [sink_groups] handles sinks members others
set errors  [sink_errors $sinks $::env(SINK_ARRIVALS)]
set touched [dict create]
set steps   {}

# ----------------------------------------------------------------------------
# Tap trim
# ----------------------------------------------------------------------------
# From release 1.4 on, a trunk tap whose registers' mean on the flat SS
# timing lies further than tap_trim_limit from the tile's mean loses the
# tree stage's delay buffer ahead of it if late, or takes one if early. The
# tree stage trimmed the taps on estimated wires, and on the routed tree of
# the first release 1.4 layout their means spread over 30 ps.
if {[info exists tap_trim_limit]} {
    set channel [open $::env(SINK_ARRIVALS)]
    regexp -line {^reference (\S+)$} [read $channel] -> reference
    close $channel
    set channel [open $::env(TAP_ARRIVALS)]
    set tap_lines [split [string trim [read $channel]] \n]
    close $channel

    set tap_shifts [dict create]
    foreach line $tap_lines {
        if {[llength $line] != 3} {
            error "balance: line not understood in $::env(TAP_ARRIVALS): $line"
        }
        lassign $line tap mean count
        set error [expr {$mean - $reference}]
        set inst [$block findInst $tap]
        if {$inst eq "NULL"} {
            error "balance: no tap buffer $tap"
        }
        set input [$inst findITerm A]
        set driver [sink_net_driver [$input getNet]]
        unset_dont_touch [get_cells $tap]
        if {$error > $tap_trim_limit && $driver ne "" && [string match clk_delay_${tap}_* [$driver getName]]} {
            set gain [expr {[clock_arrival [get_pins $tap/A] cclk slow] -
                            [clock_arrival [get_pins [$driver getName]/A] cclk slow]}]
            if {abs($error - $gain) >= abs($error)} {
                set_dont_touch [get_cells $tap]
                continue
            }
            set below [$input getNet]
            set above [[$driver findITerm A] getNet]
            set driver_name [$driver getName]
            $input disconnect
            $input connect $above
            dict set touched [$above getName] 1
            if {[llength [$below getITerms]] == 1} {
                unset_dont_touch [get_cells $driver_name]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $below
            }
            dict set tap_shifts $tap [expr {-$gain}]
            lappend steps [format "balance: %-40s %+6.1f ps, %s taken out (%.1f ps)" $tap $error $driver_name $gain]
        } elseif {$error < -$tap_trim_limit && abs($error + $sink_delay_step) < abs($error)} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $tap/A] -location [list $x $y] \
                -buffer_name clk_eco_delay_$tap -net_name clknet_eco_delay_$tap
            set inserted [sink_net_driver [$input getNet]]
            foreach iterm [$inserted getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            set_dont_touch [get_cells [$inserted getName]]
            dict set tap_shifts $tap $sink_delay_step
            lappend steps [format "balance: %-40s %+6.1f ps, %s ahead" $tap $error [$inserted getName]]
        }
        set_dont_touch [get_cells $tap]
    }

    # The groups under a trimmed tap move with it
    dict for {group range} $errors {
        set handle [lindex [dict get $members $group] 0]
        set input [[$block findInst $handle] findITerm [dict get $handles $handle]]
        set tap [sink_tap_of [$input getNet]]
        if {[dict exists $tap_shifts $tap]} {
            set shift [dict get $tap_shifts $tap]
            dict set errors $group [lmap value $range {expr {$value + $shift}}]
        }
    }
}

# The hand-placed clock cells are held from the tree on, and are freed while
# they move.
dict for {group names} $members {
    foreach handle $names {
        unset_dont_touch [get_cells $handle]
    }
}
# Worst offset of a group after a shift
proc worst_after {range shift} {
    lassign $range early late
    expr {max(abs($early + $shift), abs($late + $shift))}
}

dict for {group range} $errors {
    set worst [worst_after $range 0.0]
    set error [expr {[tcl::mathop::+ {*}$range] / 2.0}]
    if {$worst <= $eco_skew_limit} {
        continue
    }
    if {$error > 0} {
        foreach handle [dict get $members $group] {
            set input  [[$block findInst $handle] findITerm [dict get $handles $handle]]
            set below  [$input getNet]
            set driver [sink_net_driver $below]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                [string match clk_tap_* [$driver getName]]} {
                continue
            }
            set above_driver [sink_net_driver [[$driver findITerm A] getNet]]
            if {[info exists sink_keep_taps] && $sink_keep_taps && $above_driver ne "" &&
                [string match clk_tap_* [$above_driver getName]]} {
                continue
            }
            set gain [expr {[clock_arrival [get_pins [$driver getName]/Y] cclk slow] -
                            [clock_arrival [get_pins [$driver getName]/A] cclk slow]}]
            if {[worst_after $range -$gain] >= $worst - 1.0} {
                continue
            }
            set driver_name [$driver getName]
            set above [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $above
            dict set touched [$above getName] 1
            if {[llength [$below getITerms]] == 1} {
                unset_dont_touch [get_cells $driver_name]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $below
            } else {
                dict set touched [$below getName] 1
            }
            lappend steps [format "balance: %-40s %+6.1f to %+6.1f ps, up past %s (%.1f ps)" $group {*}$range \
                $driver_name $gain]
        }
    } elseif {[worst_after $range $sink_delay_step] < $worst - 1.0} {
        # A gate that the route stage's balance moved up too far can be
        # several steps early, so it gets as many delay buffers as bring
        # its sinks nearest the mean.
        set count 1
        while {[worst_after $range [expr {($count + 1) * $sink_delay_step}]] <
               [worst_after $range [expr {$count * $sink_delay_step}]]} {
            incr count
        }
        foreach handle [dict get $members $group] {
            set pin  [get_pins $handle/[dict get $handles $handle]]
            set box  [[$block findInst $handle] getBBox]
            set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set name clk_eco_delay_[string map {. _} $handle]
            for {set step 0} {$step < $count} {incr step} {
                insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
                    -buffer_name $name -net_name clknet_$name
                set input [[$block findInst $handle] findITerm [dict get $handles $handle]]
                set inserted [sink_net_driver [$input getNet]]
                foreach iterm [$inserted getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                        dict set touched [[$iterm getNet] getName] 1
                    }
                }
                lappend steps [format "balance: %-40s %+6.1f to %+6.1f ps, %s ahead" $group {*}$range \
                    [$inserted getName]]
            }
        }
    }
}
puts [join $steps \n]
dict for {group names} $members {
    foreach handle $names {
        if {[string match clk_sram_* $handle]} {
            set_dont_touch [get_cells $handle]
        }
    }
}

route_touched $touched

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
count_route_violations $out/route_drc.rpt $route_bottom $route_top
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
    write_db $out/route_failed.odb
    error "balance: $violations routing violations left, listed in $out/route_drc.rpt"
}
write_db $out/route.odb
