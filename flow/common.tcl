# ----------------------------------------------------------------------------
# common.tcl   libraries, constraints and checkpoints for every stage
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set out       $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is read first, so its Liberty units (ps, fF) are the session's
proc read_libraries {{with_lef 1}} {
    global platform
    if {$with_lef} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $platform/lef/fakeram_32x46.lef
    }
    # The SLVT and RVT tables carry timing groups on output pins (STA-1212)
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_32x46.lib
}

# Wire parasitics. The extraction read the worst paths of run R9 at about 1.25
# times the platform's wire values (routing record, section 4), so signal and
# clock layers get the platform's values scaled by 1.25. Placement estimates
# take the signal layers' values weighted by the wire length that R9 routed on
# each (M2 to M7: 82, 118, 147, 71, 161 and 95 mm). The platform's signal
# figure reads long nets, which route on M5 to M7, at twice their resistance,
# and repair then strung repeaters along them. The grid layers get the
# extraction rules' values, because the platform gives M8 and M9 no
# resistance. Vias keep the platform's values.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M1 -resistance 8.80219e-02 -capacitance 1e-10
    set_layer_rc -layer M2 -resistance 5.77889e-02 -capacitance 2.30678e-01
    set_layer_rc -layer M3 -resistance 4.54064e-02 -capacitance 1.92444e-01
    set_layer_rc -layer M4 -resistance 2.53854e-02 -capacitance 2.36792e-01
    set_layer_rc -layer M5 -resistance 2.41256e-02 -capacitance 2.14491e-01
    set_layer_rc -layer M6 -resistance 1.48274e-02 -capacitance 2.20183e-01
    set_layer_rc -layer M7 -resistance 1.56639e-02 -capacitance 1.83787e-01
    set_wire_rc -signal -resistance 2.88e-02 -capacitance 2.145e-01
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read (an object that matches nothing, an
# exception with no valid point) stops the stage, so a stale name never passes.
proc read_constraints {sdc} {
    tee -variable messages -quiet [list source $sdc]
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
        error "constraints $sdc: every object must match, see the messages above"
    }
}

# Unconstrained endpoints and unclocked registers stop the stage. Pins that
# only another mode times (a scan input in function) are named in left_to_other_mode.
proc check_constraints {{left_to_other_mode {}}} {
    tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set faults {}
    foreach line [split $messages "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
        set other 0
        foreach pattern $left_to_other_mode {
            if {[string match $pattern $line]} {
                set other 1
            }
        }
        if {!$other} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        error "timing setup is incomplete:\n  [join [lrange $faults 0 99] "\n  "]"
    }
    puts "constraints: every endpoint is timed"
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_checkpoint {name} {
    global out
    read_libraries 0
    read_db $out/$name.odb
    set_parasitics
}

proc save_checkpoint {name} {
    global out
    write_db $out/$name.odb
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop's domain is the port at the root of its clock, traced back through
# clock gates and buffers
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            error "cannot trace the clock through [$driver getName]"
        }
        set net [$input getNet]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro lies fixed inside the L core, on the manufacturing grid, clear of
# the others
proc check_macros {} {
    set block  [ord::get_db_block]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set core   [polygon_points [$block getCoreAreaPolygon]]
    set faults {}
    set boxes  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid"
            }
        }
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] \
                            [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
            if {![point_in_polygon $x $y $core]} {
                lappend faults "$name has a corner at $x $y outside the core"
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n  [join $faults "\n  "]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# The corners of a polygon as a flat list of x y
proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set flat {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend flat [[$points get $i] x] [[$points get $i] y]
    }
    return $flat
}

# Points on the edge count as inside
proc point_in_polygon {x y corners} {
    set inside 0
    set count  [expr {[llength $corners] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
        lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
        if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} { return 1 }
        if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} { return 1 }
        if {($ay > $y) != ($by > $y) && $x < $ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# Every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
    set block  [ord::get_db_block]
    set faults {}
    set pins   0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supply pins:\n  [join [lrange $faults 0 49] "\n  "]"
    }
    puts "supply pins: $pins connected"
}

# ----------------------------------------------------------------------------
# Walker corridor
# ----------------------------------------------------------------------------

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# The registers at the miss and fill pins are found from the pins through
# buffers, and from an output through one gate
proc walker_registers {} {
    set found {}
    foreach pattern {fill_valid fill_data*} {
        foreach bterm [ports $pattern] {
            set nets [list [$bterm getNet]]
            while {[llength $nets]} {
                set net  [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst]} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
    }
    foreach pattern {miss_valid miss_data* fill_ready} {
        foreach bterm [ports $pattern] {
            set nets  [list [$bterm getNet]]
            set gates 0
            while {[llength $nets]} {
                set net  [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst]} {
                        dict set found [$inst getName] $inst
                        continue
                    }
                    set buffer [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                    if {!$buffer && [incr gates] > 1} continue
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend nets [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# The south end of the corridor, east of bank 1 and 48 um tall about the
# notch's lower edge, in database units (empty without a notch)
proc walker_corridor {margin} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set notch {}
    foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            set notch [list $x $y]
        }
    }
    if {![llength $notch]} {
        return {}
    }
    lassign $notch notch_x notch_y
    set west 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^g_bank[^0-9]*1[^0-9]} [$inst getName]]} {
            set west [expr {max($west, [[$inst getBBox] xMax])}]
        }
    }
    set dbu  [$block getDbUnitsPerMicron]
    set half [expr {24 * $dbu}]
    return [list $west [expr {$notch_y - $half}] [expr {$notch_x - round($margin * $dbu)}] [expr {$notch_y + $half}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Total overflow of a global route, from the last row of the usage table in
# its log. A log without that row is an error, never a zero.
proc global_overflow {log what} {
    set overflow ""
    foreach line [split $log "\n"] {
        regexp {^Total\s.*\s([0-9]+)\s*$} $line -> overflow
    }
    if {$overflow eq ""} {
        error "no overflow figure in the global route of $what"
    }
    return $overflow
}

# Detailed route of a routed database after an edit. The router can stop
# (DRT-1231) on a pin without an access point on a net that the edit did not
# touch: run X18 stopped so in its third iteration, about 30 minutes in, on
# the scan enable pin of u_range_tlb.entry_valid[2]. The nets of the pins
# that the router names lose their wires as well, and the route is run again,
# at most three times. The error carries only the message's number, so the
# pins are read from the router's lines, which tee keeps when it stops.
# Returns the retries, the nets whose wires were destroyed and the violation
# count of the last iteration.
proc detailed_route_again {drc_report} {
    set block     [ord::get_db_block]
    set retries   0
    set destroyed 0
    while {[catch {tee -variable log [list detailed_route -output_drc $drc_report \
                                          -droute_end_iter 64 -verbose 1]} message]} {
        set lines [expr {[info exists log] ? $log : ""}]
        set pins [lsort -unique -stride 2 -index 1 \
                      [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$lines"]]
        if {![llength $pins] || [incr retries] > 3} {
            error "detailed route failed: $message"
        }
        foreach {match pin} $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
            }
            if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
                error "no pin $pin for the router's message: $message"
            }
            set net [[$inst findITerm [file tail $pin]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "route again without the wire of [$net getName] ($pin, DRT-1231)"
                incr destroyed
            }
        }
        unset -nocomplain log
    }
    set violations ""
    foreach line [split $log "\n"] {
        regexp {Number of violations = ([0-9]+)} $line -> violations
    }
    if {$violations eq ""} {
        error "no violation count in the detailed route log"
    }
    return [dict create detail_route_retries $retries nets_without_access $destroyed drc_violations $violations]
}
