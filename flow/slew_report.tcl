# ----------------------------------------------------------------------------
# slew_report.tcl   pins over their slew limit, from the timer's report
# ----------------------------------------------------------------------------

# Cell pins over their slew limit at a scene, as {pin slew limit slack}
# lists in the report's units. A violation line outside a limit's heading,
# or one that does not parse, stops the stage. Ports have no limit of their
# own and are left out.
proc slew_violations {scene} {
    tee -variable text -quiet [list report_check_types -max_slew -scenes $scene -violators]
    set found {}
    set heading 0
    foreach line [split $text "\n"] {
        if {[regexp {^max slew} $line]} {
            set heading 1
        } elseif {[regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
            if {!$heading} {
                error "slew report has a violation without a limit heading"
            }
            if {[string first / $pin] >= 0} {
                lappend found [list $pin $slew $limit $slack]
            }
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed slew report line: $line"
        }
    }
    return $found
}
