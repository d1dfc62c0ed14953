# ----------------------------------------------------------------------------
# eco_final.tcl   repair by threshold voltage, timing and GDS of an ECO stage
# ----------------------------------------------------------------------------

# Sourced by eco_route.tcl once the routed database is filled, written and
# extracted, with the report open. Run alone (openroad -exit eco_final.tcl,
# FLOW_OUT and FLOW_SDC set), it reads the stage's final database and SPEF
# as eco_route.tcl left them and goes on from there: the session that
# routed run E2 stopped here on a command that the running script did not
# yet have, and this part was run again alone on its files.

if {![info exists final]} {
    source [file dirname [info script]]/common.tcl
    source [file dirname [info script]]/corners.tcl
    source [file dirname [info script]]/settings.tcl
    source [file dirname [info script]]/eco_common.tcl
    set final $out/final
    set report [open $out/eco.rpt a]
    puts $report "final steps run alone"
    read_corner_libraries {ss tt ff}
    read_db $final/iotlb.odb
    set_parasitics
    read_built_constraints $::env(FLOW_SDC)
    set block [ord::get_db_block]
    foreach corner {ss tt ff} {
        read_spef -corner $corner $final/iotlb_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Setup and hold repair by threshold voltage
# ----------------------------------------------------------------------------

# Setup that the edit leaves on the extraction is repaired by moving the
# failing paths' gates to their SLVT twins (eco_common.tcl), which have the
# same size and pins, so no cell moves and every wire and the extraction
# stay valid. The aim is 5 ps at SS; gates with under 10 ps of hold slack
# stay as they are. The cells moved are listed in vt_swapped.txt, in the
# order of the swaps.
# The extraction rewrites the database's wires and adds its RC network, and
# a DEF written after it lost 19 wire shapes on M2 that the database kept
# (sign-off's LVS gds/wires, run F4). So the swaps go to the database that
# was written before the extraction, in a session of its own (vt_apply.tcl),
# which writes the final database, DEF and netlist again.
timing_summary eco_extracted
set swapped [vt_swap_setup 5 10]
# Hold under 7 ps at FF is raised the other way, by moving the short paths'
# gates to their next slower flavor where they keep 15 ps of setup slack:
# flat timing at a top can read hold 4 to 6 ps worse than the block alone
# (integration notes, section 7)
lappend swapped {*}[vt_swap_hold 7 15]
# A short path left under 7 ps with no gate that can move gets its
# launching register's slower twin, where that register keeps 15 ps of
# setup slack (eco_common.tcl)
lappend swapped {*}[vt_swap_hold_launch 7 15]
# A pin left over its slew limit at SS gets a faster driver, where the
# driver keeps 10 ps of hold slack (eco_common.tcl)
lappend swapped {*}[vt_swap_slew 10]
set file [open $out/vt_swapped.txt w]
foreach swap $swapped {
    puts $file $swap
}
close $file
puts $report [format "vt_swapped            %d" [llength $swapped]]
if {[llength $swapped]} {
    exec openroad -no_init -threads 1 -exit [file dirname [info script]]/vt_apply.tcl > $out/vt_apply.log 2>@1
    puts [exec cat $out/vt_apply.log]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

timing_summary eco
puts $report [format "hold_wns_tt_ps        %.1f" [sta::worst_slack -min -scene tt]]
foreach scene {ss tt ff} {
    puts $report [format "slew_violations_%s    %d" $scene [llength [slew_violations $scene]]]
}
set walker_inputs  [get_ports {miss_ready fill_valid fill_data*}]
set walker_outputs [get_ports {miss_valid miss_data* fill_ready}]
puts $report [format "walker_in_setup_ps    %.1f" [get_property [find_timing_paths -from $walker_inputs -path_delay max -scenes ss] slack]]
puts $report [format "walker_out_setup_ps   %.1f" [get_property [find_timing_paths -to $walker_outputs -path_delay max -scenes ss] slack]]
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $out/eco_paths.rpt
report_checks -path_delay min -scenes {ss tt ff} -group_path_count 10 -digits 1 > $out/eco_hold.rpt
report_checks -from $walker_inputs -path_delay max -scenes ss -group_path_count 5 -digits 1 > $out/eco_walker.rpt
report_checks -to $walker_outputs -path_delay max -scenes ss -group_path_count 5 -digits 1 >> $out/eco_walker.rpt
close $report
puts [exec cat $out/eco.rpt]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

write_gds $final $out/eco_gds.log
