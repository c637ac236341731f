# ============================================================================
# top_sinks.tcl
# SRAM and loop gate balance to the register mean
# ============================================================================

# Each SRAM buffer stands beside its leaf and drives 30 to 80 um of wire to
# the pin, and each loop gate lies wherever the tap tree left it, so their
# sinks came out up to 30 ps off the registers. The skew schedule holds them
# to the tile's mean within 20 ps. Every such cell's clock input moves up its
# tree one level at a time while that brings its sinks nearer the mean, and
# takes delay buffers ahead of it while they are early.

# Cells whose clock input is balanced, with that input's name
proc sink_handles {} {
    global loop_gates
    set handles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clk_sram_* $name]} {
            dict set handles $name A
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            foreach pattern $loop_gates {
                if {[string match $pattern $name]} {
                    dict set handles $name CLK
                }
            }
        }
    }
    return $handles
}

# Handle that clocks a net, through buffers
proc sink_handle_of {net handles} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $handles [$driver getName]]} {
            return [$driver getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Trunk tap buffer that clocks a net, through buffers and gates
proc sink_tap_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[string match clknet_clk_tap_* [$net getName]]} {
            return [string range [$net getName] [string length clknet_] end]
        }
        set driver [sink_net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

proc sink_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sink_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin cclk slow]}]
    }
    expr {$sum / [llength $pins]}
}

