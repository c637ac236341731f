# ============================================================================
# floorplan.tcl
# Port partition die, pins, SRAM, taps, grid and scan flops
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/grid_vias.tcl
source flow/smi_port/settings.tcl
set out $::env(LEVEL_DIR)

read_platform SS $macros
read_verilog $out/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The core is sized for the cells as they will be after the scan swap.
set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set twin_area {}
foreach {plain twin} $scan_twins {
    foreach tag $vt_tags {
        set master [$db findMaster ${twin}_ASAP7_75t_$tag]
        dict set twin_area ${plain}_ASAP7_75t_$tag [expr {double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $twin_area [$master getName]]} {
        set area [dict get $twin_area [$master getName]]
    }
    set area [expr {$area / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set rows  [expr {int(ceil($core_side / $row_height))}]
set sites [expr {int(ceil($core_side / $site_width))}]

# The SRAM stands flush with the north edge of the core, and its pins lie on
# the M4 track pitch (0.048 um) counted from its origin. Rows are added until
# that origin falls on an M4 track, since off it the router finds no access
# to any pin.
set sram_pitch  [expr {round(0.048 * $units)}]
set sram_height_dbu [[$db findMaster fakeram7_128x64] getHeight]
while {(round(($core_margin + $rows * $row_height) * $units) - $sram_height_dbu) % $sram_pitch} {
    incr rows
}

# Narrow the core again for the added rows, to keep the starting utilization
set core_width [expr {($cell_area + $macro_area) / $utilization / ($rows * $row_height)}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d rows x %d sites" \
    $cell_area $macro_area $rows $sites]

# Since the RTL freeze the outline is a limit. The derived core is printed
# above, and utilization is checked against the target on the frozen one.
if {[info exists frozen_core]} {
    lassign $frozen_core rows sites
    puts [format "floorplan: frozen core %d rows x %d sites, starting utilization %.2f %%" $rows $sites \
        [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]
}

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_ux [expr {[$core xMax] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read after the swap, which makes the flops anew.
set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Replay SRAM
# ----------------------------------------------------------------------------
# At the north-east corner of the core, by the transmit logic, with its pins
# (west edge in R0) facing the logic.
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set sram $inst
    }
}
if {$sram eq ""} {
    error "floorplan: no fakeram7_128x64 instance"
}
set sram_master [$sram getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
set sram_x [expr {floor(($core_ux - $sram_width) / $site_width) * $site_width}]
set sram_y [expr {$core_uy - $sram_height}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# Halo: no standard cell within macro_halo of the SRAM, up to the core edge
set halo [expr {round($macro_halo * $units)}]
set box  [$sram getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
proc span {edge from to} {
    global die_width
    format "%s:%.2f-%.2f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# South: SerDes receive on the west part with its clock amid the lanes,
# transmit on the east part.
set_io_pin_constraint -pin_names [ports_like {rx_data*}] -region [span bottom 0.04 0.54]
set_io_pin_constraint -pin_names {rxclk rx_rst_n} -region [span bottom 0.27 0.31]
set_io_pin_constraint -pin_names [ports_like {tx_data*}] -region [span bottom 0.58 0.96]

# North, west of the SRAM: test pins, requests, clock and reset, status and
# configuration, responses.
set north_end [expr {($sram_x - $macro_halo) / $die_width}]
proc north {from to} {
    global north_end
    span top [expr {$from * $north_end}] [expr {$to * $north_end}]
}
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region [north 0.02 0.14]
set_io_pin_constraint -pin_names [ports_like {req_*}] -region [north 0.15 0.50]
set_io_pin_constraint -pin_names {cclk crst_n} -region [north 0.50 0.54]
set_io_pin_constraint -pin_names [ports_like {cfg_* stat_*}] -region [north 0.54 0.66]
set_io_pin_constraint -pin_names [ports_like {rsp_*}] -region [north 0.66 0.98]

# A later release of the partition keeps a released floorplan's pins, so that
# the top's floorplan stays valid: RELEASED_PINS names that floorplan's DEF,
# whose signal pins are placed again shape for shape.
proc keep_released_pins {def_file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set in [open $def_file]
    set text [read $in]
    close $in
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "floorplan: no PINS section in $def_file"
    }
    set placed 0
    foreach entry [split $pins ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match "*SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
            ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} $entry -> px py]} {
            error "floorplan: pin $name of $def_file is not one rectangle placed N"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: released pin $name is not a port of this netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no pin in $def_file"
        }
    }
    puts "floorplan: $placed pins placed as in $def_file"
}

if {[info exists ::env(RELEASED_PINS)]} {
    keep_released_pins $::env(RELEASED_PINS)
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -exclude left:* -exclude right:*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM's supply pins are M4 bars across its width: M5 straps at half the
# pitch over it reach every other bar pair.
define_pdn_grid -name sram -macro -instances [$sram getName] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_gap \
    -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
odd_m4_grid_vias

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_supplies 0
check_macros {R0}

write_db  $out/floorplan.odb
write_def $out/floorplan.def
