# ============================================================================
# grid_vias.tcl
# SRAM grid vias with an odd-multiple M4 enclosure
# ============================================================================

# The SRAM supply bars are M4 shapes 0.096 um tall, and pdngen gives each M4
# to M5 via of a macro grid an M4 enclosure of the whole crossing, so 0.216 x
# 0.096 um. The SRAMs carry no drawn layout, so that enclosure stands alone
# in the GDS and breaks rule M4.W.3 (an M4 height may not be an even multiple
# of the minimum width). Each such via is replaced here by one cut row with
# an M4 enclosure three minimum widths tall, centred on the bar.
proc odd_m4_grid_vias {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m4    [$tech findLayer M4]
    set v4    [$tech findLayer V4]
    set m5    [$tech findLayer M5]
    set step  [$m4 getWidth]

    # Vias to replace
    array set replacement {}
    foreach via [$block getVias] {
        set lower ""
        set upper ""
        set cut   ""
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq $m4} { set lower $box }
            if {$layer eq $m5} { set upper $box }
            if {$layer eq $v4} { set cut $box }
        }
        if {$lower eq "" || $upper eq "" || $cut eq ""} {
            continue
        }
        set height [expr {[$lower yMax] - [$lower yMin]}]
        if {$height % (2 * $step) != 0 || $height > 20 * $step} {
            continue
        }

        set name "[$via getName]_odd"
        set new [$block findVia $name]
        if {$new eq "NULL" || $new eq ""} {
            set new [odb::dbVia_create $block $name]
            set half [expr {$step / 2}]
            odb::dbBox_create $new $m4 [$lower xMin] [expr {-3 * $half}] [$lower xMax] [expr {3 * $half}]
            odb::dbBox_create $new $v4 [$cut xMin] [expr {-$half}] [$cut xMax] $half
            odb::dbBox_create $new $m5 [$upper xMin] [expr {-$half}] [$upper xMax] $half
        }
        set replacement([$via getName]) $new
    }

    # Swap them in every supply wire
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            set found {}
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via ne "NULL" && $via ne "" && [info exists replacement([$via getName])]} {
                    lappend found $box
                }
            }
            foreach box $found {
                set via [$box getBlockVia]
                set center [$box getViaXY]
                set x [lindex $center 0]
                set y [lindex $center 1]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $replacement([$via getName]) $x $y $shape
                incr count
            }
        }
    }
    puts "odd_m4_grid_vias: $count vias replaced ([join [lsort [array names replacement]] {, }])"
    return $count
}