# Takes back one step of balance_sinks: a clock input moved up goes back to
# its net, and a delay buffer comes out.
proc undo_sink_step {step} {
    set block [ord::get_db_block]
    lassign $step kind first second
    if {$kind eq "up"} {
        $first disconnect
        $first connect $second
        return
    }
    set buffer [$block findInst $first]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    unset_dont_touch [get_cells $first]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Balances every group of handles against the mean of the other cclk
# registers, with the parasitics estimated by estimate_parasitics $estimate.
# A gate and its region copies form one group and take every step together,
# since the forwarding loop runs between their registers. Returns the names
# from which the added delay buffers' names are made.
proc balance_sinks {estimate} {
    global sink_trim_limit sink_delay_step sink_rounds delay_buffer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set handles [sink_handles]

    set sinks [dict create]
    set members [dict create]
    set others {}
    foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set handle [sink_handle_of [$iterm getNet] $handles]
        if {$handle ne ""} {
            regsub {_strip[0-9]+$} $handle "" group
            dict lappend sinks $group $pin
            if {![dict exists $members $group] || $handle ni [dict get $members $group]} {
                dict lappend members $group $handle
            }
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend others $pin
        }
    }

    # The buffers beside the leaves are fixed from the tree on, and are
    # freed while they move.
    dict for {group names} $members {
        foreach handle $names {
            unset_dont_touch [get_cells $handle]
        }
    }

    # From release 1.4 on, a step never puts a cell onto a trunk tap's net,
    # and a step that leaves its group further off is taken back.
    set keep_taps  [expr {[info exists ::sink_keep_taps] && $::sink_keep_taps}]
    set undo_worse [expr {[info exists ::sink_undo_worse] && $::sink_undo_worse}]

    set added {}
    set steps [dict create]
    set delays [dict create]
    set open [dict keys $sinks]
    for {set round 1} {$round <= $sink_rounds && [llength $open]} {incr round} {
        set reference [sink_mean $others]
        set before [dict create]
        set moved {}
        set undo [dict create]
        foreach group $open {
            set error [expr {[sink_mean [dict get $sinks $group]] - $reference}]
            dict set before $group $error

            # Late: every member up one level, past the buffer on its input
            if {$error > $sink_trim_limit} {
                set ups {}
                set gains {}
                foreach handle [dict get $members $group] {
                    set input  [[$block findInst $handle] findITerm [dict get $handles $handle]]
                    set driver [sink_net_driver [$input getNet]]
                    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
                        [string match clk_tap_* [$driver getName]]} {
                        set ups {}
                        break
                    }
                    set above_driver [sink_net_driver [[$driver findITerm A] getNet]]
                    if {$keep_taps && $above_driver ne "" && [string match clk_tap_* [$above_driver getName]]} {
                        set ups {}
                        break
                    }
                    lappend ups [list $input $driver]
                    lappend gains [expr {[clock_arrival [get_pins [$driver getName]/Y] cclk slow] -
                                         [clock_arrival [get_pins [$driver getName]/A] cclk slow]}]
                }
                if {![llength $ups]} {
                    continue
                }
                set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
                if {abs($error - $gain) >= abs($error)} {
                    continue
                }
                foreach up $ups {
                    lassign $up input driver
                    set below [$input getNet]
                    set driver_name [$driver getName]
                    $input disconnect
                    $input connect [[$driver findITerm A] getNet]
                    dict lappend undo $group [list up $input $below]

                    # A delay buffer of an earlier step that now drives
                    # nothing is removed.
                    if {!$undo_worse && [string match clk_sink_delay_* $driver_name] &&
                        [llength [$below getITerms]] == 1} {
                        unset_dont_touch [get_cells $driver_name]
                        odb::dbInst_destroy $driver
                        odb::dbNet_destroy $below
                        dict lappend steps $group "removed $driver_name"
                    } else {
                        dict lappend steps $group "up past $driver_name"
                    }
                }
                lappend moved $group

            # Early: a delay buffer ahead of every member, if that lands nearer
            } elseif {$error < -$sink_trim_limit && $error < -$sink_delay_step / 2.0} {
                dict incr delays $group
                foreach handle [dict get $members $group] {
                    set box [[$block findInst $handle] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                    set name clk_sink_delay_[string map {. _} $handle]_[dict get $delays $group]
                    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $handle/[dict get $handles $handle]] \
                        -location [list $x $y] -buffer_name $name -net_name clknet_$name

                    # The buffer's name may carry a suffix that makes it
                    # unique, so the undo takes it from the member's input.
                    set input [[$block findInst $handle] findITerm [dict get $handles $handle]]
                    set name [[sink_net_driver [$input getNet]] getName]
                    lappend added $name
                    dict lappend steps $group "delay $name"
                    dict lappend undo $group [list delay $name]
                }
                lappend moved $group
            }
        }
        estimate_parasitics $estimate

        # A group stays open while a step still helps
        set reference [sink_mean $others]
        set open {}
        set undone 0
        foreach group $moved {
            set error [expr {[sink_mean [dict get $sinks $group]] - $reference}]
            if {abs($error) > $sink_trim_limit && abs($error) < abs([dict get $before $group])} {
                lappend open $group
            } elseif {$undo_worse && abs($error) >= abs([dict get $before $group])} {
                foreach step [lreverse [dict get $undo $group]] {
                    undo_sink_step $step
                }
                dict lappend steps $group [format "round %d undone at %+.1f ps" $round $error]
                incr undone
            }
        }
        if {$undone} {
            estimate_parasitics $estimate
        }
    }

    # Delay buffers left driving nothing
    if {$undo_worse} {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            set output [$inst findITerm Y]
            if {[string match clk_sink_delay_* $name] && $output ne "NULL" && [$output getNet] ne "NULL" &&
                [llength [[$output getNet] getITerms]] == 1} {
                set net [$output getNet]
                unset_dont_touch [get_cells $name]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }

    set reference [sink_mean $others]
    set lines {}
    foreach group [lsort [dict keys $sinks]] {
        foreach handle [dict get $members $group] {
            if {[string match clk_sram_* $handle]} {
                set_dont_touch [get_cells $handle]
            }
        }
        lappend lines [format "sinks: %-40s %d cells %4d sinks %+6.1f ps, %s" $group \
            [llength [dict get $members $group]] [llength [dict get $sinks $group]] \
            [expr {[sink_mean [dict get $sinks $group]] - $reference}] \
            [expr {[dict exists $steps $group] ? [join [dict get $steps $group] ", "] : "kept"}]]
    }
    puts [join $lines \n]
    return $added
}
