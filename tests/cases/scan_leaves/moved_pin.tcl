# ============================================================================
# moved_pin.tcl
# Source check of the chain stitch on a moved pin
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/gipping_smi_r12/scan_leaves.tcl
read_platform SS fakeram_256x64
read_lef $::env(PORT_LEF)
read_db $::env(TREE_DB)

set block  [ord::get_db_block]
set before [functional_sources $block]

# The first inverter whose input comes from a flop takes another flop's output
set moved ""
foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set source [dict get $before "[$inst getName]/A"]
    if {[string match *QN $source]} {
        set moved $input
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && "[$inst getName]/QN" ne $source} {
        set other [[$inst findITerm QN] getNet]
        break
    }
}
$moved disconnect
$moved connect $other
puts "case: [[$moved getInst] getName]/A moved from $source to [$other getName]"

if {[catch {same_sources $before [functional_sources $block]} message]} {
    puts "case: the check failed as expected ($message)"
    exit 0
}
puts "case: the check passed on a moved pin"
exit 1
