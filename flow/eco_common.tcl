# ----------------------------------------------------------------------------
# eco_common.tcl   steps shared by the ECO stages on a routed database
# ----------------------------------------------------------------------------

# The functional ECO (func_eco.tcl) and the top-level ECO (eco.tcl) both
# record the database that they start from, legalize their new cells with
# every kept cell locked, count what changed against the limit of their
# stage, and route again only the nets whose cells or pins changed.

source [file dirname [info script]]/slew_report.tcl

# A net's pins, instance/pin and port names, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Every instance with its master, place and orientation
proc record_instances {block} {
    set start {}
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $start
}

# Every signal net's pins, to find the nets whose pins changed without a
# cell on them moving or changing: setup repair swaps the inputs of
# commutative gates, and in run X20 five nets whose inputs were swapped kept
# their old wires, which no longer reached their pins (sign-off found them
# open)
proc record_net_pins {block} {
    set start_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set start_pins [$net getName] [net_pins $net]
        }
    }
    return $start_pins
}

# Cells kept from the start in their places are locked, so only new,
# resized and moved cells go to legal sites; the locked cells are placed
# again afterwards
proc legalize_new_cells {block start} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lrange [dict get $start $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    check_supplies
}

# The signal nets on instances that were added, resized or moved against
# the start, and the signal nets whose pins changed with no such instance on
# them, as a list of the two lists
proc changed_nets {block start start_pins} {
    set on_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
                && $orient eq [$inst getOrient]} continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend on_cells [$iterm getNet]
            }
        }
    }
    set on_cells [lsort -unique $on_cells]
    set reconnected {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || ![dict exists $start_pins $name]} continue
        if {[net_pins $net] ne [dict get $start_pins $name] && $net ni $on_cells} {
            lappend reconnected $net
        }
    }
    return [list $on_cells $reconnected]
}

# Counts the instances added, removed, resized and moved against the start,
# writes them to the report and stops when more than the share 'limit' of
# the start's instances were added or moved ('what' names the edit in the
# message). Returns the nets to route again: 'touched' and every signal net
# on a changed cell or whose pins changed. An SRAM must not move or change.
proc count_changes {block start start_pins touched report limit what} {
    set start_count [dict size $start]
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        lassign [dict get $start $name] master location orient
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
            set changed 1
        }
        if {$changed && [[$inst getMaster] isBlock]} {
            error "SRAM $name was moved or changed, but the SRAM placement is frozen"
        }
    }
    lassign [changed_nets $block $start $start_pins] on_cells pins_changed
    lappend touched {*}$on_cells
    set reconnected 0
    foreach net $pins_changed {
        if {$net ni $touched} {
            lappend touched $net
            incr reconnected
        }
    }
    set removed [expr {$start_count + $added - [llength [$block getInsts]]}]
    puts $report [format "cells_added           %d" $added]
    puts $report [format "cells_removed         %d" $removed]
    puts $report [format "cells_resized         %d" $resized]
    puts $report [format "cells_moved           %d" $moved]
    puts $report [format "added_or_moved_pct    %.2f" [expr {100.0 * ($added + $moved) / $start_count}]]
    puts $report [format "nets_reconnected      %d" $reconnected]
    flush $report
    if {$added + $moved > $limit * $start_count} {
        error [format "%s adds or moves %d of %d instances, more than %g%%" \
                   $what [expr {$added + $moved}] $start_count [expr {100.0 * $limit}]]
    }
    return [lsort -unique $touched]
}

# Touched nets lose their wires, every other net keeps its routing. The
# global route, with the layers and settings of the base's, routes the nets
# without wires and must end with no overflow; the databases before and
# after it are saved as eco_placed and eco_global.
proc route_touched {touched report what} {
    global out
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $report [format "nets_rerouted         %d" [llength $touched]]
    save_checkpoint eco_placed

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -resistance_aware \
        -verbose -congestion_report_file $out/eco_congestion.rpt]
    set overflow [global_overflow $global_log $what]
    puts $report [format "global_overflow       %d" $overflow]
    if {$overflow > 0} {
        error "global route leaves $overflow overflow, see $out/eco_congestion.rpt"
    }
    save_checkpoint eco_global
}

