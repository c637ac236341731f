# ============================================================================
# check_skew_schedule.tcl
# Routed clock offsets against the skew schedule
# ============================================================================

set check_name check_skew_schedule
set ::env(FLAT_CORNERS) {ss SS}
set partition_alone 1
source scripts/flat_load.tcl

set offset_limit 150
set match_limit  20

set loop_groups {result_value result_uncorrectable result_status s4_forward s4_value s4_addend s4_status}
set sram_groups {
    fakeram_256x64  {top SRAM clock pins}
    fakeram7_128x64 {partition SRAM clock pins}
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Every level holds CCLK registers, so both must be routed and extracted.
set unbuilt {}
foreach level [list $partition $top] {
    if {!$routed($level) || [llength $spef($level)] == 0} {
        lappend unbuilt $level
    }
}
if {[llength $unbuilt]} {
    miss "cclk: no built tree at [join $unbuilt { and }]"
}
set judged [expr {$loaded eq $top && ![llength $unbuilt]}]
if {$loaded eq $partition} {
    note "$top is not routed, so $partition is measured alone from its pins and nothing is judged"
}

proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc signed {value} {
    format %+.1f $value
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
set schedule_file doc/skew_schedule.rst
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
    set schedule_file $::env(SKEW_SCHEDULE)
}
if {![file readable $schedule_file]} {
    miss "schedule: no file $schedule_file"
    verdict $check_name
}
set channel [open $schedule_file]
set lines [split [read $channel] \n]
close $channel

# The table is the simple table headed Sinks, Offset, and its column
# borders give the cells of every line up to its closing border.
set border_pattern {^=+( +=+)*\s*$}
set starts {}
for {set index 0} {$index + 2 < [llength $lines]} {incr index} {
    if {[regexp $border_pattern [lindex $lines $index]]
        && [regexp {^Sinks\s+Offset} [lindex $lines [expr {$index + 1}]]]
        && [regexp $border_pattern [lindex $lines [expr {$index + 2}]]]} {
        lappend starts $index
    }
}
if {[llength $starts] != 1} {
    miss "schedule: [llength $starts] tables headed Sinks, Offset in $schedule_file, not 1"
    verdict $check_name
}
set start [lindex $starts 0]
set columns [regexp -all -inline -indices {=+} [lindex $lines $start]]
if {[llength $columns] != 3} {
    miss "schedule: the table in $schedule_file has [llength $columns] columns, not 3"
    verdict $check_name
}

set rows {}
set closed 0
for {set index [expr {$start + 3}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set number [expr {$index + 1}]
    if {[regexp $border_pattern $line]} {
        set closed 1
        break
    }
    if {[string trim $line] eq ""} {
        continue
    }

    set cells {}
    set gaps ""
    set from 0
    foreach column $columns position {0 1 2} {
        lassign $column left right
        append gaps [string range $line $from [expr {$left - 1}]]
        lappend cells [string trim [string range $line $left [expr {$position == 2 ? "end" : $right}]]]
        set from [expr {$right + 1}]
    }
    lassign $cells sinks offset reason

    set parsed 0
    set aligned [expr {[string trim $gaps] eq ""}]
    if {$aligned && $sinks ne ""} {
        if {([regexp {^``([^`\s]+)``$} $sinks -> pattern] || [regexp {^([^`\s]+)$} $sinks -> pattern])
            && [regexp {^[+-]?[0-9]+(\.[0-9]+)?$} $offset] && $reason ne ""} {
            lappend rows [dict create line $number pattern $pattern offset [expr {double($offset)}] reason $reason]
            set parsed 1
        }
    } elseif {$aligned && $offset eq "" && $reason ne "" && [llength $rows]} {
        # A line with the first two cells empty carries on the reason above.
        set last [lindex $rows end]
        dict append last reason " $reason"
        lset rows end $last
        set parsed 1
    }
    if {!$parsed} {
        miss "schedule line $number: cannot parse '[string trim $line]'"
    }
}
if {!$closed} {
    miss "schedule: the table in $schedule_file has no closing border"
}
note "schedule: [llength $rows] rows in $schedule_file"

foreach row $rows {
    if {abs([dict get $row offset]) > $offset_limit} {
        miss [format "schedule line %d: offset %s ps on %s is over the %d ps limit" [dict get $row line] \
            [signed [dict get $row offset]] [dict get $row pattern] $offset_limit]
    }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Names are those of the flat tile. Alone, the partition's pins stand for
# every copy's, so schedule patterns are tried on each copy's name.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
set cclk_pins [dict create]
foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
    dict set cclk_pins [get_full_name $pin] 1
}

proc flat_names {name} {
    global loaded partition copies
    if {$loaded ne $partition} {
        return [list $name]
    }
    lmap copy $copies {string cat $copy / $name}
}

# ----------------------------------------------------------------------------
# Candidate sinks
# ----------------------------------------------------------------------------
set groups [dict create]
foreach label [concat [dict values $sram_groups] $loop_groups] {
    dict set groups $label {}
}
set group_of [dict create]

# SRAM clock pins
set banks {}
foreach {master label} $sram_groups {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set name [get_full_name $cell]/clk
        if {![dict exists $clock_pins $name]} {
            miss "$label: $name is not a register clock pin"
            continue
        }
        dict lappend groups $label $name
        dict set group_of $name $label
        if {[regexp {^(u_bank[0-9]+)\.} $name -> bank]} {
            lappend banks $bank
        }
    }
}
set banks [lsort -unique -dictionary $banks]
if {![llength [dict get $groups {partition SRAM clock pins}]]} {
    miss "partition SRAM clock pins: no fakeram7_128x64 in the netlist"
}

# Forwarding-loop registers of every bank
if {$loaded eq $top} {
    if {![llength $banks]} {
        miss "top SRAM clock pins: no fakeram_256x64 in the netlist"
    }
    set loop_pattern [string map [list GROUPS [join $loop_groups |]] \
        {^(u_bank[0-9]+)\.u_rmw\.(GROUPS)(\[[0-9]+\])?(\$[^/]*)?/[^/]+$}]
    set found [dict create]
    foreach name [dict keys $clock_pins] {
        if {[regexp $loop_pattern $name -> bank group]} {
            dict lappend groups $group $name
            dict set group_of $name $group
            dict set found $group $bank 1
        }
    }
    foreach group $loop_groups {
        foreach bank $banks {
            if {![dict exists $found $group $bank]} {
                miss "$group: no register in $bank.u_rmw"
            }
        }
    }
} else {
    note "forwarding-loop registers: in $top, which is not loaded"
}

foreach name [dict keys $group_of] {
    if {![dict exists $cclk_pins $name]} {
        miss "[dict get $group_of $name]: $name is not clocked by cclk"
    }
}

# ----------------------------------------------------------------------------
# Schedule rows against the sinks
# ----------------------------------------------------------------------------
# Only * and ? are wildcards, and brackets stand for themselves.
set targets [dict create]
foreach row $rows {
    set number [dict get $row line]
    set pattern [dict get $row pattern]
    set glob [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
    set matched {}
    set others {}
    foreach name [dict keys $clock_pins] {
        foreach flat [flat_names $name] {
            if {[string match $glob $flat]} {
                if {[dict exists $group_of $name]} {
                    lappend matched $name
                } else {
                    lappend others $flat
                }
                break
            }
        }
    }

    if {![llength $matched] && ![llength $others]} {
        miss "schedule line $number: $pattern matches no pin[expr {$loaded eq $partition ? " of $partition alone" : ""}]"
        continue
    }
    if {[llength $others]} {
        miss "schedule line $number: $pattern takes in [llength $others] pins that are neither SRAM clock pins\
            nor forwarding-loop registers ([lindex $others 0] first)"
        continue
    }
    if {$loaded eq $partition} {
        note "schedule line $number: $pattern matches [llength $matched] pins of $partition alone"
        continue
    }
    foreach name $matched {
        if {[dict exists $targets $name]} {
            miss "schedule line $number: $name is already scheduled on line [lindex [dict get $targets $name] 1]"
            continue
        }
        dict set targets $name [list [dict get $row offset] $number]
        set label "schedule line $number ($pattern)"
        set old [dict get $group_of $name]
        dict set groups $old [lsearch -all -inline -not -exact [dict get $groups $old] $name]
        dict lappend groups $label $name
        dict set group_of $name $label
    }
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The mean over every CCLK register outside the candidates. Partition trees
# are built to the top's insertion target, so one mean serves the tile.
set values {}
set unknown 0
set contexts [dict create]
foreach name [dict keys $cclk_pins] {
    if {[dict exists $group_of $name]} {
        continue
    }
    set pin [dict get $clock_pins $name]
    if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] in $macros} {
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        incr unknown
        continue
    }
    lappend values $value
    set context [expr {[regexp {^([^/]+)/.*/} $name -> copy] ? $copy : $loaded}]
    dict lappend contexts $context $value
}
if {$unknown} {
    miss "reference: $unknown cclk register clock pins without an arrival"
}
if {![llength $values]} {
    miss "reference: no cclk register with an arrival"
    verdict $check_name
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set reference [mean $values]
set values [lsort -real $values]
note [format "reference: mean cclk arrival %.1f ps over %d registers (%.1f to %.1f ps) at SS%s" $reference \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {$loaded eq $partition ? ", $partition alone" : ""}]]
if {[dict size $contexts] > 1} {
    foreach context [lsort [dict keys $contexts]] {
        set context_mean [mean [dict get $contexts $context]]
        note [format "reference: %s registers, mean %.1f ps, %s ps from the reference" $context $context_mean \
            [signed [expr {$context_mean - $reference}]]]
    }
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
set worst_miss 0.0
dict for {group names} $groups {
    if {![llength $names]} {
        continue
    }
    set missing 0
    set worst ""
    foreach name $names {
        set value [arrival [dict get $clock_pins $name]]
        if {$value eq ""} {
            incr missing
            continue
        }
        set target [expr {[dict exists $targets $name] ? [lindex [dict get $targets $name] 0] : 0.0}]
        set offset [expr {$value - $reference}]
        set error [expr {abs($offset - $target)}]
        if {$worst eq "" || $error > [lindex $worst 0]} {
            set worst [list $error $name $offset $target]
        }
    }
    if {$missing} {
        miss "$group: $missing of [llength $names] sinks without an arrival"
    }
    if {$worst eq ""} {
        continue
    }

    lassign $worst error name offset target
    if {$loaded eq $partition} {
        note [format "%s: %d sinks, worst %s at %s ps, %s alone, not judged" $group [llength $names] \
            $name [signed $offset] $partition]
        continue
    }
    set text [format "%s: %d sinks at %s ps, worst %s at %s ps, %.1f ps off (limit %d ps) at SS" $group \
        [llength $names] [signed $target] $name [signed $offset] $error $match_limit]
    if {$judged} {
        judge [expr {$error <= $match_limit}] $text
        set worst_miss [expr {max($worst_miss, $error)}]
    } else {
        note "$text, partial, not judged"
    }
}

if {$judged} {
    figure skew_schedule_rows [llength $rows]
    figure skew_schedule_worst_error_ps [format %.1f $worst_miss]
}
verdict $check_name
