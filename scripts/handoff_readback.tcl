# ============================================================================
# handoff_readback.tcl
# One level's hand-off folder read back at one corner
# ============================================================================

source flow/common/platform.tcl
source scripts/check_common.tcl
set level  $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set root   $::env(HANDOFF_DIR)
set folder $root/$level
set modes  {func shift}
set subject "$level $corner"
source flow/$level/settings.tcl

# Faults as {scope text}, where scope is a mode or "all"
set faults {}
proc fault {scope text} {
    lappend ::faults [list $scope $text]
}

# Warnings that tell of a name or object that the reader could not find
set missing_words {not found|no such|no module|does not exist|unknown|undefined|missing|black box|matches nothing|not defined}

# Runs one reading step and records its errors and warnings. In a strict
# step every warning is a fault, elsewhere only those of missing objects.
proc read_step {scope label strict script} {
    set text ""
    set done 1
    if {[catch {uplevel #0 [list with_output_to_variable ::step_text $script]} message]} {
        fault $scope "$label: $message"
        set done 0
    }
    if {[info exists ::step_text]} {
        set text $::step_text
        unset ::step_text
    }
    set others [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\[ERROR } $line]} {
            fault $scope "$label: $line"
        } elseif {[regexp {^\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id]} {
            if {$strict || [regexp -nocase $::missing_words $line]} {
                fault $scope "$label: $line"
            } elseif {[dict exists $others $id]} {
                dict set others $id count [expr {[dict get $others $id count] + 1}]
            } else {
                dict set others $id [dict create count 1 line $line]
            }
        }
    }
    dict for {id seen} $others {
        set line [dict get $seen line]
        set count [dict get $seen count]
        if {$count > 1} {
            set line "$count warnings, the first $line"
        }
        note "$::subject $label: $line"
    }
    return $done
}

proc need_file {path} {
    if {![file isfile $path]} {
        fault all "[file tail $path] is missing from [file dirname $path]"
        return 0
    }
    return 1
}

proc signal_pins {master} {
    set names {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend names [$term getName]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Libraries and abstracts
# ----------------------------------------------------------------------------
set own_lef $folder/$level.lef
set own_lib $folder/${level}_$corner.lib
set netlist $folder/$level.v
set spef    $folder/${level}_$corner.spef
set views   [list $own_lef $own_lib]
if {$level eq "gipping_smi"} {
    lappend views $root/$port_master/$port_master.lef $root/$port_master/${port_master}_$corner.lib
}

set present 1
foreach file [concat $views [list $netlist $spef]] {
    set present [expr {[need_file $file] && $present}]
}

read_step all "kit" 0 [list read_platform $corner $macros]
if {$present} {
    foreach file $views {
        if {[file extension $file] eq ".lef"} {
            read_step all [file tail $file] 0 [list read_lef $file]
        } else {
            read_step all [file tail $file] 0 [list read_liberty $file]
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set block ""
if {$present} {
    read_step all [file tail $netlist] 1 [list read_verilog $netlist]
    # Physical-only masters have no Liberty cell, so the link's warnings are
    # judged like those of the views, and every master with signal pins is
    # checked below.
    if {[read_step all "link" 0 [list link_design $level]]} {
        set block [ord::get_db_block]
        if {![llength [$block getInsts]]} {
            fault all "link: $level has no instances"
            set block ""
        }
    }
}

if {$block ne ""} {
    # Every master with signal pins needs a Liberty cell.
    set counts [dict create]
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    dict for {name count} $counts {
        set master [[ord::get_db] findMaster $name]
        if {[llength [signal_pins $master]] && ![llength [get_lib_cells -quiet $name]]} {
            fault all "link: master $name of $count instances has no Liberty cell"
        }
    }

    # The level's ports, its abstract's pins and its Liberty cell's pins
    # must be the same names. A reader may give a bus as one pin, so buses
    # are taken bit by bit.
    set ports {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend ports [$term getName]
        }
    }
    set master [[ord::get_db] findMaster $level]
    set lef_pins {}
    if {$master ne "NULL"} {
        set lef_pins [signal_pins $master]
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        if {![$pin is_bus]} {
            lappend lib_pins [get_name $pin]
            continue
        }
        set bits [$pin member_iterator]
        while {[$bits has_next]} {
            lappend lib_pins [get_name [$bits next]]
        }
        $bits finish
    }
    foreach {view names} [list [file tail $own_lef] $lef_pins [file tail $own_lib] $lib_pins] {
        set lacking [lsort [lmap port $ports {if {$port in $names} continue; set port}]]
        set extra   [lsort [lmap name $names {if {$name in $ports} continue; set name}]]
        if {[llength $lacking]} {
            fault all "$view lacks [llength $lacking] ports of the netlist ([join [lrange $lacking 0 4] {, }])"
        }
        if {[llength $extra]} {
            fault all "$view has [llength $extra] pins that the netlist lacks ([join [lrange $extra 0 4] {, }])"
        }
    }
    note "$subject: [llength $ports] ports, [dict size $counts] masters,\
          [llength [$block getInsts]] instances"

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------
    read_step all [file tail $spef] 1 [list read_spef $spef]

    # A driver with no load has no wire and so no parasitics, so it is
    # counted apart from the unannotated nets.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set unannotated {}
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        # A driver that cannot be found again by its name counts as loaded.
        set loads 1
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            if {[llength $net]} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                 [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
        }
        if {$loads} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    }
    if {[llength $unannotated]} {
        fault all "[file tail $spef]: [llength $unannotated] nets with loads unannotated ([join [lrange $unannotated 0 4] {, }])"
    }
    if {![info exists partial]} {
        fault all "[file tail $spef]: no count of partially annotated nets"
    } elseif {$partial > 0} {
        fault all "[file tail $spef]: $partial partially annotated nets"
    }
    note "$subject: [llength $unannotated] unannotated nets with loads,\
          $unloaded drivers without a load"
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# A written SDC reads without a single warning, so every warning is a fault.
foreach mode $modes {
    set sdc $folder/$level.$mode.$corner.sdc
    if {![file isfile $sdc]} {
        fault $mode "[file tail $sdc] is missing from $folder"
    } elseif {$block ne ""} {
        read_step $mode [file tail $sdc] 1 [list read_sdc -mode $mode $sdc]
    }
}

# A file cut short can still read cleanly, so every port must have a budget.
foreach mode $modes {
    if {$block eq "" || ![file isfile $folder/$level.$mode.$corner.sdc]} {
        continue
    }
    set_mode $mode
    with_output_to_variable text {set ::budgets [check_setup -no_input_delay -no_output_delay]}
    if {!$budgets} {
        fault $mode "$level.$mode.$corner.sdc: [string trim [lindex [split [string trim $text] \n] 0]]"
    }
    note "$subject $mode: [llength [all_clocks]] clocks"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set shown 0
foreach item $faults {
    lassign $item scope text
    if {[incr shown] > 20} {
        puts "FAIL  $subject: and [expr {[llength $faults] - 20}] more faults"
        break
    }
    if {$scope eq "all"} {
        puts "FAIL  $subject: $text"
    } else {
        puts "FAIL  $subject $scope: $text"
    }
}

foreach mode $modes {
    judge [expr {![llength [lsearch -all -index 0 -regexp $faults "^(all|$mode)\$"]]}] "$subject $mode"
}
verdict handoff_readback
