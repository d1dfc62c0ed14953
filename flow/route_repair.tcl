# ----------------------------------------------------------------------------
# route_repair.tcl   slew, setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set start_stage [clock seconds]
load_corners route
read_built_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_thread_count $::env(BACKEND_THREADS)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup at SS, hold at FF and SS, pins over their slew limit at SS, and
# drivers without parasitics. A figure that the timer does not give stops the
# stage.
proc timing_figures {} {
    set figures [dict create \
        setup_wns_ss_ps [sta::worst_slack -max -scene ss] \
        setup_tns_ss_ps [sta::total_negative_slack -max -scene ss] \
        hold_wns_ff_ps  [sta::worst_slack -min -scene ff] \
        hold_tns_ff_ps  [sta::total_negative_slack -min -scene ff] \
        hold_wns_ss_ps  [sta::worst_slack -min -scene ss]]
    dict for {name value} $figures {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no figure for $name (timer gave '$value')"
        }
    }
    tee -variable slews -quiet {report_check_types -max_slew -violators -scenes ss}
    set count 0
    set limits 0
    foreach line [split $slews "\n"] {
        if {[regexp {^max slew} $line]} {
            incr limits
        }
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr count
        }
    }
    if {$count > 0 && !$limits} {
        error "slew report has violations without a limit heading"
    }
    dict set figures slew_violations_ss $count
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of drivers without parasitics"
    }
    dict set figures unannotated_drivers $unannotated
    return $figures
}

# Master, origin and orientation of every instance
proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $state
}

# Instance pins of every signal net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc write_report {file columns counts} {
    set report [open $file w]
    set names [dict keys [lindex $columns 1]]
    set line [format "%-22s" figure]
    foreach {title figures} $columns {
        append line [format " %12s" $title]
    }
    puts $report $line
    foreach name $names {
        set line [format "%-22s" $name]
        foreach {title figures} $columns {
            set value [dict get $figures $name]
            if {[string is integer -strict $value]} {
                append line [format " %12d" $value]
            } else {
                append line [format " %12.1f" $value]
            }
        }
        puts $report $line
    }
    puts $report ""
    dict for {name value} $counts {
        puts $report [format "%-22s %s" $name $value]
    }
    close $report
    puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# A full global route here leaves the nets that have a detailed route without
# global routes (EST-0026), so the router takes its routes from the guides of
# the route stage. An empty incremental round builds its net tables from them
# before any cell changes. A Vt swap had crashed in the router's callback in a
# session without that round (run record First routed design, section 4).
remove_fillers
global_route -start_incremental
global_route -end_incremental -resistance_aware

