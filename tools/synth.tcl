# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first, because the first library sets the units (ps, fF)
# and the SRAM views are in ns and pF.
source flow/common/platform.tcl
set macros $::env(SYNTH_MACROS)

read_liberty {*}[cell_libs SS]
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef {*}$cell_lefs
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers stay one for one with the RTL, in their own polarity, so that the
# register checks and the equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set scan_free 1
read_sdc -read_dir constraints -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates always stay, also one whose enable synthesis finds constant.
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_wns                     > $out_dir/wns.rpt
report_tns                     > $out_dir/tns.rpt

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------
array set count {logic 0 flop 0 clock_gate 0 macro 0 tie 0 buffer 0 lvt 0 rvt 0 slvt 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        DFF* - SDF*  { incr count(flop) }
        ICG*         { incr count(clock_gate) }
        TIE*         { incr count(tie) }
        BUF* - INV*  { incr count(buffer); incr count(logic) }
        *_ASAP7_75t_* { incr count(logic) }
        default      { incr count(macro) }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L  { incr count(lvt) }
        *_ASAP7_75t_R  { incr count(rvt) }
        *_ASAP7_75t_SL { incr count(slvt) }
    }
}
set standard_cells [expr {$count(lvt) + $count(rvt) + $count(slvt)}]

set channel [open $out_dir/cell_count.txt w]
puts $channel [format "%-22s %8d" "standard cells" $standard_cells]
puts $channel [format "%-22s %8d" "logic cells" $count(logic)]
puts $channel [format "%-22s %8d" "  of which buffers" $count(buffer)]
puts $channel [format "%-22s %8d" "flops" $count(flop)]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set flops [llength [all_registers -edge_triggered -rise_clock $name]]
    puts $channel [format "%-22s %8d" "  on $name" $flops]
}
puts $channel [format "%-22s %8d" "clock gates" $count(clock_gate)]
puts $channel [format "%-22s %8d" "tie cells" $count(tie)]
puts $channel [format "%-22s %8d" "macros" $count(macro)]
foreach vt {lvt rvt slvt} {
    puts $channel [format "%-22s %8d %6.1f%%" "[string toupper $vt] cells" $count($vt) \
        [expr {100.0 * $count($vt) / max(1, $standard_cells)}]]
}
close $channel
