# ============================================================================
# top_image.tcl
# PNG picture of a top-level stage from its DEF
# ============================================================================

source flow/common/platform.tcl
source flow/gipping_smi/settings.tcl
set stem $::env(PICTURE_STEM)

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
read_lef $port_views/$port_master.lef
read_def $stem.def

# The supply nets would cover everything else
# Committed pictures are drawn smaller, into runs/
set width 1600
set image $stem.png
if {[info exists ::env(PICTURE_OUT)]} {
    set width 800
    set image $::env(PICTURE_OUT)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $image