# ----------------------------------------------------------------------------
# Setup repair by threshold voltage
# ----------------------------------------------------------------------------

# The twin of a standard cell's master in another threshold voltage flavor
# (R, L or SL), when it has the same size and every pin in the same place,
# so that a swap moves no cell and no wire. Empty for macros, for a master
# already of that flavor and for cells without such a twin.
proc vt_twin {master flavor} {
    set db [ord::get_db]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem current] || $current eq $flavor} {
        return ""
    }
    set twin [$db findMaster ${stem}$flavor]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set other [$twin findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return ""
        }
        set a [$mterm getBBox]
        set b [$other getBBox]
        if {[list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] ne [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            return ""
        }
    }
    return $twin
}

proc slvt_twin {master} {
    return [vt_twin $master SL]
}

# The next slower flavor's twin: SLVT to LVT, LVT to RVT
proc slower_twin {master} {
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
        return [vt_twin $master L]
    }
    if {[regexp {_ASAP7_75t_L$} [$master getName]]} {
        return [vt_twin $master R]
    }
    return ""
}

# The instances on the worst path to each endpoint that 'find_timing_paths'
# returns for the arguments given, with one of their pins each. The pins
# are read before anything else is asked of the timer: a slack asked for
# while the paths are read makes the search run again and frees them.
proc path_instances {args} {
    set paths [find_timing_paths {*}$args]
    set on_paths {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set sta_pin [get_property $point pin]
            set iterm [sta::sta_to_db_pin $sta_pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            if {![dict exists $on_paths [$inst getName]]} {
                dict set on_paths [$inst getName] [list $inst $sta_pin]
            }
        }
    }
    return [list [llength $paths] $on_paths]
}

# A combinational standard cell off the clock network, which a swap may
# touch: no register, clock gate, macro or do-not-touch cell
proc swappable {inst sta_pin} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $sta_pin]] {
        set pin_iterm [sta::sta_to_db_pin $pin]
        if {$pin_iterm eq "NULL" || $pin_iterm eq ""} continue
        set net [$pin_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The worst slack of a kind (slack_min or slack_max) on a cell's pins
proc cell_slack {sta_pin property} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells -of_objects $sta_pin]] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Rounds of threshold voltage swaps on the worst path to each endpoint that
# 'path_args' finds: each swappable cell with a twin that 'twin_proc' gives
# and at least 'floor' of the slack 'guard' (slack_min or slack_max) on its
# pins moves to that twin, until no endpoint is found or no cell can move.
# Returns each cell moved as a list of its name, old master and new master.
proc vt_swap_rounds {path_args twin_proc guard floor max_rounds label} {
    set swapped {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        lassign [path_instances {*}$path_args] path_count on_paths
        if {!$path_count} break
        set candidates {}
        dict for {name found} $on_paths {
            lassign $found inst sta_pin
            if {![swappable $inst $sta_pin]} continue
            set twin [$twin_proc [$inst getMaster]]
            if {$twin eq "" || [cell_slack $sta_pin $guard] < $floor} continue
            dict set candidates $name [list $inst $twin]
        }
        if {![dict size $candidates]} break
        dict for {name pair} $candidates {
            lassign $pair inst twin
            lappend swapped [list $name [[$inst getMaster] getName] [$twin getName]]
            $inst swapMaster $twin
        }
        puts [format "%s round %d: %d endpoints, %d cells moved, worst setup %.1f ps at SS, hold %.1f ps at FF" \
                  $label $round $path_count [dict size $candidates] [sta::worst_slack -max -scene ss] \
                  [sta::worst_slack -min -scene ff]]
    }
    return $swapped
}

