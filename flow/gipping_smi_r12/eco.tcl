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
source flow/top_sinks.tcl
source flow/common/report.tcl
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
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM and loop gate balance on extracted routes
# ----------------------------------------------------------------------------
# The tree balanced these sinks to the register mean on estimated and global
# routes, and detailed routing moved them up to 19 ps off it. A group that is
# still late past the limit loses a delay buffer ahead of its cells, and one
# that is early gains one, where that lands nearer the mean.
set rules $platform_dir/rcx_patterns.rules
remove_fillers
extract_parasitics -ext_model_file $rules

# The nets of the edits lose their wires and are routed again, with the new
# cells placed first
proc route_touched {touched} {
    global out route_bottom route_top routed_time_limit rules
    if {![dict size $touched]} {
        return
    }
    set block [ord::get_db_block]
    detailed_placement
    global_route -start_incremental
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_details $out/route_drc.rpt $route_bottom $route_top $routed_time_limit
    extract_parasitics -ext_model_file $rules
}

proc sink_groups {} {
    set block   [ord::get_db_block]
    set handles [sink_handles]
    set sinks   [dict create]
    set members [dict create]
    set others  {}
    foreach pin [all_registers -clock cclk -rise_clock cclk -edge_triggered -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set handle [sink_handle_of [$iterm getNet] $handles]
        if {$handle ne ""} {
            regsub {_strip[0-9]+$} $handle "" group
            dict lappend sinks $group $pin
            if {![dict exists $members $group] || $handle ni [dict get $members $group]} {
                dict lappend members $group $handle
            }
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend others $pin
        }
    }
    list $handles $sinks $members $others
}

proc sink_errors {sinks others} {
    set reference [sink_mean $others]
    set errors [dict create]
    dict for {group pins} $sinks {
        dict set errors $group [expr {[sink_mean $pins] - $reference}]
    }
    return $errors
}

lassign [sink_groups] handles sinks members others
set errors  [sink_errors $sinks $others]

# The hand-placed clock cells are held from the tree on, and are freed while
# they move.
dict for {group names} $members {
    foreach handle $names {
        unset_dont_touch [get_cells $handle]
    }
}
set touched [dict create]
set steps   {}
dict for {group error} $errors {
    if {$error > $eco_skew_limit} {
        foreach handle [dict get $members $group] {
            set input  [[$block findInst $handle] findITerm [dict get $handles $handle]]
            set below  [$input getNet]
            set driver [sink_net_driver $below]
            if {$driver eq "" || ![string match clk_sink_delay_* [$driver getName]]} {
                continue
            }
            set driver_name [$driver getName]
            set above [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $above
            dict set touched [$above getName] 1
            if {[llength [$below getITerms]] == 1} {
                unset_dont_touch [get_cells $driver_name]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $below
            }
            lappend steps [format "eco: %-44s %+6.1f ps, past %s" $group $error $driver_name]
        }
    } elseif {$error < -$eco_skew_limit && $error < -$sink_delay_step / 2.0} {
        foreach handle [dict get $members $group] {
            set pin  [get_pins $handle/[dict get $handles $handle]]
            set box  [[$block findInst $handle] getBBox]
            set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set name clk_eco_delay_[string map {. _} $handle]
            insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
                -buffer_name $name -net_name clknet_$name
            set input [[$block findInst $handle] findITerm [dict get $handles $handle]]
            set inserted [sink_net_driver [$input getNet]]
            foreach iterm [$inserted getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            lappend steps [format "eco: %-44s %+6.1f ps, %s ahead" $group $error [$inserted getName]]
        }
    }
}
puts [join $steps \n]
dict for {group names} $members {
    foreach handle $names {
        if {[string match clk_sram_* $handle]} {
            set_dont_touch [get_cells $handle]
        }
    }
}

route_touched $touched
set lines {}
dict for {group error} [sink_errors $sinks $others] {
    lappend lines [format "eco: %-44s %+6.1f ps after the balance, %+6.1f before" $group $error \
        [dict get $errors $group]]
}
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Hold on extracted routes
# ----------------------------------------------------------------------------
# The route stage mends hold to 5 ps on its own extraction, and sign-off's
# reads up to 3.5 ps less at the SRAM write data pins, so the routed top is
# mended once more, to a wider margin, by hold buffers alone. A full repair
# round on these routes moved a thousand repeaters and lost 150 ps of setup.
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
repair_hold_in_place $eco_hold_margin $hold_buffer_share
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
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
