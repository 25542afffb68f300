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