# Each net that the resizer changes is estimated from its placement. The
# guides are not complete enough for the resizer's own trees (RSZ-0074 on a
# hold buffer's net of the route stage). Every unchanged net keeps the
# extraction of the route stage. No extraction is run in this session before
# the detailed route: extract_parasitics rewrites the wire of every net and
# drops the router's patches, and the detailed route then met over a million
# violations in its first iteration.
estimate_parasitics -placement
read_spef -corner ss $out/route.spef
read_spef -corner ff $out/route.spef
set routed [timing_figures]
set counts [dict create]
write_report $out/route_repair.rpt [list routed $routed] $counts

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed_before [placement_state $block]
set pins_before   [net_pins $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# The tree hangs each SRAM's clock buffer a level below a register leaf's
# parent. On the global routes of run G11 the SRAMs arrived from 65 ps before
# to 100 ps after the register mean: a tag SRAM's read paths missed by 55 ps
# while the data SRAMs' read paths kept 260 ps and their addresses missed. A
# clock moves by one tree level, or one buffer, only where its other side
# keeps the room.
set sram_moves [open $out/route_repair_sram_clocks.rpt w]
set dbu   [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name    [$inst getName]
    set clk     [$inst findITerm clk]
    set read    [worst_pin_slack [get_pins $name/rd_out*]]
    set input   [worst_pin_slack [get_pins -filter "direction == input && name != clk" $name/*]]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set buffer  [net_driver [$clk getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$name has no clock buffer of its own"
    }
    set parent [net_driver [[$buffer findITerm A] getNet]]
    if {$read < 0 && $parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
        set step [expr {$arrival - [get_property [get_pins [$parent getName]/A] arrival_max_rise]}]
        if {$input - $step > $read} {
            set upper [[$parent findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $upper
            puts $sram_moves [format "%-52s up   %6.1f ps  read %7.1f  inputs %7.1f" $name $step $read $input]
            continue
        }
    }
    if {$input < 0 && $read - $input > 60.0} {
        lassign [$clk getAvgXY] found x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_sram_delay_$index
        incr index
        puts $sram_moves [format "%-52s down          read %7.1f  inputs %7.1f" $name $read $input]
    }
}
close $sram_moves
puts [exec cat $out/route_repair_sram_clocks.rpt]

# The moved clock nets are estimated again and every other net keeps the
# extraction
estimate_parasitics -placement
read_spef -corner ss $out/route.spef
read_spef -corner ff $out/route.spef

# Buffers are not removed, because the router cannot join the routes of the
# two nets (GRT-0703) where a guide stops short of a pin. Hold is repaired to
# 10 ps at both corners, and a hold buffer goes in only where setup keeps
# 10 ps of slack.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10

# Repair does not split a routed wire, so a load far from its driver keeps
# its slew. Run S25 read 357.5 ps against 320 ps at the scan enable pin of
# the fill unit's input clock gate, 90 um from its leaf buffer once the walker
# registers stood in the corridor, and repair left it. Each load still over
# the limit at SS, more than 20 um from its driver, gets a buffer of its own
# halfway along.
tee -variable slews -quiet {report_check_types -max_slew -violators -scenes ss}
set split_report [open $out/route_repair_slew_split.rpt w]
set index 0
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts $split_report [format "%-52s %6.1f ps  not a cell input, left" $name $slew]
        continue
    }
    set load [sta::sta_to_db_pin $pin]
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "$name: its net has no driving cell pin"
    }
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
    if {$distance <= 20.0} {
        puts $split_report [format "%-52s %6.1f ps  %5.1f um from its driver, left" $name $slew $distance]
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
        -buffer_name slew_split_$index
    incr index
    puts $split_report [format "%-52s %6.1f ps  %5.1f um from its driver, buffer halfway" $name $slew $distance]
}
close $split_report
puts [exec cat $out/route_repair_slew_split.rpt]
repair_timing -setup -setup_margin 10 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 10
dict set counts repair_s [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so the legalizer moves only
# new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    set box [$inst getBBox]
    if {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# The kit's Vt flavors of a cell share one layout, so a swap between them
# leaves the cell's pins and wires as they are
set placed_after [placement_state $block]
set added     0
set resized   0
set vt_swaps  0
set moved     0
set changed   [dict create]
dict for {name state} $placed_after {
    if {![dict exists $placed_before $name]} {
        incr added
        dict set changed $name 1
        continue
    }
    set before [dict get $placed_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] {} cell_before
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex $state 0] {} cell_after
        if {$cell_before eq $cell_after} {
            incr vt_swaps
        } else {
            incr resized
            dict set changed $name 1
        }
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
        incr moved
        dict set changed $name 1
    }
}
set removed 0
dict for {name state} $placed_before {
    if {![dict exists $placed_after $name]} {
        incr removed
    }
}
dict set counts cells_added      $added
dict set counts cells_removed    $removed
dict set counts cells_resized    $resized
dict set counts cells_vt_swapped $vt_swaps
dict set counts cells_moved      $moved

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net loses its wire when its pins changed or moved; every other net keeps
# its detailed route
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed [file dirname $pin]]} {
            set touched 1
            break
        }
    }
    if {!$touched} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
dict set counts nets_rerouted $rerouted

tee -variable global_log [list global_route -end_incremental -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $out/route_repair_congestion.rpt]
set overflow [global_overflow $global_log "the repair"]
dict set counts global_overflow $overflow
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set repaired [timing_figures]
write_report $out/route_repair.rpt [list routed $routed repaired $repaired] $counts

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231); the
# route then runs again without that net's wire (detailed_route_again), but
# an attempt in the same session carries the violations of the stopped one
# into its own result. The router stopped so on each pin below, after an
# attempt of 25 to 35 minutes: on the first three in run N4 of the RTL
# before the miss merging mend, and on the last two in run N11 of the
# mended RTL. Their nets lose their wires before the first attempt. A
# listed pin that the database does not have stops the stage, and so does a
# route that ends with violations.
set no_access_pins {
    {g_bank\[1\].u_page_bank.plru\[142\]$_SDFFE_PN0P_/SE}
    {u_miss_queue.g_port\[0\].u_slots.g_slot\[7\].vpn\[16\]$_DFF_P_/SE}
    {u_miss_queue.g_port\[1\].u_slots.g_slot\[1\].vpn\[29\]$_DFF_P_/SI}
    {u_rsp_path.g_port\[1\].g_entry\[4\].entry_q\[52\]$_DFF_P_/D}
    {u_rsp_path.g_port\[1\].out_word\[62\]$_DFF_P_/D}
}
set destroyed_first 0
foreach pin $no_access_pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
        error "no pin $pin in the database"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "routed without the wire of [$net getName] ($pin, DRT-1231 in an earlier run)"
        incr destroyed_first
    }
}
dict set counts nets_without_access_first $destroyed_first
set start [clock seconds]
set counts [dict merge $counts [detailed_route_again $out/route_repair_drc.rpt]]
dict set counts detail_route_s       [expr {[clock seconds] - $start}]
if {[dict get $counts drc_violations] > 0} {
    save_checkpoint route_repair_failed
    write_report $out/route_repair.rpt [list routed $routed repaired $repaired] $counts
    error "the detailed route leaves [dict get $counts drc_violations] violations, see $out/route_repair_drc.rpt"
}

global_connect
check_supplies
save_checkpoint route_repair

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_repair.spef
read_spef -corner ss $out/route_repair.spef
read_spef -corner ff $out/route_repair.spef
set rerouted_figures [timing_figures]
dict set counts stage_s [expr {[clock seconds] - $start_stage}]
write_report $out/route_repair.rpt [list routed $routed repaired $repaired rerouted $rerouted_figures] $counts

# Drivers without a load (clock tree dummy loads, unused inputs) have no
# parasitics in the routed database either. Any further driver without them
# is a net that the detailed route left open.
if {[dict get $rerouted_figures unannotated_drivers] > [dict get $routed unannotated_drivers]} {
    error "[expr {[dict get $rerouted_figures unannotated_drivers] - [dict get $routed unannotated_drivers]}]\
        more drivers without extracted parasitics than before the repair"
}
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $out/route_repair_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $out/route_repair_hold.rpt
