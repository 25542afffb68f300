# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own on a
# written database. The kit has one set of extraction rules, so both corners read the same parasitics.
proc extracted_parasitics {odb spef} {
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -threads $::threads -exit flow/extract.tcl \
        > $::build/logs/extract_[file rootname [file tail $spef]].log 2>@1
    foreach corner {SS FF} { read_spef -corner $corner $spef }
}
