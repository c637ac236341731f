# ============================================================================
# top_checks.tcl
# Tile constraint check after the clock tree
# ============================================================================

# As check_constraints, except that an input port without a load is not
# counted as an unconstrained endpoint. Once the input delays have their
# reference pin behind the tree, the timer lists such a port (htrans[0],
# which the bus logic leaves unread) although no path ends there.
proc check_top_constraints {} {
    set block [ord::get_db_block]
    set failed {}
    foreach check {-no_input_delay -no_output_delay -no_clock -loops} {
        if {![check_setup -verbose $check]} {
            lappend failed $check
        }
    }

    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    puts -nonewline $text
    set unread {}
    set open {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
            ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            lappend unread $name
        } else {
            lappend open $name
        }
    }
    if {[llength $open]} {
        lappend failed -unconstrained_endpoints
    }
    if {[llength $unread]} {
        puts "constraints: inputs without a load left out of the endpoint check: [join $unread {, }]"
    }
    if {[llength $failed]} {
        error "constraints: check_setup fails [join $failed {, }]"
    }
    puts "constraints: check_setup clean"
}
