# ============================================================================
# eco_chains.tcl
# Scan chains of a patched database, traced from the ports
# ============================================================================

source flow/common/scan.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Scan inputs that a net reaches through buffers and inverters, and the
# ports it drives, each with the number of inverters on the way
proc chain_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current inversions
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [string match INV* $master]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

set lines {}
set chained 0
set bterms [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $bterms {
    set members {}
    set inverted 0
    set net [[$block findBTerm $port] getNet]
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "eco chains: [llength $loads] chain loads after [expr {[llength $members] ? [[lindex $members end] getName] : $port}]"
        }
        lassign [lindex $loads 0] kind target inversions
        set inverted [expr {($inverted + $inversions + ($kind eq "flop")) % 2}]
        if {$kind eq "port"} {
            break
        }
        lappend members $target
        set net [[$target findITerm QN] getNet]
    }
    # The shift check takes a chain of odd length as inverting.
    if {$inverted != [llength $members] % 2} {
        error "eco chains: $port inverts [expr {$inverted ? "" : "not "}]with [llength $members] flops"
    }
    set clock [clock_port_of [lindex $members 0]]
    foreach inst $members {
        if {[clock_port_of $inst] ne $clock} {
            error "eco chains: $port mixes clocks at [$inst getName]"
        }
    }
    incr chained [llength $members]
    lappend lines [format "%-12s %-6s %5d  %s .. %s" $port $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$chained != $flops} {
    error "eco chains: $chained of $flops scan flops on chains"
}
set channel [open $::env(ECO_CHAINS) w]
puts $channel [join $lines \n]
close $channel
puts "eco chains: [llength $lines] chains, $flops flops"
