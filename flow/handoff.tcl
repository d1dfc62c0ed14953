# ----------------------------------------------------------------------------
# handoff.tcl   abstract, timing models, netlists and pin order
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set view    $::env(HANDOFF_VIEW)
if {$view ni {layout sdc liberty check}} {
    error "HANDOFF_VIEW must be layout, sdc, liberty or check, not '$view'"
}
set final   $out/final
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Extracted parasitics for every corner loaded, or placement estimates where the
# final stage has written no SPEF yet. ASAP7 has one set of extraction rules,
# so a corner that the final stage wrote no SPEF for (TT in the base) reads
# the SS extraction.
proc read_parasitics {corners} {
    global final
    set missing {}
    foreach corner $corners {
        if {![file exists $final/iotlb_$corner.spef] && ![file exists $final/iotlb_ss.spef]} {
            lappend missing $corner
        }
    }
    if {![llength $missing]} {
        foreach corner $corners {
            set spef $final/iotlb_$corner.spef
            if {![file exists $spef]} {
                puts "NOTE: no SPEF for $corner, the SS extraction is read for it"
                set spef $final/iotlb_ss.spef
            }
            read_spef -corner $corner $spef
        }
        return
    }
    if {[llength $missing] < [llength $corners]} {
        error "SPEF missing for corner $missing only, so the corners would not match"
    }
    puts "NOTE: no SPEF in $final, so parasitics are estimated from placement and these views are estimates"
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Abstract, netlists and pin order
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
    read_db $final/iotlb.odb
    set block  [ord::get_db_block]
    set scale  [expr {double([$block getDbUnitsPerMicron])}]
    set die    [$block getDieArea]
    set points [polygon_points [$block getDieAreaPolygon]]
    set count  [expr {[llength $points] / 2}]

    # Outline as rectangles
    # One rectangle for each run of rows that crosses the outline at the same x
    set ys {}
    foreach {x y} $points {
        lappend ys $y
    }
    set ys [lsort -integer -unique $ys]
    set runs {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        for {set i 0} {$i < $count} {incr i} {
            set j [expr {($i + 1) % $count}]
            lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
            lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
            if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
                lappend crossings $ax
            }
        }
        set crossings [lsort -integer $crossings]
        if {[llength $runs] && [lindex $runs end 0] eq $crossings} {
            lset runs end 2 $top
        } else {
            lappend runs [list $crossings $bottom $top]
        }
    }
    set rectangles {}
    foreach run $runs {
        lassign $run crossings bottom top
        foreach {left right} $crossings {
            lappend rectangles [list [expr {$left / $scale}] [expr {$bottom / $scale}] \
                                     [expr {$right / $scale}] [expr {$top / $scale}]]
        }
    }

    # Abstract
    # The tool blocks the bounding box of the block's shapes on every layer
    # that it uses, notch included. In the ECO revision no shape reaches the
    # south edge once the walker pins have left it, so that box stops 1 um
    # short of it. Each blockage is replaced by the L outline, so that the
    # neighbour in the notch and pins on the notch edges stay reachable from
    # the top and the whole L is blocked.
    write_abstract_lef -bloat_occupied_layers $handoff/iotlb.lef
    set bounds [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
                     [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
    set file [open $handoff/iotlb.lef]
    set lines [split [read $file] "\n"]
    close $file
    set result {}
    set in_obstruction 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            lassign $bounds left bottom right top
            if {$x0 < $left - 1e-6 || $y0 < $bottom - 1e-6 || $x1 > $right + 1e-6 || $y1 > $top + 1e-6} {
                error "abstract blockage '[string trim $line]' reaches beyond the bounding box"
            }
            foreach rectangle $rectangles {
                lappend result [format "%sRECT  %g %g %g %g ;" $indent {*}$rectangle]
            }
            incr replaced
            continue
        }
        lappend result $line
    }
    if {!$replaced} {
        error "the abstract has no blockage to cut to the outline"
    }
    set file [open $handoff/iotlb.lef w]
    puts -nonewline $file [join $result "\n"]
    close $file
    puts "abstract: $replaced layer blockages cut to [llength $rectangles] rectangles of the outline"

    # Netlists
    # Decaps share the spacer class with fillers but hold devices, so the
    # power-aware netlist keeps them
    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] && ![string match DECAP* [$master getName]]} {
            dict set fillers [$master getName] 1
        }
    }
    set fillers [dict keys $fillers]
    write_verilog -remove_cells $fillers $handoff/iotlb.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $handoff/iotlb_pwr.v
    puts "netlists: filler masters left out: [expr {[llength $fillers] ? $fillers : "none placed"}]"

    # Outline edges
    # Walked clockwise from the south-west corner. An edge is named for the
    # side it faces, with 'notch_' where it lies inside the bounding box.
    set area 0
    set corners {}
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
        set area [expr {$area + $ax * $by - $bx * $ay}]
        lappend corners [list $ax $ay]
    }
    if {$area > 0} {
        set corners [lreverse $corners]
    }
    set first [lsearch -exact $corners [lindex [lsort -integer -index 0 [lsort -integer -index 1 $corners]] 0]]
    set corners [concat [lrange $corners $first end] [lrange $corners 0 [expr {$first - 1}]]]
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx} {
            set side  [expr {$by > $ay ? "west" : "east"}]
            set outer [expr {$ax == [$die xMin] || $ax == [$die xMax]}]
        } else {
            set side  [expr {$bx > $ax ? "north" : "south"}]
            set outer [expr {$ay == [$die yMin] || $ay == [$die yMax]}]
        }
        lappend edges [list [expr {$outer ? $side : "notch_$side"}] $ax $ay $bx $by]
    }

    # Pin order
    # Pins follow the edges in turn, each edge in the direction of the walk.
    # Supply pins lie over the area and come last.
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge_name area
                set rank  [llength $edges]
                set along [expr {$x * 1e6 + $y}]
                set index 0
                foreach edge $edges {
                    lassign $edge name ax ay bx by
                    if {$ax == $bx && ([$box xMin] == $ax || [$box xMax] == $ax) &&
                        [$box yMin] >= min($ay, $by) && [$box yMax] <= max($ay, $by)} {
                        lassign [list $name $index [expr {abs($y - $ay)}]] edge_name rank along
                    } elseif {$ay == $by && ([$box yMin] == $ay || [$box yMax] == $ay) &&
                              [$box xMin] >= min($ax, $bx) && [$box xMax] <= max($ax, $bx)} {
                        lassign [list $name $index [expr {abs($x - $ax)}]] edge_name rank along
                    }
                    incr index
                }
                lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] \
                                   $edge_name [[$box getTechLayer] getName] \
                                   [expr {$x / $scale}] [expr {$y / $scale}]]
            }
        }
    }
    set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
    set file [open $handoff/iotlb_pins.txt w]
    puts $file "# iotlb pin order, written by flow/handoff.tcl from the final database"
    puts $file "# Edges clockwise from the south-west corner, supply pins last, pin centers in um"
    puts $file [format "%-20s %-8s %-12s %-6s %10s %10s" port dir edge layer x y]
    foreach row $rows {
        puts $file [format "%-20s %-8s %-12s %-6s %10.3f %10.3f" {*}[lrange $row 2 end]]
    }
    close $file
    puts "pin order: [llength $rows] pins of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Both corners are loaded as in the flow, so the reference register of each
