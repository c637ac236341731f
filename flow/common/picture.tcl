# ============================================================================
# picture.tcl
# PNG picture of a stage from its DEF
# ============================================================================

source flow/common/platform.tcl
set stem $::env(PICTURE_STEM)

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $::env(PICTURE_MACROS) {
    read_lef $lef_dir/$macro.lef
}
read_def $stem.def

# Committed pictures are drawn smaller, into runs/
set width 1600
set image $stem.png
if {[info exists ::env(PICTURE_OUT)]} {
    set width 800
    set image $::env(PICTURE_OUT)
}
save_image -width $width $image
