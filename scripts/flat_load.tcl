# ============================================================================
# flat_load.tcl
# Flat tile with both levels' netlists and parasitics
# ============================================================================

source flow/common/platform.tcl
source scripts/check_common.tcl

set build     $::env(BUILD_DIR)
set top       gipping_smi
set partition smi_port
set copies    {u_port0 u_port1 u_port2 u_port3}
set macros    {fakeram_256x64 fakeram7_128x64}

# ----------------------------------------------------------------------------
# Level status
# ----------------------------------------------------------------------------
# A level counts as routed when its final netlist exists, and as extracted
# when both corners' parasitics stand beside it. A placed netlist is used
# where there is no final one.
array set netlist {}
array set routed {}
array set spef {}
foreach level [list $partition $top] {
    set routed($level) [file exists $build/$level/final.v]
    if {$routed($level)} {
        set netlist($level) $build/$level/final.v
    } elseif {[file exists $build/$level/placed.v]} {
        set netlist($level) $build/$level/placed.v
    } else {
        miss "$level: no netlist (final.v or placed.v) in $build/$level"
        verdict $check_name
    }
    set spef($level) {}
    foreach {corner tag} {ss SS ff FF} {
        set file $build/$level/final_$tag.spef
        if {$routed($level) && [file exists $file]} {
            lappend spef($level) $corner $file
        }
    }
    note "$level: netlist $netlist($level), [expr {[llength $spef($level)] ? "parasitics [join [dict values $spef($level)] { }]" : "no parasitics"}]"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# A check of one corner loads only that one, so that every arrival that a
# pin reports is of that corner.
set corners {ss SS ff FF}
if {[info exists ::env(FLAT_CORNERS)]} {
    set corners $::env(FLAT_CORNERS)
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach file [cell_libs $tag] {
        read_liberty -corner $corner $file
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Partition alone
# ----------------------------------------------------------------------------
# A check that can say something of the partition's own tree before the top
# is routed sets partition_alone, and gets the partition with its own
# constraints in place of the tile.
if {[info exists partition_alone] && $partition_alone && !$routed($top)} {
    set loaded $partition
    read_verilog $netlist($partition)
    link_design $partition
    foreach {corner file} $spef($partition) {
        if {[dict exists $corners $corner]} {
            read_spef -corner $corner $file
        }
    }
    set clock_tree_built [expr {[llength $spef($partition)] > 0}]
    read_sdc constraints/smi_port.func.sdc
    set_propagated_clock [all_clocks]
    return
}

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
set loaded $top
read_verilog $netlist($partition)
read_verilog $netlist($top)
link_design $top

foreach {corner file} $spef($partition) {
    if {![dict exists $corners $corner]} {
        continue
    }
    foreach copy $copies {
        read_spef -corner $corner -path $copy $file
    }
}
foreach {corner file} $spef($top) {
    if {![dict exists $corners $corner]} {
        continue
    }
    read_spef -corner $corner $file
}

# The top's own tree exists only once it is routed. Before that the clocks
# are ideal: without a tree, the top's clock pins and gates drive thousands
# of pins each, and their delays would drown every path.
set clock_tree_built 0
read_sdc constraints/gipping_smi.func.sdc
if {$routed($top)} {
    set clock_tree_built 1
    read_sdc constraints/gipping_smi.func.sdc
    set_propagated_clock [all_clocks]
} else {
    note "$top: not routed, so every clock is ideal in the flat timing"
}

# Crossings inside each partition, as the partition's own constraints give
# them, on the copy's names and its own receive clock.
foreach copy $copies {
    set index [string index $copy end]

    # Gray pointers and the receive reset status enter cclk through
    # sync_bits, within one period of each other.
    set first_stages [get_pins "$copy/u_lane*.u_sync_write.meta*/D $copy/u_align.u_sync_reset.meta*/D"]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rxclk$index] -to $first_stages
    # Synchronizer inputs: no hold relation between the clocks.
    set_false_path -hold -from [get_clocks rxclk$index] -to $first_stages

    # A buffer word is read a cclk period or more after its write.
    set words [get_cells $copy/u_lane*.g_entry*.word*]
    set_max_delay 1000 -ignore_clock_latency -from $words -to [get_clocks cclk]
    # Qualified crossing: the word is stable while it is read.
    set_false_path -hold -from $words -to [get_clocks cclk]

    # The raw resets keep the top's bound to the partition pin and the
    # partition's own bound behind it, 1000 and 500 ps.
    set_max_delay 1500 -ignore_clock_latency -from [get_ports "crst_n rx${index}_rst_n"] \
        -through [get_pins "$copy/crst_n $copy/rx_rst_n"]
}
