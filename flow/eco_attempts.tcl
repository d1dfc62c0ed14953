# ----------------------------------------------------------------------------
# eco_attempts.tcl   detailed route sessions of an ECO stage
# ----------------------------------------------------------------------------

# Detailed route, fill, views and timing run in a session of their own, on
# the globally routed checkpoint. The router can stop (DRT-1231) on a pin
# without an access point on a net that the stage did not touch: runs X18,
# X19 and X20 stopped so in the third iteration, about 30 minutes in, on the
# scan enable pin of u_range_tlb.entry_valid[2]. Routed again in the same
# session without that net's wire (run X19), the router counted 792
# violations, the stopped route's count, from its fifth iteration to its
# last; in a new session (run X20) the same route ended clean. So each
# attempt starts a new session, which destroys the wires of the nets of
# every pin named so far and routes again.
# Pins named by earlier runs of the stage start the list (eco/no_access_pins.txt)
set no_access {}
set file [open [file dirname [info script]]/../eco/no_access_pins.txt]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend no_access $line
    }
}
close $file
set route_script [file dirname [info script]]/eco_route.tcl
for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_NO_ACCESS) $no_access
    set ::env(ECO_ATTEMPT)   $attempt
    set log $out/eco_route_$attempt.log
    puts "== detailed route, attempt $attempt, without the wires of [llength $no_access] pins' nets"
    if {![catch {exec openroad -no_init -threads $::env(ECO_THREADS) -exit $route_script > $log 2>@1}]} {
        break
    }
    set file [open $log]
    set lines [read $file]
    close $file
    set named {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $lines] {
        if {$pin ni $no_access && $pin ni $named} {
            lappend named $pin
        }
    }
    if {![llength $named] || $attempt > 3} {
        error "detailed route attempt $attempt failed, see $log:\n[exec tail -5 $log]"
    }
    lappend no_access {*}$named
}
set report [open $out/eco.rpt a]
puts $report [format "detail_route_attempts %d" $attempt]
close $report
puts [exec cat $out/eco.rpt]
