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

save_image -width 1600 $stem.png
