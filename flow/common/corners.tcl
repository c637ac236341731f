# ============================================================================
# corners.tcl
# Slow and fast corners in one session for repair
# ============================================================================

# Setup is repaired at the slow corner and hold at the fast one in the same
# session. The SRAM has a typical view only, which serves both corners.
proc read_platform_corners {macros} {
    global tech_lef cell_lefs lef_dir lib_dir
    read_lef $tech_lef
    foreach file $cell_lefs {
        read_lef $file
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach file [cell_libs $tag] {
            read_liberty -corner $corner $file
        }
        foreach macro $macros {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}
