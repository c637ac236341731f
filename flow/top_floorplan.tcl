# ============================================================================
# top_floorplan.tcl
# Tile top level die, macros, pins, taps, grid and scan flops
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/grid_vias.tcl
source flow/gipping_smi/settings.tcl
set out $::env(LEVEL_DIR)
set_thread_count $threads

read_platform SS $macros
read_lef $port_views/$port_master.lef
read_liberty $port_views/${port_master}_SS.lib
read_verilog $out/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Flops count as their scan twins, which they become below
set twin_of {}
foreach {plain twin} $scan_twins {
    foreach tag $vt_tags {
        dict set twin_of ${plain}_ASAP7_75t_$tag ${twin}_ASAP7_75t_$tag
    }
}
set cell_area 0.0
set srams {}
set ports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq $sram_master} {
        lappend srams $inst
    } elseif {$name eq $port_master} {
        lappend ports $inst
    } elseif {[$master isBlock]} {
        error "floorplan: unexpected block [$inst getName] of $name"
    } else {
        if {[dict exists $twin_of $name]} {
            set master [$db findMaster [dict get $twin_of $name]]
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
if {[llength $srams] != 16 || [llength $ports] != 4} {
    error "floorplan: expected 16 SRAMs and 4 partitions, found [llength $srams] and [llength $ports]"
}

set sram_w [expr {[[[lindex $srams 0] getMaster] getWidth] / double($units)}]
set sram_h [expr {[[[lindex $srams 0] getMaster] getHeight] / double($units)}]
set port_w [expr {[[[lindex $ports 0] getMaster] getWidth] / double($units)}]
set port_h [expr {[[[lindex $ports 0] getMaster] getHeight] / double($units)}]
set sram_area [expr {[llength $srams] * $sram_w * $sram_h}]
set port_area [expr {[llength $ports] * $port_w * $port_h}]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The core holds the partitions and, at the utilization, the cells and SRAMs.
# A strip beside the SRAM row narrower than min_row_end would hold only halos
# and end caps, so the row then sets the width and the height follows.
set core_area  [expr {($cell_area + $sram_area) / $utilization + $port_area}]
set sram_row_w [expr {[llength $srams] * $sram_w + [llength $srams] / 2 * $pin_channel}]

set core_w [expr {sqrt($core_area * $aspect_ratio)}]
set width_by_srams [expr {$core_w < $sram_row_w + $min_row_end}]
if {$width_by_srams} {
    set core_w $sram_row_w
}
set core_w [expr {ceil($core_w / $site_width - 1e-6) * $site_width}]
set core_h [expr {max($core_area / $core_w,
    $port_lift - $core_margin + $port_h + $macro_halo + $min_strip + $macro_halo + $sram_h)}]
set core_h [expr {ceil($core_h / $row_height - 1e-6) * $row_height}]

# Since the RTL freeze the outline is a limit. The derived one is printed
# beside it, and utilization is checked against the target on the frozen one.
if {[info exists frozen_die]} {
    lassign $frozen_die frozen_w frozen_h
    puts [format "floorplan: derived core %.3f x %.3f um, frozen die %.3f x %.3f um" $core_w $core_h \
        $frozen_w $frozen_h]
    set core_w [expr {$frozen_w - 2 * $core_margin}]
    set core_h [expr {$frozen_h - 2 * $core_margin}]
}

set die_w   [expr {$core_w + 2 * $core_margin}]
set die_h   [expr {$core_h + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# In a row along the south edge with equal gaps, at most port_gap_max
# between them. Each x is a multiple of both the site (0.054) and the M5
# pitch (0.048), so the partition's pins fall on the top's tracks.
set port_step 0.432
set port_gap [expr {($die_w - 4 * $port_w) / 5.0}]
set end_gap  $port_gap
if {$port_gap > $port_gap_max} {
    set port_gap $port_gap_max
    set end_gap  [expr {($die_w - 4 * $port_w - 3 * $port_gap) / 2.0}]
}
foreach inst $ports {
    if {![regexp {^u_port(\d+)$} [$inst getName] -> index]} {
        error "floorplan: partition [$inst getName] has no port number"
    }
    set x [expr {round(($end_gap + $index * ($port_w + $port_gap)) / $port_step) * $port_step}]
    place_macro -macro_name [$inst getName] -location [list $x $port_lift] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# Bank b's pair faces across its pin channel, u_sram0 mirrored (pins east)
# and u_sram1 as drawn (pins west). The pairs stand back to back, bank 0 at
# the west end, and the row ends at the core's east edge. The row's y is a
# multiple of the M4 pitch, which puts the macros' pins on tracks.
set pair_w [expr {2 * $sram_w + $pin_channel}]
set row_x0 [expr {$core_x1 - [llength $srams] / 2 * $pair_w}]
set sram_y [expr {floor(($core_y1 - $sram_h) / 0.048) * 0.048}]
set channels {}
foreach inst $srams {
    if {![regexp {u_bank(\d+)\W.*u_sram(\d)} [$inst getName] -> bank half]} {
        error "floorplan: SRAM [$inst getName] names no bank"
    }
    set x [expr {$row_x0 + $bank * $pair_w}]
    if {$half == 0} {
        set orient MY
        lappend channels [list [expr {$x + $sram_w}] [expr {$x + $sram_w + $pin_channel}]]
    } else {
        set orient R0
        set x [expr {$x + $sram_w + $pin_channel}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut at the macros' halos. What is left of them inside a pin
# channel is too narrow for taps and is removed, and a blockage keeps the
# channel free of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set band_y0 [expr {$sram_y - $macro_halo}]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    foreach channel $channels {
        lassign $channel cx0 cx1
        if {$y1 > $band_y0 && $x0 >= $cx0 - 0.001 && $x1 <= $cx1 + 0.001} {
            odb::dbRow_destroy $row
            incr dropped
            break
        }
    }
}
foreach channel $channels {
    lassign $channel cx0 cx1
    create_blockage -region [list $cx0 $band_y0 $cx1 $core_y1]
}

# The channels beside the partitions lose their rows too. Logic there
# reaches the strip only through the channel's mouth, since the partitions
# block M2 to M6. Soft blockages kept global placement out, but repair and
# legalization still put 300 to 600 cells into each channel, and global
# routing overflowed at a mouth (334%).
set side_x0 [expr {$core_x0 - 0.001}]
set side_gaps {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ports] {
    set box [$inst getBBox]
    lappend side_gaps [list $side_x0 [expr {[$box xMin] / double($units) + 0.001}]]
    set side_x0 [expr {[$box xMax] / double($units) - 0.001}]
}
lappend side_gaps [list $side_x0 [expr {$core_x1 + 0.001}]]
set port_box  [[lindex $ports 0] getBBox]
set side_y0   [expr {[$port_box yMin] / double($units) - $macro_halo - 0.001}]
set side_y1   [expr {[$port_box yMax] / double($units) + $macro_halo + 0.001}]
set side_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    if {$y0 < $side_y0 || $y1 > $side_y1} {
        continue
    }
    foreach gap $side_gaps {
        lassign $gap gx0 gx1
        if {$x0 >= $gx0 && $x1 <= $gx1} {
            odb::dbRow_destroy $row
            incr side_rows
            break
        }
    }
}

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# SerDes buffer rows
# ----------------------------------------------------------------------------
# The rows under each partition are kept for its SerDes port buffers. Logic
# that the placer had put there drew long wires along the die edge, and
# global routing overflowed in the narrow band under the partitions.
foreach inst $ports {
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block serdes_[$inst getName]]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [expr {round($core_y0 * $units)}] [$box xMax] [$box yMin]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each SerDes port sits on the die edge right under the partition pin that
# it feeds, on the same layer and of the same size.
set serdes_pins 0
foreach inst $ports {
    set inst_x [lindex [$inst getLocation] 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] != 0} {
                    continue
                }
                set width  [expr {[$box getDX] / double($units)}]
                set height [expr {[$box getDY] / double($units)}]
                set x [expr {($inst_x + ([$box xMin] + [$box xMax]) / 2.0) / $units}]
                foreach bterm [$net getBTerms] {
                    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
                        -location [list $x [expr {$height / 2.0}]] -pin_size [list $width $height]
                    incr serdes_pins
                }
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[regexp {^(rx\d_|tx\d_|rxclk\d)} [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] meets no partition pin on the south edge"
    }
}

# The core clock and reset enter at the lowest place above partition 0, and
# the bus and test pins between there and the SRAM row.
set port0_top [expr {[[[$block findInst u_port0] getBBox] yMax] / double($units)}]
set west_y0 [expr {$port0_top + $west_pins_gap}]
place_pin -pin_name cclk -layer $pin_layer_horizontal \
    -location [list 0 $west_y0] -force_to_die_boundary
place_pin -pin_name crst_n -layer $pin_layer_horizontal \
    -location [list 0 [expr {$west_y0 + 0.192}]] -force_to_die_boundary

set west_from [expr {$west_y0 + 1.0}]
set west_to   [expr {$band_y0 - 1.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-$west_from -exclude left:$west_to-$die_h

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the tile's supply pins, fed from the chip grid above.
# pdngen packs V6 cuts 34 nm apart where the deck asks for 45, hence the cut
# pitch on every M6 to M7 connection.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_gap \
    -pitch $m7_strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via67_pitch $via67_pitch]

# An SRAM's supply pins are M4 bars across its width: M5 straps over it take
# them up to the core's M6 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_gap \
    -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A partition's supply pins are its M6 straps, crossed by the core's M7
define_pdn_grid -name port -macro -cells $port_master -voltage_domains CORE
add_pdn_connect -grid port -layers {M6 M7} -cut_pitch [list $via67_pitch $via67_pitch]

pdngen
odd_m4_grid_vias

# ----------------------------------------------------------------------------
# Scan flops and constraints
# ----------------------------------------------------------------------------
swap_scan_flops scan_en
global_connect

# Read after the swap, which makes the flops anew
set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Bank regions
# ----------------------------------------------------------------------------
# Each bank's read-modify-write and scheduler registers, with the SRAM input
# registers and the read capture, are held in the strip right under the
# bank's pair, so that the issue path from the scheduler to the first
# pipeline stage stays inside the bank's column. The request slots are left
# free: held in the banks' columns, their wires to every bank overflowed
# the strip on global routes. Other cells keep out of the regions, whose
# unnamed logic stays outside too, so a region is sized to its registers
# (20 um deep, it was 38% full). The
# regions are inclusive, so other cells may share them, and they are made
# after the swap because it makes the flops anew.
set bank_regions 0
for {set bank 0} {$bank < [llength $srams] / 2} {incr bank} {
    set region [odb::dbRegion_create $block bank$bank]
    $region setRegionType INCLUSIVE
    set x0 [expr {$row_x0 + $bank * $pair_w}]
    odb::dbBox_create $region \
        [expr {round($x0 * $units)}] [expr {round(($band_y0 - $bank_depth) * $units)}] \
        [expr {round(($x0 + $pair_w) * $units)}] [expr {round($band_y0 * $units)}]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {([string match "u_bank$bank.u_rmw.*" $name] || [string match "u_bank$bank.u_sched.*" $name]) &&
            ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr bank_regions
        }
    }
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_supplies 0
check_macros {R0 MY}

set free_area [expr {$core_w * $core_h - $port_area}]
set cell_now 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_now [expr {$cell_now + $area}]
    }
}

set lines [list \
    [format "%-30s %9.3f x %.3f um" "die" $die_w $die_h] \
    [format "%-30s %9.3f x %.3f um" "core" $core_w $core_h] \
    [format "%-30s %9s" "width set by" [expr {$width_by_srams ? "SRAM row" : "utilization"}]] \
    [format "%-30s %9.3f um" "SRAM row" $sram_row_w] \
    [format "%-30s %9.3f um" "partition gap" $port_gap] \
    [format "%-30s %9.3f um" "partition row end gap" $end_gap] \
    [format "%-30s %9.3f um" "strip between rows" [expr {$band_y0 - $port_lift - $port_h - $macro_halo}]] \
    [format "%-30s %9.1f um2" "standard cells" $cell_now] \
    [format "%-30s %9.1f um2" "tap cells" $tap_area] \
    [format "%-30s %9.1f um2" "SRAMs" $sram_area] \
    [format "%-30s %9.1f um2" "partitions" $port_area] \
    [format "%-30s %9.1f um2" "core less partitions" $free_area] \
    [format "%-30s %9.2f %%" "utilization" [expr {100.0 * ($cell_now + $sram_area) / $free_area}]] \
    [format "%-30s %9.2f %%" "utilization with taps" [expr {100.0 * ($cell_now + $tap_area + $sram_area) / $free_area}]] \
    [format "%-30s %9d" "pin channel rows removed" $dropped] \
    [format "%-30s %9d" "side channel rows removed" $side_rows] \
    [format "%-30s %9d" "SerDes pins on the south edge" $serdes_pins] \
    [format "%-30s %9d" "cells held under their bank" $bank_regions]]
set report [open $out/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db  $out/floorplan.odb
write_def $out/floorplan.def
