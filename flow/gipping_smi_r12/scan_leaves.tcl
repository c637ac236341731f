# ============================================================================
# scan_leaves.tcl
# Scan chains stitched again along the clock leaves
# ============================================================================

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Flops grouped by the net on their clock pin. The tour goes to the nearest
# group not yet visited, and through each group from flop to nearest flop,
# so that a chain changes leaf only where a group ends. Groups are whole
# leaves of the tree and may interleave, so an order by rows would make the
# scan wires five times as long.
proc leaf_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set open [dict create]
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        dict set open $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    set ordered {}
    set here_x 0.0
    set here_y 0.0
    while {[dict size $open]} {
        set best ""
        dict for {net centre} $open {
            lassign $centre x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        dict unset open $best
        set members [dict get $groups $best]
        while {[llength $members]} {
            set index 0
            set nearest ""
            set position 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set index $position
                }
                incr position
            }
            set inst [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend ordered $inst
            lassign [$inst getLocation] here_x here_y
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# groups: a list of {clock scan_ins scan_outs}, as at the first stitch. Each
# chain keeps its ports. The net that fed a chain's first scan input (the
# port's buffer by now) feeds the new first flop, and the pin that took the
# old last flop's output takes the new last one's.
proc stitch_along_leaves {groups max_flops first_stages {report ""}} {
    set block [ord::get_db_block]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_port_of $inst] $inst
        }
    }

    set heads [dict create]
    set tails [dict create]
    foreach group $groups {
        lassign $group clock scan_ins scan_outs
        foreach scan_in $scan_ins scan_out $scan_outs {
            dict set heads $scan_in [chain_end_net $block $scan_in]
            dict set tails $scan_out [chain_tail_pin $block $scan_out]
        }
    }

    set before [functional_sources $block]
    foreach flops [dict values $by_clock] {
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
    }

    set lines {}
    foreach group $groups {
        lassign $group clock scan_ins scan_outs
        set flops  [leaf_order [dict get $by_clock $clock]]
        set chains [llength $scan_ins]
        set length [expr {([llength $flops] + $chains - 1) / $chains}]
        if {$length > $max_flops} {
            error "scan stitch: $clock needs chains of $length flops, over $max_flops"
        }

        for {set chain 0} {$chain < $chains} {incr chain} {
            set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set last [llength $members]
            while {$last > 0} {
                incr last -1
                set first_stage 0
                foreach pattern $first_stages {
                    if {[string match $pattern [[lindex $members $last] getName]]} {
                        set first_stage 1
                    }
                }
                if {!$first_stage} {
                    break
                }
            }
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

            set scan_in  [lindex $scan_ins $chain]
            set scan_out [lindex $scan_outs $chain]
            set net [dict get $heads $scan_in]
            foreach inst $members {
                [$inst findITerm SI] connect $net
                set net [pin_net $block [$inst findITerm QN]]
            }
            set tail [dict get $tails $scan_out]
            $tail disconnect
            $tail connect $net
            lappend lines [format "%-12s %-6s %5d  %s .. %s" $scan_in $clock [llength $members] \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    remove_unloaded_buffers $block
    same_sources $before [functional_sources $block]

    if {$report ne ""} {
        set channel [open $report w]
        puts $channel [join $lines \n]
        close $channel
    }
    return [llength $lines]
}

# Net that feeds the first scan input of a port's chain
proc chain_end_net {block scan_in} {
    set net [[$block findBTerm $scan_in] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan stitch: $scan_in reaches no scan input"
        }
        set net $next
    }
    error "scan stitch: $scan_in reaches no scan input through 16 buffers"
}

# Input pin of the buffer that drives a scan output port. Only that pin is
# moved: a buffer further up may also drive logic from the old last flop.
proc chain_tail_pin {block scan_out} {
    set net [[$block findBTerm $scan_out] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            error "scan stitch: $scan_out shares its net with [[$iterm getInst] getName]"
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: $scan_out is not driven by a port buffer"
    }
    return [[$driver getInst] findITerm A]
}

# Source of every input pin but the scan inputs, through buffers: the output
# pin, or port, at the root of its net
proc functional_sources {block} {
    set root_of [dict create]
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [net_root [$iterm getNet] root_of]
        }
    }
    return $sources
}

# Fails where an input pin lost its pin or changed its source
proc same_sources {before after} {
    set changed 0
    dict for {pin source} $before {
        if {![dict exists $after $pin] || [dict get $after $pin] ne $source} {
            set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "nothing"}]
            puts "scan stitch: $pin takes $now in place of $source"
            incr changed
        }
    }
    if {$changed || [dict size $after] != [dict size $before]} {
        error "scan stitch: $changed functional inputs changed their source"
    }
    puts "scan stitch: [dict size $after] functional inputs keep their sources"
}

proc net_root {net memo_name} {
    upvar $memo_name memo
    set name [$net getName]
    if {[dict exists $memo $name]} {
        return [dict get $memo $name]
    }
    set root "undriven"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set root [net_root [[$inst findITerm A] getNet] memo]
            } else {
                set root "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    dict set memo $name $root
    return $root
}

# Buffers left driving nothing, and then those behind them
proc remove_unloaded_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
            incr removed
            set again 1
        }
    }
    puts "scan stitch: $removed buffers left without loads removed"
    return $removed
}
