# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

set level $::env(LEVEL)
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/$level/settings.tcl
read_platform SS $macros

set faults 0
proc judge {ok text} {
    global faults
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr faults
    }
}

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of standard cells and macros over the core, taps left out
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([micron [$core dx]] * [micron [$core dy]])}
}

proc verdict {} {
    global faults
    if {$faults} {
        puts "check_floorplan: $faults FAILED"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

# The design at the floorplan or after placement (STAGE), and for the test
# case a script that puts faults into it
read_db $::env(DB)
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    source $::env(MUTATION)
}
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
if {$::env(STAGE) eq "floorplan"} {
    set start [utilization]
    judge [expr {abs($start - 100.0 * $utilization) <= 2.0}] \
        [format "utilization at the floorplan %.1f %% (target %.0f %% +-2)" $start [expr {100.0 * $utilization}]]
    verdict
}
puts [format "info  utilization after placement %.1f %%" [utilization]]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    judge [expr {[$inst getOrient] in $macro_orientations}] \
        "$name orientation [$inst getOrient] (allowed: $macro_orientations)"
    judge [expr {[$box yMax] == [$core yMax]}] "$name at the north edge of the core"

    set keep {}
    lappend keep [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}]
    lappend keep [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $keep 0] && [$area yMin] <= [lindex $keep 1] &&
            [$area xMax] >= min([lindex $keep 2], [$core xMax]) &&
            [$area yMax] >= min([lindex $keep 3], [$core yMax])} {
            set blocked 1
        }
    }
    judge $blocked "$name has a placement blockage over its halo of $macro_halo um"

    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMax] > [lindex $keep 0] && [$cell xMin] < [lindex $keep 2] &&
            [$cell yMax] > [lindex $keep 1] && [$cell yMin] < [lindex $keep 3]} {
            incr intruders
        }
    }
    judge [expr {$intruders == 0}] "$name keep-out holds no standard cell ($intruders found)"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return bottom }
            if {[$box yMax] >= [$die yMax]} { return top }
            if {[$box xMin] <= [$die xMin]} { return left }
            if {[$box xMax] >= [$die xMax]} { return right }
        }
    }
    return none
}
set wrong {}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
    } elseif {[side_of $bterm] ne $expected} {
        lappend wrong "$name on [side_of $bterm]"
    }
}
judge [expr {[llength $unmatched] == 0}] "every port has a planned side ([llength $unmatched] without)"
judge [expr {[llength $wrong] == 0}] "pins on their planned sides ([llength $wrong] off: [lrange $wrong 0 4])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
judge [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] \
    "signal layers $signal_layers end at the limit's $top_layer"
set high 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                incr high
            }
        }
    }
}
judge [expr {$high == 0}] "no pin or supply shape above $top_layer ($high found)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through SI and QN, across any
# buffers that repair put on the way, to its scan output.
proc next_flops {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}

set chained {}
foreach group $scan_groups {
    lassign $group clock scan_ins scan_outs
    foreach scan_in $scan_ins scan_out $scan_outs {
        set net [[$block findBTerm $scan_in] getNet]
        set members {}
        set clocks {}
        set broken ""
        while {$net ne "NULL" && ![reaches_port $net $scan_out]} {
            set next [next_flops $net]
            if {[llength $next] != 1} {
                set broken "[llength $next] flops after [llength $members]"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $chained [$inst getName]]} {
                set broken "[$inst getName] twice"
                break
            }
            dict set chained [$inst getName] 1
            lappend members $inst
            dict set clocks [clock_port_of $inst] 1
            set net [[$inst findITerm QN] getNet]
        }
        if {$broken ne ""} {
            judge 0 "$scan_in chain broken: $broken"
            continue
        }
        set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
        set first_stage 0
        foreach pattern $sync_first_stages {
            if {[string match $pattern $last]} {
                set first_stage 1
            }
        }
        judge [expr {[llength $members] > 0 && [llength $members] <= $max_chain_flops}] \
            "$scan_in to $scan_out holds [llength $members] flops (at most $max_chain_flops)"
        judge [expr {[dict keys $clocks] eq [list $clock]}] \
            "$scan_in chain on clock [dict keys $clocks] alone (planned $clock)"
        judge [expr {!$first_stage}] "$scan_in chain does not end on a synchronizer first stage"
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
judge [expr {$loose == 0}] "every scan flop is in a chain ($loose outside)"

verdict
