# ============================================================================
# hold_paths.tcl
# Worst hold path of every endpoint at FF
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/gipping_smi/settings.tcl
set level $::env(DIAG_DIR)
set out   $::env(DIAG_OUT)
set start [clock seconds]

foreach file [list $level/final.odb $level/final_FF.spef $::env(PORT_LEF) $::env(PORT_LIB_FF)] {
    if {![file exists $file]} {
        error "hold_paths: missing $file"
    }
}
read_platform FF $macros
read_lef     $::env(PORT_LEF)
read_liberty $::env(PORT_LIB_FF)
read_db      $level/final.odb
read_spef    $level/final_FF.spef

# Functional constraints as the route stage reads them
set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]

proc seconds_to_ps {value} {
    format %.3f [expr {$value * 1e12}]
}

# ----------------------------------------------------------------------------
# Derated paths
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
puts "hold_paths: [llength $paths] endpoints timed"
if {[llength $paths] < 1000} {
    error "hold_paths: only [llength $paths] hold paths found"
}

set table [open $out/hold_paths.tsv w]
puts $table [join {endpoint startpoint launch_clock_pin capture_clock_pin slack_ps arrival_ps
    capture_late_ps launch_early_ps crpr_ps hold_time_ps hold_delay_ps hold_cells} \t]
set clock_pins [dict create]
foreach path $paths {
    set data_path [$path path]
    set pins [lmap pin [$data_path pins] {get_full_name $pin}]
    set start_pin [get_full_name [get_property $path startpoint]]
    set launch_pin ""
    set at [lsearch -exact $pins $start_pin]
    if {$at >= 0 && $at + 1 < [llength $pins]} {
        set launch_pin [lindex $pins [expr {$at + 1}]]
    }
    set capture_pin ""
    set capture_path [$path target_clk_path]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
        set capture_pin [get_full_name [lindex [$capture_path pins] 0]]
    }
    set launch_early ""
    if {$launch_pin ne ""} {
        set launch_early [get_property [get_pins $launch_pin] arrival_min_rise]
        dict set clock_pins $launch_pin 1
    }
    if {$capture_pin ne ""} {
        dict set clock_pins $capture_pin 1
    }

    # Hold buffers on the path: first input to last output
    set hold_delay 0.0
    set hold_cells 0
    if {[lsearch -regexp $pins {^hold[0-9]+/}] >= 0} {
        set first ""
        set last ""
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^hold[0-9]+/(\S+)$} $name -> pin_name]} {
                if {$first eq ""} {
                    set first [get_property $point arrival]
                }
                if {$pin_name eq "Y"} {
                    set last [get_property $point arrival]
                    incr hold_cells
                }
            }
        }
        if {$first ne "" && $last ne ""} {
            set hold_delay [expr {$last - $first}]
        }
    }
    puts $table [join [list [get_full_name [get_property $path endpoint]] $start_pin $launch_pin $capture_pin \
        [format %.3f [get_property $path slack]] [seconds_to_ps [$path data_arrival_time]] \
        [seconds_to_ps [$path target_clk_delay]] $launch_early [seconds_to_ps [expr {-[$path check_crpr]}]] \
        [seconds_to_ps [$path margin]] [format %.3f $hold_delay] $hold_cells] \t]
}
close $table

# ----------------------------------------------------------------------------
# Nominal clock arrivals
# ----------------------------------------------------------------------------
# The derates are set back to 1 on cells and nets, so the clock pins'
# arrivals are the nominal insertion delays. The SRAM derate goes too.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set table [open $out/clock_arrivals.tsv w]
puts $table [join {pin nominal_ps} \t]
foreach pin [dict keys $clock_pins] {
    puts $table "$pin\t[get_property [get_pins $pin] arrival_min_rise]"
}
close $table
puts "hold_paths: [dict size $clock_pins] clock pins, [expr {[clock seconds] - $start}] s"
