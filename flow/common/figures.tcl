# ============================================================================
# figures.tcl
# Cell, area and timing figures of a stage
# ============================================================================

# Writes the figures of the design as it stands to a file and the log.
proc write_figures {file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

    array set count {cells 0 taps 0 flops 0 buffers 0 macros 0 L 0 R 0 SL 0}
    set cell_area  0.0
    set macro_area 0.0
    set tap_area   0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            incr count(macros)
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr count(taps)
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr count(cells)
        set cell_area [expr {$cell_area + $area}]
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr count(flops)
        }
        if {[string match BUF* $name] || [string match INV* $name]} {
            incr count(buffers)
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
            incr count($flavor)
        }
    }

    set lines {}
    lappend lines [format "%-26s %10d" "standard cells" $count(cells)]
    lappend lines [format "%-26s %10d" "  flops" $count(flops)]
    lappend lines [format "%-26s %10d" "  buffers and inverters" $count(buffers)]
    lappend lines [format "%-26s %10d" "taps and end caps" $count(taps)]
    lappend lines [format "%-26s %10d" "macros" $count(macros)]
    foreach {flavor label} {L LVT R RVT SL SLVT} {
        lappend lines [format "%-26s %10d %6.1f %%" "  $label" $count($flavor) \
            [expr {100.0 * $count($flavor) / max(1, $count(cells))}]]
    }
    lappend lines [format "%-26s %10.1f um2" "standard cell area" $cell_area]
    lappend lines [format "%-26s %10.1f um2" "macro area" $macro_area]
    lappend lines [format "%-26s %10.1f um2" "core area" $core_area]
    lappend lines [format "%-26s %10.1f %%" "utilization" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    lappend lines [format "%-26s %10.1f %%" "  with taps" \
        [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
    lappend lines [format "%-26s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    lappend lines [format "%-26s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
