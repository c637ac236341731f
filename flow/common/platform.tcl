# ============================================================================
# platform.tcl
# ASAP7 libraries, layers and cells of both levels
# ============================================================================

# The layout tool's own commands stand behind procs of the tools folder
source tools/layout_hooks.tcl

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_flavors {RVT LVT SLVT}
set vt_tags    {R L SL}

# Standard-cell Liberty of every flavor at one corner (SS, TT or FF)
proc cell_libs {corner} {
    global lib_dir vt_flavors
    set files {}
    foreach vt $vt_flavors {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# The SRAM views are typical only, in ns and pF, so they are read after the
# standard cells, which set the units (ps, fF).
proc read_platform {corner macros} {
    global tech_lef cell_lefs lef_dir lib_dir
    read_lef $tech_lef
    foreach file $cell_lefs {
        read_lef $file
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    foreach file [cell_libs $corner] {
        read_liberty $file
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Small drives crowd the lower metals. Clock gates and scan flops are placed
# by the flow itself, and DFFHQx4 and the falling-edge, latch and reset flops
# have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set row_height  0.270
set site_width  0.054

# Each flop and its scan twin, by drive
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Once the flops are scan flops, repair may size them among their own kind.
# The bar on SDF* above only keeps synthesis from using them. A release may
# keep the largest out (repair_flop_dont_use), so that a flop with a heavy
# load gets a buffer behind it rather than a stronger clock pin.
proc allow_scan_flop_sizes {} {
    global repair_flop_dont_use
    unset_dont_use [get_lib_cells */SDFH*]
    if {[info exists repair_flop_dont_use]} {
        set_dont_use [get_lib_cells $repair_flop_dont_use]
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
