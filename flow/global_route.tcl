# ----------------------------------------------------------------------------
# global_route.tcl   global routing and repair on its parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners cts
read_built_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set report [open $out/global_route.rpt w]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 belong to the grid. M1 holds the cell pins and rails and is reached
# by vias only, as the platform routes.
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's figure on every layer. Taking 0.45 of M2 and 0.35 of M3 for
# pin access left 31 overflow after three rounds, against 4 at 0.25, on a
# north-south line through the densest logic (x = 105 um) and between the
# macro rows of bank 0.
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layers are assigned by resistance. By the fewest vias, long nets stayed on
# M2 to M4 (M5 to M7 held 4%, 6% and 0.5% of their tracks) and setup read
# -293 ps on the routes of run R7; assigned by resistance, the same tree read
# -30.9 ps before any repair.

set start [clock seconds]
tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -resistance_aware \
    -verbose -congestion_report_file $out/route_congestion.rpt]
set global_seconds [expr {[clock seconds] - $start}]

# The last row of the usage table holds the total overflow
set overflow [global_overflow $global_log "the whole design"]
regexp {Total wirelength: ([0-9.]+) um} $global_log -> global_length
puts $report [format "global_overflow       %d" $overflow]
puts $report [format "global_wire_um        %.0f" $global_length]
puts $report [format "global_route_s        %d" $global_seconds]
flush $report
if {$overflow > 0} {
    save_checkpoint global_route_failed
    error "global route leaves $overflow overflow, see $out/route_congestion.rpt"
}

estimate_parasitics -global_routing
timing_summary global_route

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The placement estimates put clock wires on M5 and signal wires at the
# platform's average, while the global routes are longer and lower, so slew,
# capacitance, setup and then hold are repaired on their parasitics. Moved
# cells are routed again incrementally, as the repairs leave them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
proc reroute_moved {report step} {
    global out
    global_route -start_incremental
    detailed_placement
    tee -variable log [list global_route -end_incremental -allow_congestion -resistance_aware -verbose \
        -congestion_report_file $out/route_congestion_$step.rpt]
    set overflow [global_overflow $log "the incremental route of $step"]
    puts $report [format "overflow_after_%-7s %d" $step $overflow]
    flush $report
    estimate_parasitics -global_routing
}
set start [clock seconds]
repair_design -slew_margin 15 -cap_margin 15
reroute_moved $report design
repair_timing -setup -setup_margin 15 -max_passes 10
reroute_moved $report setup

# The clocks of the request capture registers arrived later on the extraction
# than on these routes, and their inputs missed hold by 5.4 ps at SS (run
# S11). Those inputs are repaired to 20 ps more hold than the SDC asks.
#
# Hold is repaired on the placement estimates with the fitted wire values:
# on global-route parasitics every hold buffer started an incremental
# global route with maze passes, and run G17a was stopped after 80 minutes
# in the hold repair (G13 took 26 minutes for the whole repair). The hold
# buffers' nets are then unknown to the incremental router, whose callback
# crashed in the detailed placement that follows (run G17b, GRT addDirtyNet),
# so the whole design is routed again and timed on its routes.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min -20 \
    [get_ports -filter "direction == input" {req0_* req1_* rsp0_ready rsp1_ready}]
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -setup_margin 25
detailed_placement
tee -variable hold_log [list global_route -congestion_iterations 50 -allow_congestion -resistance_aware \
    -verbose -congestion_report_file $out/route_congestion_hold.rpt]
set overflow [global_overflow $hold_log "hold"]
puts $report [format "overflow_after_%-7s %d" hold $overflow]
flush $report
estimate_parasitics -global_routing

# On the new routes, run G17 read setup -45.3 ps after the hold repair,
# against -12.4 ps before it: hold buffers on paths that the estimates gave
# room (a bank select into a tag SRAM), and longer routes on the request
# and invalidation inputs. The hold repair now keeps 25 ps of setup on the
# estimates, and setup is repaired once more on the routes.
repair_timing -setup -setup_margin 15 -max_passes 10
reroute_moved $report setup2
puts $report [format "global_repair_s       %d" [expr {[clock seconds] - $start}]]
flush $report
timing_summary global_route_repaired
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $out/global_route_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out/global_route_hold.rpt
check_placement -verbose

close $report
puts [exec cat $out/global_route.rpt]
save_checkpoint global_route

