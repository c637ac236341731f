# ============================================================================
# eco.tcl
# Release 1.2 hold mend on the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/gipping_smi_r12/settings.tcl
source flow/top_report.tcl
source flow/top_checks.tcl
source flow/gipping_smi_r12/eco_route.tcl
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
    source $::env(ECO_SETTINGS)
}
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_liberty -corner fast $port_views/${port_master}_FF.lib
read_db $::env(ROUTED_DB)

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
allow_scan_flop_sizes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Slew and load limits
# ----------------------------------------------------------------------------
# The functional constraints hold test_mode at 0, so no repair sees a slew on
# the nets behind it, while sign-off judges those slews too: the inverter of
# test_mode drove 133 um at 490 ps against 320. The case analysis is taken
# off for a design repair with a 10% slew margin and none on load, which
# buffers only the few nets near or over a limit. The repair times the
# estimated wires. On the layout tool's extraction, which reads about 8% more
# wire capacitance than sign-off's, it took 2,294 buffers on release 1.5's
# first top.
remove_fillers
extract_parasitics -ext_model_file $rules
unset_case_analysis [get_ports test_mode]
set names [cell_names]
repair_design_all_ports 10 0
set_case_analysis 0 [get_ports test_mode]

# A scan wire of the chain stitch, made after placement, that runs further
# than the repeater spacing gets a repeater (BUFx4) halfway. The layout tool
# read one such wire of 186 um under the slew limit that sign-off found it
# over.
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set units [$block getDbUnitsPerMicron]
set repeaters 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set net [$input getNet]
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] != 2 || ([$box dx] + [$box dy]) / double($units) <= $repeater_spacing} {
        continue
    }
    incr repeaters
    set buffer [odb::dbInst_create $block $repeater scan_repeater_$repeaters]
    set middle [odb::dbNet_create $block scan_repeater_net_$repeaters]
    $input disconnect
    $input connect $middle
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $middle
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
puts "eco: $repeaters repeaters on long scan wires"
lassign [nets_of_new_cells $names] added touched
puts "eco: $added buffers for slew and load limits on extracted routes"
route_touched $touched

# ----------------------------------------------------------------------------
# Setup on extracted routes
# ----------------------------------------------------------------------------
# A release that sets eco_setup_margin repairs setup here on the failing
# paths' cells alone, ahead of the hold mend. With eco_extracted_timing set,
# both mends time the extracted wires from here on.
if {[info exists eco_extracted_timing] && $eco_extracted_timing} {
    extract_routes
}
if {[info exists eco_setup_margin]} {
    set names [cell_names]
    repair_setup_few_cells $eco_setup_margin
    lassign [nets_of_changed_cells $names] changed touched
    puts "eco: $changed cells added or resized for setup on extracted routes"
    route_touched $touched
}

# ----------------------------------------------------------------------------
# Hold on extracted routes
# ----------------------------------------------------------------------------
# The route stage mends hold to 5 ps on its own extraction, and the final
# timing reads the SRAM write data pins up to 6 ps lower (release 1.1's
# sign-off 3.5 ps), so the routed top is mended once more by hold buffers
# alone, to 9 ps, with 6 ps more hold uncertainty at the SRAM clock pins. A
# full repair round on these routes moved a thousand repeaters and lost
# 150 ps of setup.
set_clock_uncertainty -hold [expr {8 + $eco_sram_hold_extra}] [get_pins u_bank*.u_rmw.u_sram*.u_macro/clk]

# Hold buffers whose paths keep the margin without them go first. Each chain
# is walked from its head, and a buffer goes if the worst hold slack at its
# output, less the buffers already taken out ahead of it, keeps the margin
# after its own delay.
if {$eco_hold_unbuffer} {
    set holds [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict set holds [$inst getName] $inst
        }
    }
    set followers [dict create]
    set heads {}
    dict for {name inst} $holds {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {[dict exists $holds $driver]} {
            dict lappend followers $driver $name
        } else {
            lappend heads $name
        }
    }
    set removed {}
    set touched [dict create]
    set stack [lmap head [lsort $heads] {list $head 0.0}]
    while {[llength $stack]} {
        lassign [lindex $stack end] name cost
        set stack [lrange $stack 0 end-1]
        set slack [get_property [get_pins $name/Y] slack_min]
        if {[string is double -strict $slack] && $slack < 1e6 &&
            $slack - $cost - $eco_hold_buffer_delay >= $eco_hold_margin} {
            lappend removed $name
            set inst [dict get $holds $name]
            foreach pin {A Y} {
                dict set touched [[[$inst findITerm $pin] getNet] getName] 1
            }
            set cost [expr {$cost + $eco_hold_buffer_delay}]
        }
        if {[dict exists $followers $name]} {
            foreach follower [lsort [dict get $followers $name]] {
                lappend stack [list $follower $cost]
            }
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "eco: [llength $removed] of [dict size $holds] hold buffers taken out"
    route_touched $touched
}

set names [cell_names]
repair_hold_in_place $eco_hold_margin $hold_buffer_share
lassign [nets_of_new_cells $names] added touched
puts "eco: $added hold buffers on extracted routes"
route_touched $touched

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
count_route_violations $out/route_drc.rpt $route_bottom $route_top
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas
check_supplies
check_macros {R0 MY}

estimate_parasitics -global_routing
write_top_report $out/route.rpt route $start [list "routing violations" $violations]
if {$violations} {
    write_db $out/route_failed.odb
    error "eco: $violations routing violations left, listed in $out/route_drc.rpt"
}
write_db  $out/route.odb
write_def $out/routed.def
