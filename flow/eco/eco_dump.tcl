# ============================================================================
# eco_dump.tcl
# Netlist of a routed database for the functional patch
# ============================================================================

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set channel [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    set name [$inst getName]
    puts $channel "inst\t$name\t$master"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $channel "pin\t$name\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $channel "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $channel
