# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads an SDC file and stops on any name or exception that matches nothing.
proc read_constraints {file} {
    with_output_to_variable text {read_sdc $file}
    puts -nonewline $text
    set misses [lsearch -all -inline -regexp [split $text \n] {not found|does nothing|matches nothing}]
    if {[llength $misses]} {
        error "constraints: [llength $misses] names or exceptions in $file match nothing"
    }
}

# Stops on an unconstrained endpoint, an input or output without a delay,
# an unclocked register or a combinational loop.
proc check_constraints {} {
    set failed {}
    foreach check {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops} {
        if {![check_setup -verbose $check]} {
            lappend failed $check
        }
    }
    if {[llength $failed]} {
        error "constraints: check_setup fails [join $failed {, }]"
    }
    puts "constraints: check_setup clean"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on its net, and each net's grid is one connected piece.
# Before legal placement the cells' rails are left out of the grid check.
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {!$legal} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every supply pin connected, grid of VDD and VSS whole"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is placed, inside the core, on the manufacturing grid, in one of
# the given orientations, and clear of every other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
