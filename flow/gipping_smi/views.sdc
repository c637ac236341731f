# ============================================================================
# views.sdc
# Functional constraints without input driving cells
# ============================================================================

# write_timing_model counts an input's driving cell into every arc of the
# model, and the chip adds its own driver on top. The functional
# constraints are therefore read here with their set_driving_cell lines
# dropped, and the project's own constraint files are left as they are.
proc views_constraint_text {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set kept {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend kept [views_constraint_text $inner]
        } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "views.sdc: continued set_driving_cell line in $file"
            }
        } else {
            lappend kept $line
        }
    }
    join $kept \n
}

uplevel #0 [views_constraint_text constraints/gipping_smi.func.sdc]
