source flow/settings.tcl
set_thread_count $threads

# Liberty at the slow and the fast corner, the standard cells first so that the session's units are ps and fF
proc load_corners {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [kit_libs L $corner] [kit_libs SL $corner]] { read_liberty -corner $corner $lib }
        foreach lib $::macro_libs { read_liberty -corner $corner $lib }
    }
}

# The functional SDC, failing on any name that matches nothing
proc read_constraints {} {
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} { lappend ::unmatched $message }
        ::sta::sta_warn_plain $id $message
    }
    source constraints/gse.func.sdc
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {[llength $::unmatched]} { error "the SDC names objects that do not exist: [join $::unmatched {; }]" }
}

# A report into the build's reports folder, also echoed to the log
proc report_to {name body} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $body } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    set out [open $::reports/$name w]
    puts -nonewline $out $text
    close $out
    puts $text
}

# The router's layers: signals on M2 to M7 with M1 for cell pins, clock nets above the leaves on M6 and M7. M2
# carries the cells' pin access and the rails' neighbourhood, so it keeps the most capacity back.
proc routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.15
}
