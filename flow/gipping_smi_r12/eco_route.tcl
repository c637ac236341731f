# ============================================================================
# eco_route.tcl
# Routing of the edits on the routed top
# ============================================================================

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
    extract_routes
}

# Extraction of the routed wires. Timing keeps its estimated wires after
# extract_parasitics until a SPEF is read, so a release that sets
# eco_extracted_timing writes the extraction out and reads it back for both
# corners (ASAP7 has one set of extraction rules).
proc extract_routes {} {
    global out rules eco_extracted_timing
    extract_parasitics -ext_model_file $rules
    if {[info exists eco_extracted_timing] && $eco_extracted_timing} {
        write_spef $out/eco_extracted.spef
        read_spef -corner slow $out/eco_extracted.spef
        read_spef -corner fast $out/eco_extracted.spef
    }
}

# Names of the standing cells, with their masters
proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Count of the cells that are not among the names, and the nets on their pins
proc nets_of_new_cells {names} {
    set touched [dict create]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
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
    list $added $touched
}

# Count of the cells that are new or of another master than in the names,
# and the nets on their pins
proc nets_of_changed_cells {names} {
    set touched [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $names $name] && [dict get $names $name] eq [[$inst getMaster] getName]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    list $changed $touched
}