# Setup misses left on the routed and extracted database are repaired by
# moving the combinational cells of the failing paths at SS to their SLVT
# twins. Registers, clock gates, macros and the clock network stay as they
# are, and a cell whose pins have less than 'hold_floor' of hold slack at
# any corner is left too, since a faster cell shortens its hold paths.
# Rounds go on until setup reaches 'margin' or no cell of a failing path
# can move (slacks in the libraries' unit, ps).
proc vt_swap_setup {margin hold_floor {max_rounds 20}} {
    return [vt_swap_rounds [list -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
                                -slack_max $margin] slvt_twin slack_min $hold_floor $max_rounds "vt setup"]
}

# Hold below 'target' at FF is raised by moving the gates of the short
# paths to their next slower twin (SLVT to LVT, LVT to RVT), one flavor a
# round. A gate whose pins have less than 'setup_floor' of setup slack at
# SS stays as it is.
proc vt_swap_hold {target setup_floor {max_rounds 4}} {
    return [vt_swap_rounds [list -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
                                -slack_max $target] slower_twin slack_max $setup_floor $max_rounds "vt hold"]
}

# Hold below 'target' at FF on a path whose gates cannot move is raised by
# moving its launching register to the next slower twin. Run E3 left one such
# path: u_miss_queue.miss_word[57] to the scan input of
# g_bank[0].u_page_bank.plru[326] through one RVT hold buffer, at -0.1 ps,
# with no gate of a slower flavor to move to. The slower register's later
# output delays every path from it, so it moves only where its outputs keep
# at least 'setup_floor' of setup slack at SS; its own data input and clock
# pin keep their place and their wires. One flavor a round.
proc vt_swap_hold_launch {target setup_floor {max_rounds 2}} {
    set swapped {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # The start points are read before any slack is asked of the timer
        set starts {}
        set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
                       -endpoint_path_count 1 -slack_max $target]
        foreach path $paths {
            set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            dict set starts [$inst getName] $inst
        }
        set candidates {}
        dict for {name inst} $starts {
            set master [$inst getMaster]
            if {![is_flop $inst] || [$inst isDoNotTouch]} continue
            set twin [slower_twin $master]
            if {$twin eq ""} continue
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set worst 1e30
            foreach pin $outputs {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
            if {$worst < $setup_floor} continue
            dict set candidates $name [list $inst $twin]
        }
        if {![dict size $candidates]} break
        dict for {name pair} $candidates {
            lassign $pair inst twin
            lappend swapped [list $name [[$inst getMaster] getName] [$twin getName]]
            $inst swapMaster $twin
        }
        puts [format "vt hold launch round %d: %d endpoints, %d registers moved, worst setup %.1f ps at SS, hold %.1f ps at FF" \
                  $round [llength $paths] [dict size $candidates] [sta::worst_slack -max -scene ss] \
                  [sta::worst_slack -min -scene ff]]
    }
    return $swapped
}

# Pins over their slew limit at SS on the extraction: the driver of each
# such pin's net moves to its SLVT twin, where it is a combinational cell
# off the clock network whose pins keep 'hold_floor' of hold slack. A
# faster driver shortens its output transition without moving a cell or a
# wire. Returns each cell moved as vt_swap_rounds does.
proc vt_swap_slew {hold_floor} {
    set swapped {}
    set done {}
    foreach entry [slew_violations ss] {
        set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        set sta_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        set twin [slvt_twin [$inst getMaster]]
        if {![swappable $inst $sta_pin] || $twin eq "" || [cell_slack $sta_pin slack_min] < $hold_floor} continue
        lappend swapped [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
    }
    puts [format "vt slew: %d cells moved, %d pins over the limit at SS left" \
              [llength $swapped] [llength [slew_violations ss]]]
    return $swapped
}

# Applies the swaps that vt_swap_setup returned, as written to a file of one
# 'name old_master new_master' a line, to the database in memory. Stops if a
# cell is missing or no longer has the old master.
proc apply_vt_swaps {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set file [open $path]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} continue
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$path: no cell $name"
        }
        if {[[$inst getMaster] getName] ne $from} {
            error "$path: $name is a [[$inst getMaster] getName], not a $from"
        }
        set master [$db findMaster $to]
        if {$master eq "NULL"} {
            error "$path: no master $to"
        }
        $inst swapMaster $master
        incr count
    }
    close $file
    return $count
}