# port budget is the one nearest the mean arrival at both
if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    load_corners final/iotlb
    read_parasitics {ss ff}
    read_built_constraints $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $handoff/iotlb_$mode.sdc
}

# ----------------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------------

# With a second corner loaded, the fast model takes the slow corner's
# clock-to-output, so every session reads the libraries of its own corner only.
# A driving cell on the clock port would be counted into every arc, so the
# model is written from the mode's constraints without set_driving_cell.
if {$view eq "liberty"} {
    set mode   $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set suffix [string toupper $corner]
    set sdc    $::env(HANDOFF_SDC)
    set file [open $sdc]
    if {[regexp -line {^\s*set_driving_cell} [read $file]]} {
        error "$sdc sets a driving cell"
    }
    close $file
    define_corners $corner
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
    read_db $final/iotlb.odb
    set_parasitics
    read_parasitics $corner
    read_built_constraints $sdc

    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
    # with scan_en at 1 on its port every register behind a clock gate is
    # unclocked, and the model loses the scan arcs of each chain that starts
    # or ends on one. The shift model therefore holds the scan flops' SE pins
    # at 1 in place of the port, which leaves the gates open as in shift.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set enables {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend enables [get_pins [$inst getName]/SE]
            }
        }
        set_case_analysis 1 $enables
        puts "shift model: scan_en held at 1 on the SE pins of [llength $enables] scan flops"
    }

    # The writer gives the supply ports as plain inputs. The script turns them
    # into pg_pin groups, with the voltage map of the kit's Liberty that this
    # session read first.
    set name   [expr {$mode eq "func" ? "iotlb_$corner" : "iotlb_${mode}_$corner"}]
    set models $out/handoff_models
    file mkdir $models
    write_timing_model -scene $corner -library_name $name -cell_name iotlb $models/$name.lib
    puts [exec python3 [file dirname [info script]]/../scripts/liberty_supplies.py \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib $models/$name.lib $handoff/$name.lib]
}

