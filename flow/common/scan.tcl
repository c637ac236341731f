# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every plain flop becomes its scan twin, with SE on the scan enable port and
# SI left open until the chains are stitched. The twins have other pins, so
# each flop is made anew under its own name.
proc swap_scan_flops {scan_enable} {
    global scan_twins
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set twin_of {}
    foreach {plain twin} $scan_twins {
        foreach tag {R L SL} {
            set master [$db findMaster ${plain}_ASAP7_75t_$tag]
            if {$master ne "NULL"} {
                dict set twin_of [$master getName] [$db findMaster ${twin}_ASAP7_75t_$tag]
            }
        }
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twin_of $master_name]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $inst setLocation {*}$location
            $inst setOrient $orient
            $inst setPlacementStatus $status
        }
        incr swapped
    }

    set other 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            incr other
        }
    }
    if {$other} {
        error "scan swap: $other flops have no scan twin"
    }
    puts "scan swap: $swapped flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------
# Follows the clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$source findITerm $pin]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Net on a pin, made if the pin has none
proc pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set base [string map {" " _} "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        set name $base
        for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
            set name ${base}_$index
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Drives an output port from a net, and removes what drove the port before
# (the tie-off buffers of the RTL).
proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm connect $net
    if {$old eq "NULL"} {
        return
    }
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
        foreach inst $drivers {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    set tie [[lindex [$input getITerms] 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $input
                    }
                } elseif {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                    odb::dbNet_destroy $input
                }
            }
        }
        odb::dbNet_destroy $old
    }
}

# Flops in a serpentine over bands of the given height, so that neighbours in
# the order stand near each other.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}

# groups: a list of {clock scan_ins scan_outs}. The flops of each clock are
# cut into as many chains as it has scan inputs, of equal length and at most
# max_flops each. No chain ends on a flop whose name matches a pattern of
# first_stages, so that no scan output starts at a synchronizer.
proc stitch_scan_chains {groups max_flops first_stages {report ""}} {
    set block [ord::get_db_block]
    set band  [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 5}]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_port_of $inst] $inst
        }
    }
    set grouped [lmap group $groups {lindex $group 0}]
    foreach clock [dict keys $by_clock] {
        if {$clock ni $grouped} {
            error "scan stitch: [llength [dict get $by_clock $clock]] flops on clock '$clock' have no chain"
        }
    }

    set lines {}
    foreach group $groups {
        lassign $group clock scan_ins scan_outs
        set flops [serpentine [dict get $by_clock $clock] $band]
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
                set name [[lindex $members $last] getName]
                set first_stage 0
                foreach pattern $first_stages {
                    if {[string match $pattern $name]} {
                        set first_stage 1
                    }
                }
                if {!$first_stage} {
                    break
                }
            }
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

            set scan_in  [lindex $scan_ins $chain]
            set net [[$block findBTerm $scan_in] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $scan_in]
                [$block findBTerm $scan_in] connect $net
            }
            foreach inst $members {
                [$inst findITerm SI] connect $net
                set net [pin_net $block [$inst findITerm QN]]
            }
            drive_port $block [lindex $scan_outs $chain] $net
            lappend lines [format "%-12s %-6s %5d  %s .. %s" $scan_in $clock [llength $members] \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }

    if {$report ne ""} {
        set channel [open $report w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [join $lines \n]
}
