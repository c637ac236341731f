# ============================================================================
# check_common.tcl
# Verdicts and figure files of the project checks
# ============================================================================

set check_misses 0

# One item, with its verdict
proc judge {ok text} {
    global check_misses
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr check_misses
    }
}

# An item that could not be measured
proc miss {text} {
    judge 0 $text
}

proc note {text} {
    puts "info  $text"
}

# Appends "name value" to the figure file that make names in FIGURES.
proc figure {name value} {
    if {![info exists ::env(FIGURES)] || $::env(FIGURES) eq ""} {
        return
    }
    set channel [open $::env(FIGURES) a]
    puts $channel "$name $value"
    close $channel
}

proc verdict {check} {
    global check_misses
    if {$check_misses} {
        puts "$check: $check_misses FAILED"
        exit 1
    }
    puts "$check: all passed"
    exit 0
}

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

# Fill, taps and end caps, which are not logic
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                                ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
          || [string match DECAP* [$master getName]]}
}

# Reads a level's database, or fails the check when it is missing.
proc open_level {check level file} {
    if {![file exists $file]} {
        miss "$level: no database $file"
        verdict $check
    }
    read_db $file
    set newer {}
    foreach stage {floorplan global place cts route final} {
        set earlier [file join [file dirname $file] $stage.odb]
        if {$earlier eq $file} {
            break
        }
        if {[file exists $earlier] && [file mtime $earlier] > [file mtime $file]} {
            lappend newer $stage.odb
        }
    }
    if {[llength $newer]} {
        note "$level: $file is older than [join $newer {, }], so it may not hold the current design"
    }
    set name [[ord::get_db_block] getName]
    if {$name ne $level} {
        miss "$level: $file holds $name"
        verdict $check
    }
}
