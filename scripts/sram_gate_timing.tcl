# ============================================================================
# sram_gate_timing.tcl
# Worst slack at the SRAM clock gates and SRAM pins
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/gipping_smi/settings.tcl
source flow/top_checks.tcl
set out $::env(LEVEL_DIR)
set tag $::env(TIMING_CORNER)
read_platform $tag $macros
read_lef     $port_views/$port_master.lef
read_liberty $port_views/${port_master}_$tag.lib
read_def     $out/final.def
read_spef    $out/timing_$tag.spef

# Functional mode, parasitics of the finish stage's own extraction
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Hold at FF, setup at SS
set kind [expr {$tag eq "FF" ? "min" : "max"}]
foreach pattern {u_bank*.u_rmw.u_gate_sram*.u_icg/ENA u_bank*.u_rmw.u_sram*.u_macro/ce_in u_bank*.u_rmw.u_sram*.u_macro/we_in u_bank*.u_rmw.u_sram*.u_macro/addr_in* u_bank*.u_rmw.u_sram*.u_macro/wd_in*} {
    set worst 1e9
    set where ""
    foreach path [find_timing_paths -path_delay $kind -to [get_pins $pattern] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    if {$where eq ""} {
        error "sram_gate_timing: no timed path to $pattern at $tag"
    }
    puts [format "gates %s %-40s worst %6.1f ps at %s" $tag $pattern $worst $where]
}