# ----------------------------------------------------------------------------
# Check of the written views
# ----------------------------------------------------------------------------

if {$view eq "check"} {
    read_db $final/iotlb.odb
    set block  [ord::get_db_block]
    set faults  {}
    set summary {}

    # Files
    set names {iotlb.gds iotlb.lef iotlb.v iotlb_pwr.v iotlb_ss.lib iotlb_tt.lib iotlb_ff.lib
               iotlb_shift_ss.lib iotlb_shift_tt.lib iotlb_shift_ff.lib
               iotlb_ss.spef iotlb_tt.spef iotlb_ff.spef iotlb_func.sdc iotlb_shift.sdc iotlb_pins.txt}
    set present {}
    foreach name $names {
        if {![file exists $handoff/$name]} {
            lappend faults "$name is missing"
        } elseif {[file size $handoff/$name] == 0} {
            lappend faults "$name is empty"
        } else {
            dict set present $name [file size $handoff/$name]
        }
    }

    # Ports of the database
    set ports  {}
    set shapes {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        dict set ports $name [list [$bterm getIoType] [$bterm getSigType]]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes $name [lsort $boxes]
    }

    # Abstract pins
    # Each port must be a pin of the same direction and use, with the shapes
    # that it has in the database
    if {[dict exists $present iotlb.lef]} {
        read_lef -library $handoff/iotlb.lef
        set master ""
        foreach lib [[ord::get_db] getLibs] {
            if {[$lib findMaster iotlb] ne "NULL"} {
                set master [$lib findMaster iotlb]
            }
        }
        if {$master eq ""} {
            lappend faults "iotlb.lef holds no macro iotlb"
        } else {
            set pins {}
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                dict set pins $name 1
                if {![dict exists $ports $name]} {
                    lappend faults "iotlb.lef has pin $name, which is no port"
                    continue
                }
                if {[list [$mterm getIoType] [$mterm getSigType]] ne [dict get $ports $name]} {
                    lappend faults "iotlb.lef gives $name as [$mterm getIoType] [$mterm getSigType], not [dict get $ports $name]"
                }
                set boxes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {[lsort $boxes] ne [dict get $shapes $name]} {
                    lappend faults "iotlb.lef places $name elsewhere than the database"
                }
            }
            dict for {name type} $ports {
                if {![dict exists $pins $name]} {
                    lappend faults "iotlb.lef has no pin $name"
                }
            }

            # Abstract blockages
            # Every routing layer up to the grid's top one is blocked exactly
            # over the outline, with the notch left open
            set top_level 0
            foreach net [$block getNets] {
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        if {![$sbox isVia]} {
                            set top_level [expr {max($top_level, [[$sbox getTechLayer] getRoutingLevel])}]
                        }
                    }
                }
            }
            set outline [polygon_points [$block getDieAreaPolygon]]
            set outline_area 0.0
            set count [expr {[llength $outline] / 2}]
            for {set i 0} {$i < $count} {incr i} {
                set j [expr {($i + 1) % $count}]
                set outline_area [expr {$outline_area + 0.5 * (
                    double([lindex $outline [expr {2 * $i}]]) * [lindex $outline [expr {2 * $j + 1}]]
                    - double([lindex $outline [expr {2 * $j}]]) * [lindex $outline [expr {2 * $i + 1}]])}]
            }
            set outline_area [expr {abs($outline_area)}]
            set blocked {}
            foreach box [$master getObstructions] {
                set layer [[$box getTechLayer] getName]
                dict set blocked $layer [expr {([dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0)
                                               + double([$box getDX]) * [$box getDY]}]
                foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
                    if {![point_in_polygon $x $y $outline]} {
                        lappend faults "iotlb.lef blocks $layer outside the outline, at $x $y"
                    }
                }
            }
            set routing_layers {}
            foreach layer [[ord::get_db_tech] getLayers] {
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
                set name [$layer getName]
                lappend routing_layers $name
                if {![dict exists $blocked $name]} {
                    lappend faults "iotlb.lef leaves $name open"
                } elseif {abs([dict get $blocked $name] - $outline_area) > 1.0} {
                    set scale [expr {double([$block getDbUnitsPerMicron])}]
                    lappend faults [format "iotlb.lef blocks %.1f um2 of the outline's %.1f on %s" \
                        [expr {[dict get $blocked $name] / $scale / $scale}] [expr {$outline_area / $scale / $scale}] $name]
                }
            }
            lappend summary [format "abstract: %d pins, blockages on %s (%d layers)" \
                      [dict size $pins] [join [dict keys $blocked] " "] [dict size $blocked]]
        }
    }

    # Timing models
    # Each model carries every port, the supply ports as pg pins at the
    # voltages that the kit's Liberty of its corner maps, and no supply as a
    # signal pin, which a top would time
    source [file dirname [info script]]/settings.tcl
    foreach mode {func shift} {
        foreach corner {ss tt ff} {
            set library [expr {$mode eq "func" ? "iotlb_$corner" : "iotlb_${mode}_$corner"}]
            set name $library.lib
            if {![dict exists $present $name]} continue
            read_liberty $handoff/$name
            set liberty [sta::find_liberty $library]
            set cell [expr {$liberty eq "NULL" ? "NULL" : [$liberty find_liberty_cell iotlb]}]
            if {$cell eq "NULL"} {
                lappend faults "$name holds no cell iotlb in library $library"
                continue
            }
            set found {}
            set ports_iterator [$cell liberty_port_iterator]
            while {[$ports_iterator has_next]} {
                set port [$ports_iterator next]
                if {[$port is_bus]} {
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        dict set found [[$members next] name] 1
                    }
                    $members finish
                } else {
                    dict set found [$port name] 1
                }
            }
            $ports_iterator finish
            foreach port [dict keys $found] {
                if {![dict exists $ports $port]} {
                    lappend faults "$name has pin $port, which is no port"
                }
            }
            dict for {port type} $ports {
                set liberty_port [$cell find_liberty_port $port]
                set use [lindex $type 1]
                if {$liberty_port eq "NULL"} {
                    lappend faults "$name has no pin $port"
                } elseif {$use eq "SIGNAL" &&
                          [sta::liberty_port_property $liberty_port direction] ne [string tolower [lindex $type 0]]} {
                    lappend faults "$name gives $port as [sta::liberty_port_property $liberty_port direction]"
                } elseif {$use in {POWER GROUND} && ![$liberty_port is_pwr_gnd]} {
                    lappend faults "$name gives $port as a signal pin ([sta::liberty_port_property $liberty_port direction])"
                } elseif {$use in {POWER GROUND} &&
                          [sta::liberty_port_property $liberty_port direction] ne [dict get {POWER power GROUND ground} $use]} {
                    lappend faults "$name gives $port as [sta::liberty_port_property $liberty_port direction], not [string tolower $use]"
                }
            }

            # Supply groups and voltage map
            set file [open $handoff/$name]
            set text [read $file]
            close $file
            set kit $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_[string toupper $corner]_nldm_220123.lib
            set file [open $kit]
            set kit_text [read $file]
            close $file
            set cell_start [expr {[regexp -line -indices {^\s*cell\s*\(} $text place] ? [lindex $place 0] : -1}]
            foreach {supply pg_type} {VDD primary_power VSS primary_ground} {
                set map [format {^\s*voltage_map\s*\(\s*%s\s*,\s*([-0-9.eE+]+)\s*\)} $supply]
                if {![regexp -line $map $kit_text -> kit_voltage]} {
                    lappend faults "[file tail $kit] maps no voltage to $supply"
                    continue
                }
                if {![regexp -line -indices $map $text place] || [lindex $place 0] > $cell_start} {
                    lappend faults "$name has no voltage_map for $supply at the library level"
                } else {
                    regexp -line $map $text -> voltage
                    if {abs($voltage - $kit_voltage) > 1e-6} {
                        lappend faults "$name maps $supply to $voltage V, the kit's $corner Liberty to $kit_voltage V"
                    }
                }
                if {![regexp [format {pg_pin\s*\(\s*"?%s"?\s*\)\s*\{[^\}]*pg_type\s*:\s*%s\s*;} $supply $pg_type] $text]} {
                    lappend faults "$name has no pg_pin $supply of type $pg_type"
                }
                if {[regexp [format {(^|\s)pin\s*\(\s*"?%s"?\s*\)} $supply] $text]} {
                    lappend faults "$name has $supply as a signal pin"
                }
            }

            # Scan arcs of the shift model
            # Each scan input has setup and hold against its chain's clock, and
            # each scan output an arc from that clock
            set chains "no scan arcs judged"
            if {$mode eq "shift"} {
                set arcs {}
                foreach arc_set [$cell timing_arc_sets] {
                    if {[$arc_set from] ne "NULL"} {
                        dict set arcs [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]] 1
                    }
                }
                set complete 0
                set count [expr {$scan(core_chains) + $scan(ring_chains)}]
                for {set chain 0} {$chain < $count} {incr chain} {
                    set clock [expr {$chain < $scan(core_chains) ? "core_clk" : "ring_clk"}]
                    set missing 0
                    foreach {port role label} [list scan_in\[$chain\] setup setup scan_in\[$chain\] hold hold \
                                                    scan_out\[$chain\] "Reg Clk to Q" clock-to-output] {
                        if {![dict exists $arcs [list $clock $port $role]]} {
                            lappend faults "$name has no $label arc from $clock to $port"
                            set missing 1
                        }
                    }
                    if {!$missing} {
                        incr complete
                    }
                }
                set chains "scan arcs of $complete of $count chains"
            }

            set voltage ?
            set temperature ?
            regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
            regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
            lappend summary [format "%s: %s mode, %d pins, %d timing groups, %s V, %s C, %s" $name $mode \
                      [dict size $found] [regexp -all {timing\(\)} $text] $voltage $temperature $chains]
        }
    }

    # Netlists
    foreach name {iotlb.v iotlb_pwr.v} {
        if {![dict exists $present $name]} continue
        set file [open $handoff/$name]
        set text [read $file]
        close $file
        if {![regexp {(?n)^module iotlb\M} $text]} {
            lappend faults "$name holds no module iotlb"
        }
        if {[regexp {(?n)^\s*FILLER\S*ASAP7} $text]} {
            lappend faults "$name holds filler cells"
        }
        if {$name eq "iotlb_pwr.v" && ![regexp {\.VDD\(} $text]} {
            lappend faults "$name connects no supply pin"
        }
        lappend summary [format "%s: %d instances" $name [regexp -all -line {^ (?:\S+_ASAP7_75t_\S+|fakeram\S+) } $text]]
    }

    # Pin order
    if {[dict exists $present iotlb_pins.txt]} {
        set file [open $handoff/iotlb_pins.txt]
        set listed {}
        set places {}
        foreach line [split [read $file] "\n"] {
            if {[regexp {^#} $line] || [llength $line] != 6 || [lindex $line 0] eq "port"} continue
            dict lappend listed [lindex $line 0] [lindex $line 2]
            dict set places [lindex $line 0] [lrange $line 2 5]
        }
        close $file
        dict for {name type} $ports {
            if {![dict exists $listed $name]} {
                lappend faults "iotlb_pins.txt has no line for $name"
            } elseif {[llength [dict get $listed $name]] != [llength [dict get $shapes $name]]} {
                lappend faults "iotlb_pins.txt lists $name [llength [dict get $listed $name]] times"
            }
        }

        # Walker pins on the edge and in the order that the revision's rows
        # of the pin table give, each within half a pitch of its place there
        set variant $::env(HANDOFF_VARIANT)
        set table [file normalize [file dirname [info script]]/../doc/walker_pins.rst]
        set file [open $table]
        set rows 0
        foreach line [split [read $file] "\n"] {
            if {![regexp {^\s+(\S+)\s+(\d+)\s+(\S+)\s+(\\-|\d+ to \d+)\s+(in|out)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(M\d)\s+(M\d)\s*$} \
                    $line -> revision index port bits direction edge first pitch even odd] || $revision ne $variant} continue
            if {$bits eq "\\-"} {
                set group [list $port]
            } else {
                set group {}
                for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 2]} {incr bit} {
                    lappend group "$port\[$bit\]"
                }
            }
            set offset 0
            foreach name $group {
                incr rows
                set expected [expr {$first + $offset * $pitch}]
                incr offset
                if {![dict exists $places $name]} continue
                lassign [dict get $places $name] pin_edge layer x y
                set along [expr {$edge in {south north notch_south notch_north} ? $x : $y}]
                set layer_expected [expr {($index + $offset - 1) % 2 ? $odd : $even}]
                if {$pin_edge ne $edge || $layer ne $layer_expected || abs($along - $expected) > abs($pitch) / 2.0} {
                    lappend faults [format "iotlb_pins.txt has %s out of walker order: %s %s at %.3f, table %s %s at %.3f" \
                        $name $pin_edge $layer $along $edge $layer_expected $expected]
                }
            }
        }
        close $file
        if {$rows != 212} {
            lappend faults "the pin table gives $rows walker pins for revision $variant, not 212"
        }

        set sides {}
        dict for {name edges} $listed {
            foreach edge $edges {
                dict incr sides $edge
            }
        }
        lappend summary "pin order: $sides"
    }

    # SPEF and constraints
    foreach corner {ss tt ff} {
        if {[dict exists $present iotlb_$corner.spef] &&
            [catch {exec grep -m1 -c {^\*DESIGN "iotlb"} $handoff/iotlb_$corner.spef}]} {
            lappend faults "iotlb_$corner.spef names no design iotlb"
        }
    }
    foreach mode {func shift} {
        if {[dict exists $present iotlb_$mode.sdc] &&
            [catch {exec grep -c {^create_clock -name core_clk} $handoff/iotlb_$mode.sdc}]} {
            lappend faults "iotlb_$mode.sdc creates no core_clk"
        }
    }

    # Result
    foreach name $names {
        if {[dict exists $present $name]} {
            lappend summary [format "  %-18s %12d bytes" $name [dict get $present $name]]
        }
    }
    if {[llength $faults]} {
        lappend summary "HANDOFF CHECK FAILED"
        foreach fault $faults {
            lappend summary "  $fault"
        }
    } else {
        lappend summary "HANDOFF CHECK PASSED: [llength $names] views, [dict size $ports] ports"
    }
    set file [open ${handoff}_check.rpt w]
    puts $file [join $summary "\n"]
    close $file
    puts [join $summary "\n"]
    if {[llength $faults]} {
        exit 1
    }
}
