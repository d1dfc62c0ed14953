# ----------------------------------------------------------------------------
# route_tune.tcl   last slew and hold misses of the routed database by Vt swap
# ----------------------------------------------------------------------------

# The kit's Vt flavors of a cell share one layout, so a swap between them
# leaves every pin and wire as it is and needs no routing. This stage reads
# the extraction of the repair stage at SS, TT and FF and
#
# 1. gives each driver whose slew lies within the margin of its limit, at any
#    corner, the next faster flavor (R to L, L to SL),
# 2. gives cells on a hold path that lies within the margin, nearest the
#    endpoint first, the next slower flavor (SL to L, L to R), where setup at
#    the cell keeps its own margin, and takes a swap back if setup at the cell
#    falls under it,
# 3. writes route_tune.odb for the finish stage, with the figures before and
#    after and every swap in route_tune.rpt.
#
# Run E18 of the fourth pass left one output buffer 5 ps over the 320 ps
# slew limit and one request capture register 0.7 ps short of hold at FF on
# sign-off's extraction, where the repair stage's own extraction read the
# hold 1.6 ps met (run record Fourth full pass, section 8). Clock tree cells,
# registers, clock gates and SRAMs are never swapped.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/slew_report.tcl

set start_stage [clock seconds]
set scenes {ss tt ff}
read_corner_libraries $scenes
read_db $out/route_repair.odb
read_built_constraints $::env(FLOW_SDC)
foreach scene $scenes {
    read_spef -corner $scene $out/route_repair.spef
}
set block [ord::get_db_block]

# Margins in ps: hold against the difference between this extraction and
# sign-off's (2.3 ps on E18's worst hold endpoint), slew against the limit,
# and the setup slack that a slowed cell must keep
set hold_margin  5.0
set slew_margin  20.0
set setup_keep   15.0
set max_rounds   200
set slew_limit   320.0
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]

set report [open $out/route_tune.rpt w]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup at SS, hold at each corner and slew violators at each corner, with
# the limits as they stand (no margin). A figure that the timer does not give
# stops the stage.
proc tune_figures {} {
    set figures [dict create setup_wns_ss_ps [sta::worst_slack -max -scene ss] \
                             setup_tns_ss_ps [sta::total_negative_slack -max -scene ss]]
    foreach scene $::scenes {
        dict set figures hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]
    }
    dict for {name value} $figures {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no figure for $name (timer gave '$value')"
        }
    }
    foreach scene $::scenes {
        dict set figures slew_violations_$scene [llength [slew_violators $scene 0.0]]
    }
    return $figures
}

# Cell pins whose slew at the scene lies within margin ps of its limit, as
# {pin slack} pairs with the slack against the limit itself. The timer
# reports only pins over a limit, so the session's limit is lowered by the
# margin (set_max_transition on the design, below the kit's 320 ps); a pin
# with a lower limit of its own is reported against that. Ports have no
# limit of their own and are left out.
proc slew_violators {scene margin} {
    set found {}
    foreach entry [slew_violations $scene] {
        lassign $entry pin slew limit slack
        if {abs($limit - ($::slew_limit - $::slew_margin)) < 0.01} {
            set slack [expr {$slack + $::slew_margin}]
        }
        if {$slack < $margin} {
            lappend found [list $pin $slack]
        }
    }
    return [lsort -unique -index 0 $found]
}

# The next flavor of a master towards faster (+1) or slower (-1) cells, or ""
proc next_flavor {master step} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
        return ""
    }
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $base[lindex $order $index]
}

# A cell that may be swapped: a combinational standard cell off the clock
# network
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst]} {
        return 0
    }
    if {[string match ICG* [$master getName]] || [string match *DLL* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} {
            return 0
        }
    }
    return 1
}

# Worst setup slack at SS through the cell's output pins, in ps
proc cell_setup_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set swaps {}
proc swap {inst master reason} {
    set from [[$inst getMaster] getName]
    replace_cell [$inst getName] $master
    lappend ::swaps [list [$inst getName] $from $master $reason]
    puts $::report [format "swap %-48s %-26s -> %-26s %s" [$inst getName] $from $master $reason]
    flush $::report
}

set before [tune_figures]
puts $report "figures before"
dict for {name value} $before {
    puts $report [format "  %-22s %s" $name $value]
}
flush $report

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set slew_left {}
foreach scene $scenes {
    foreach entry [slew_violators $scene $slew_margin] {
        lassign $entry pin slack
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
        }
        if {$inst eq "NULL"} {
            error "no instance for the slew pin $pin"
        }
        if {![swappable $inst]} {
            lappend slew_left "$pin ($scene, clock or sequential cell)"
            continue
        }
        set faster [next_flavor [[$inst getMaster] getName] 1]
        if {$faster eq ""} {
            lappend slew_left "$pin ($scene, no faster flavor)"
            continue
        }
        swap $inst $faster "slew $scene [format %.1f $slack] ps of slack"
    }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# One swap a round on the worst hold path of any corner, nearest the endpoint
# first; a swap that leaves setup at the cell under its margin is taken back
# and the cell is not tried again
set tried [dict create]
set hold_left {}
for {set round 0} {$round < $max_rounds} {incr round} {
    set worst ""
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -slack_max $hold_margin]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 1]} {
                set worst [list $path $slack $scene]
            }
        }
    }
    if {$worst eq ""} {
        break
    }
    lassign $worst path slack scene
    set endpoint [get_full_name [get_property $path endpoint]]
    set done 0
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set name [file dirname [get_full_name $pin]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || ![swappable $inst]} continue
        dict set tried [$inst getName] 1
        set from   [[$inst getMaster] getName]
        set slower [next_flavor $from -1]
        set setup  [cell_setup_slack $inst]
        if {$slower eq "" || $setup eq "" || $setup < $setup_keep} continue
        swap $inst $slower "hold $scene [format %.1f $slack] ps at $endpoint"
        set after [cell_setup_slack $inst]
        if {$after eq "" || $after < $setup_keep} {
            replace_cell [$inst getName] $from
            set ::swaps [lrange $::swaps 0 end-1]
            puts $report [format "  taken back: setup at the cell %s ps" $after]
            continue
        }
        set done 1
        break
    }
    if {!$done} {
        lappend hold_left "$endpoint ($scene, [format %.1f $slack] ps, no cell to slow)"
        break
    }
}
if {$round >= $max_rounds} {
    lappend hold_left "round limit of $max_rounds reached"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set after [tune_figures]
puts $report "\nfigure                  before      after"
dict for {name value} $before {
    set now [dict get $after $name]
    if {[string is integer -strict $value]} {
        puts $report [format "%-22s %8d %10d" $name $value $now]
    } else {
        puts $report [format "%-22s %8.1f %10.1f" $name $value $now]
    }
}
set to_faster 0
set to_slower 0
foreach entry $swaps {
    if {[string match slew* [lindex $entry 3]]} {
        incr to_faster
    } else {
        incr to_slower
    }
}
puts $report [format "\nswaps_to_faster       %d" $to_faster]
puts $report [format "swaps_to_slower       %d" $to_slower]
foreach item $slew_left {
    puts $report "slew left: $item"
}
foreach item $hold_left {
    puts $report "hold left: $item"
}
puts $report [format "stage_s               %d" [expr {[clock seconds] - $start_stage}]]
close $report
puts [exec cat $out/route_tune.rpt]

report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $out/route_tune_hold.rpt
save_checkpoint route_tune
