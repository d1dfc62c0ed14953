# ----------------------------------------------------------------------------
# rc_correlation.tcl   setup slack on estimates against extraction
# ----------------------------------------------------------------------------

set scripts [file normalize [file dirname [info script]]]
set flow    [file normalize $scripts/../flow]
source $flow/common.tcl
source $flow/corners.tcl

set endpoint_count 100
set tolerance_ps   10.0

proc fail {message} {
    puts "RC CORRELATION ERROR $message"
    exit 2
}

foreach name {FLOW_DB FLOW_SPEF FLOW_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set db_file   $::env(FLOW_DB)
set spef_file $::env(FLOW_SPEF)
# The estimates take the flow's own wire values, or a fitted file on top of them
set values    ""
if {[info exists ::env(WIRE_RC_VALUES)]} {
    set values $::env(WIRE_RC_VALUES)
}
# RC_ESTIMATE=placement (the default) estimates every wire from its Steiner
# tree with the signal wire values; RC_ESTIMATE=global_route routes the
# database globally again with the flow's layers and settings and estimates
# from those routes with the per-layer values, as the global-route stage does
set estimate placement
if {[info exists ::env(RC_ESTIMATE)]} {
    set estimate $::env(RC_ESTIMATE)
}
if {$estimate ni {placement global_route}} {
    fail "RC_ESTIMATE is $estimate, not placement or global_route"
}
# The reports of each kind of estimate have names of their own
set name rc_correlation[expr {$estimate eq "placement" ? "" : "_global"}]
foreach file [concat [list $db_file $spef_file $::env(FLOW_SDC)] $values] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------

# Each pass has a session of its own, because read_spef drops the estimates
# of every net and a foreign SPEF leaves the rest of the nets unannotated
if {[info exists ::env(RC_PASS)]} {
    set pass $::env(RC_PASS)
    read_corner_libraries
    read_db $db_file
    set_parasitics
    if {$values ne ""} {
        source $values
    }
    read_built_constraints $::env(FLOW_SDC)
    if {$pass eq "extracted"} {
        tee -variable messages -quiet [list read_spef -corner ss $spef_file]
        puts -nonewline $messages
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-} $messages]} {
            error "$spef_file does not fit $db_file, see the messages above"
        }
    } elseif {$estimate eq "global_route"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        tee -variable global_log -quiet [list global_route -congestion_iterations 50 -allow_congestion \
                                             -resistance_aware -verbose]
        puts "global route overflow [global_overflow $global_log {the estimate}]"
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    tee -variable paths -quiet {report_checks -path_delay max -scenes ss -group_path_count 1000000 \
                                    -endpoint_path_count 1 -format end -digits 2}
    set report [open $::env(RC_PASS_REPORT) w]
    puts $report "pass $pass"
    puts $report "inputs $db_file $spef_file $estimate $values"
    puts $report "time_unit [sta::unit_scale time]"
    foreach line [split [string trimright "$annotation\n$paths"] "\n"] {
        if {[regexp {^\[(INFO|WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
            set line "message $line"
        }
        puts $report $line
    }
    puts $report "end of report"
    close $report
    exit 0
}

# ----------------------------------------------------------------------------
# Both passes
# ----------------------------------------------------------------------------

# RC_REUSE_PASSES=1 compares the pass reports already in the output folder,
# which must name the same inputs
file mkdir $out
set reuse [expr {[info exists ::env(RC_REUSE_PASSES)] && $::env(RC_REUSE_PASSES)}]
foreach pass {extracted estimated} {
    set pass_report($pass) $out/${name}_$pass.rpt
    if {$reuse} continue
    file delete -force $pass_report($pass)
    set ::env(RC_PASS) $pass
    set ::env(RC_PASS_REPORT) $pass_report($pass)
    puts "== $pass pass"
    if {[catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] \
                    > $out/${name}_$pass.log 2>@1}]} {
        fail "the $pass pass stopped, see $out/${name}_$pass.log:\n[exec tail -5 $out/${name}_$pass.log]"
    }
    unset ::env(RC_PASS) ::env(RC_PASS_REPORT)
}

# Every line of a pass report is known, or the comparison stops
proc read_pass {path pass inputs} {
    if {![file exists $path]} {
        fail "$pass pass wrote no report $path"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set slack [dict create]
    set unannotated {}
    set partial {}
    set state header
    set declared(unannotated) -1
    set declared(partial) -1
    set number 0
    set named 0
    foreach line $lines {
        incr number
        set where "$path:$number"
        if {$state eq "done"} {
            fail "$where: text after the end of the report"
        } elseif {$number == 1} {
            if {$line ne "pass $pass"} {
                fail "$where: not a report of the $pass pass"
            }
        } elseif {[string match "inputs *" $line]} {
            if {$line ne "inputs $inputs"} {
                fail "$where: the report is of other inputs ([string range $line 7 end])"
            }
            set named 1
        } elseif {[regexp {^time_unit (\S+)$} $line -> unit]} {
            if {abs($unit / 1e-12 - 1) > 1e-6} {
                fail "$where: slack is in units of $unit s, not ps"
            }
        } elseif {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
            set declared(unannotated) $count
            set state unannotated
        } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
            set declared(partial) $count
            set state partial
        } elseif {$state in {unannotated partial} && [regexp {^ (\S+)$} $line -> pin]} {
            lappend $state $pin
        } elseif {[regexp {^message (.*)$} $line -> message]} {
            if {[string match {\[ERROR *} $message]} {
                fail "$where: the $pass pass reported an error: $message"
            }
            lappend ::pass_messages "$pass: $message"
        } elseif {[regexp {^\S+ group .+$} $line]} {
            set state paths
        } elseif {$state eq "paths" && [regexp {^(\S+) \([^)]*\) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) \((VIOLATED|MET)\)$} \
                                             $line -> endpoint required arrival value]} {
            if {![dict exists $slack $endpoint] || $value < [dict get $slack $endpoint]} {
                dict set slack $endpoint $value
            }
        } elseif {$state eq "paths" && ([regexp {^ +Required +Actual$} $line] ||
                                        [regexp {^Endpoint +Delay +Delay +Slack$} $line] ||
                                        [regexp {^-+$} $line] || $line eq "")} {
            # column heads and rules
        } elseif {$line eq "end of report"} {
            set state done
        } elseif {$line eq "" || $line eq "No paths found."} {
            # a group without paths leaves the endpoint count to judge
        } else {
            fail "$where: unparsed line: $line"
        }
    }
    if {$state ne "done"} {
        fail "$path has no end line, the pass was cut short"
    }
    if {!$named} {
        fail "$path does not name its inputs"
    }
    if {$declared(unannotated) != [llength $unannotated] || $declared(partial) != [llength $partial]} {
        fail "$path: the annotation report lists other counts of drivers than it states"
    }
    if {![dict size $slack]} {
        fail "$path holds no timed endpoint"
    }
    return [list $slack $unannotated $partial]
}

set inputs "$db_file $spef_file $estimate $values"
set pass_messages {}
lassign [read_pass $pass_report(extracted) extracted $inputs] extracted extracted_unannotated extracted_partial
lassign [read_pass $pass_report(estimated) estimated $inputs] estimated estimated_unannotated estimated_partial

# The SPEF must annotate every net that the estimates annotate
set missing {}
foreach pin $extracted_unannotated {
    if {$pin ni $estimated_unannotated} {
        lappend missing $pin
    }
}
if {[llength $missing] || [llength $extracted_partial]} {
    fail "the SPEF leaves [llength $missing] estimated drivers unannotated and [llength $extracted_partial]\
          partly annotated (for example [lrange [concat $missing $extracted_partial] 0 4])"
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

set order [lsort -real -stride 2 -index 1 $extracted]
set worst [lrange $order 0 [expr {2 * $endpoint_count - 1}]]
set report [open $out/$name.rpt w]
puts $report "# [file tail $db_file], SS setup, [dict size $extracted] endpoints extracted, [dict size $estimated] estimated"
puts $report "# extracted: $spef_file"
puts $report "# estimated: estimate_parasitics -$estimate with $values"
puts $report [format "%-60s %10s %10s %10s" endpoint extracted estimated difference]
set total 0.0
set bias  0.0
set largest 0.0
foreach {endpoint slack} $worst {
    if {![dict exists $estimated $endpoint]} {
        fail "$endpoint is timed on the extraction but not on the estimates"
    }
    set difference [expr {[dict get $estimated $endpoint] - $slack}]
    puts $report [format "%-60s %10.2f %10.2f %+10.2f" $endpoint $slack [dict get $estimated $endpoint] $difference]
    set total   [expr {$total + abs($difference)}]
    set bias    [expr {$bias + $difference}]
    set largest [expr {max($largest, abs($difference))}]
}
set count [expr {[llength $worst] / 2}]
set estimated_worst [lindex [lsort -real [dict values $estimated]] 0]
puts $report ""
puts $report [format "worst slack            extracted %.2f ps, estimated %.2f ps" [lindex $order 1] $estimated_worst]
puts $report [format "max |difference|       %.2f ps over the worst %d endpoints" $largest $count]
puts $report [format "mean |difference|      %.2f ps" [expr {$total / $count}]]
puts $report [format "mean difference        %+.2f ps (estimated minus extracted)" [expr {$bias / $count}]]
foreach message $pass_messages {
    puts $report "tool message, $message"
}
if {$largest <= $tolerance_ps} {
    set verdict "RC CORRELATION PASS max |difference| [format %.2f $largest] ps is within $tolerance_ps ps"
} else {
    set verdict "RC CORRELATION FAIL max |difference| [format %.2f $largest] ps is above $tolerance_ps ps"
}
puts $report $verdict
close $report

set file [open $out/$name.rpt]
puts [read $file]
close $file
exit [expr {$largest <= $tolerance_ps ? 0 : 1}]
