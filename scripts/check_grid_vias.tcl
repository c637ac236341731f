# ============================================================================
# check_grid_vias.tcl
# M4 heights that rule M4.W.3 forbids, counted in the database
# ============================================================================

source scripts/check_common.tcl

set level $::env(LEVEL)
set file  $::env(DB)
set stage $::env(STAGE)

open_level check_grid_vias $level $file
set block [ord::get_db_block]
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    source $::env(MUTATION)
}

# The kit's rule M4.W.3 forbids an M4 shape whose height is an even multiple
# of the minimum width, up to 480 nm. The sign-off deck reads only some
# windows of a large die, so every M4 shape of the supply grid is counted
# here, and the widths that signal routing may use are read from its rules.
set m4   [[ord::get_db_tech] findLayer M4]
set step [$m4 getWidth]
set top  [expr {20 * $step}]
proc forbidden {height} {
    global step top
    expr {$height > 0 && $height <= $top && $height % (2 * $step) == 0}
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
array set uses {}
set wires 0
set shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq $m4} {
                        incr shapes
                        if {[forbidden [expr {[$part yMax] - [$part yMin]}]]} {
                            set name [$via getName]
                            if {![info exists uses($name)]} {
                                set uses($name) 0
                            }
                            incr uses($name)
                        }
                    }
                }
            } elseif {[$box getTechLayer] eq $m4} {
                incr shapes
                if {[forbidden [expr {[$box yMax] - [$box yMin]}]]} {
                    incr wires
                }
            }
        }
    }
}
set vias 0
foreach name [lsort [array names uses]] {
    note "$level: via $name, $uses($name) uses with a forbidden M4 height"
    incr vias $uses($name)
}
note "$level: $shapes M4 shapes in the supply grid"
figure grid_m4_forbidden_$level [expr {$vias + $wires}]
judge [expr {$shapes > 0 && $vias == 0 && $wires == 0}] \
    "$level: supply grid, $vias vias and $wires wires with an M4 height of an even multiple of [expr {$step / 1000.0 * 1000 / [$block getDbUnitsPerMicron] * 1000}] nm"

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------
# Signal vias are the technology's, and wires take the default width or that
# of a non-default rule.
set bad {}
foreach via [[ord::get_db_tech] getVias] {
    foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $m4 && [forbidden [expr {[$part yMax] - [$part yMin]}]]} {
            lappend bad "via [$via getName]"
        }
    }
}
if {[forbidden $step]} {
    lappend bad "default M4 width"
}
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        if {[$layer_rule getLayer] eq $m4 && [forbidden [$layer_rule getWidth]]} {
            lappend bad "rule [$rule getName]"
        }
    }
}
judge [expr {[llength $bad] == 0}] \
    "$level: signal routing, [llength $bad] via or width definitions with a forbidden M4 height[expr {[llength $bad] ? " ([join $bad {, }])" : ""}]"

verdict check_grid_vias
