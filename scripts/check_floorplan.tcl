# ----------------------------------------------------------------------------
# check_floorplan.tcl   placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/common.tcl
source $flow/settings.tcl

read_db $::env(FLOW_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}
set passed {}

proc fault {message} {
    global faults
    lappend faults $message
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set width   [um [$die xMax]]
set height  [um [$die yMax]]
set points  [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend corners [list [um [[$points get $i] x]] [um [[$points get $i] y]]]
}
set notch_x [expr {$width * $floorplan(notch_x)}]
set notch_y [expr {$height * $floorplan(notch_y)}]
set margin  $floorplan(core_margin)

if {abs($width / $height - $floorplan(aspect)) > 0.01} {
    fault [format "box is %.2f x %.2f um, not %.2f:1" $width $height $floorplan(aspect)]
}
# The notch corner is the one vertex inside the box
set inner {}
foreach corner $corners {
    lassign $corner x y
    if {$x > 0.1 && $x < $width - 0.1 && $y > 0.1 && $y < $height - 0.1} {
        lappend inner $corner
    }
}
if {[llength $inner] != 1 || [llength [lsort -unique $corners]] != 6} {
    fault "outline is not an L: $corners"
} else {
    lassign [lindex $inner 0] x y
    if {abs($x - $notch_x) > 0.2 || abs($y - $notch_y) > 0.2} {
        fault [format "notch corner at %.2f %.2f, not at %.2f %.2f" $x $y $notch_x $notch_y]
    }
    set notch_x $x
    set notch_y $y
}
lappend passed "outline"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the L core; fill and decap are not counted
set core_polygon [polygon_points [$block getCoreAreaPolygon]]
set core_points  [$block getCoreAreaPolygon]
set core_points  [$core_points getPoints]
set core_area    0.0
set count        [$core_points size]
for {set i 0} {$i < $count} {incr i} {
    set a [$core_points get $i]
    set b [$core_points get [expr {($i + 1) % $count}]]
    set core_area [expr {$core_area + [um [$a x]] * [um [$b y]] - [um [$b x]] * [um [$a y]]}]
}
set core_area [expr {abs($core_area) / 2.0}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
lassign $floorplan(utilization_band) low high
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.1f%% lies outside %.0f..%.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
lappend passed [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[catch {check_macros} message]} {
    fault $message
}

# Tag R0 east of its data MY, across the channel, pins facing it
set page {}
set range {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set box  [$inst getBBox]
    set spot [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$cell eq "fakeram_256x64"} {
        set name [$inst getName]
        if {![regexp {bank[^0-9]*([01])} $name -> bank] || ![regexp {way[^0-9]*([0-3])} $name -> way] \
            || ![regexp {(tag|data)} $name -> role]} {
            fault "cannot tell bank, way and role of $name"
            continue
        }
        dict set page $bank $way $role [list [$inst getOrient] $spot $name]
    } elseif {$cell eq "fakeram_32x46"} {
        lappend range [list [$inst getOrient] $spot [$inst getName]]
    }
}

foreach bank {0 1} {
    set lowest  1e9
    set highest 0
    set west    1e9
    set east    0
    foreach way {0 1 2 3} {
        if {![dict exists $page $bank $way tag] || ![dict exists $page $bank $way data]} {
            fault "bank $bank way $way lacks a tag or data macro"
            continue
        }
        lassign [dict get $page $bank $way tag] tag_orient tag_box tag_name
        lassign [dict get $page $bank $way data] data_orient data_box data_name
        if {$tag_orient ne "R0"} { fault "$tag_name is $tag_orient, not R0" }
        if {$data_orient ne "MY"} { fault "$data_name is $data_orient, not MY" }
        set channel [expr {[lindex $tag_box 0] - [lindex $data_box 2]}]
        if {abs($channel - $floorplan(channel)) > 0.1 || abs([lindex $tag_box 1] - [lindex $data_box 1]) > 0.01} {
            fault [format "bank %d way %d: tag and data do not face across a %.1f um channel (%.2f)" $bank $way $floorplan(channel) $channel]
        }
        foreach box [list $tag_box $data_box] {
            set lowest  [expr {min($lowest, [lindex $box 1])}]
            set highest [expr {max($highest, [lindex $box 3])}]
            set west    [expr {min($west, [lindex $box 0])}]
            set east    [expr {max($east, [lindex $box 2])}]
        }
    }
    if {$bank == 0 && ($west < $notch_x - $margin - 2.0 || $highest > $notch_y)} {
        fault [format "bank 0 (%.1f..%.1f, top %.1f) is not in the foot" $west $east $highest]
    }
    if {$bank == 1} {
        if {$height - $margin - $highest > 2.16} {
            fault [format "bank 1 top at %.1f um is not against the north edge" $highest]
        }
        if {$notch_x - $margin - $east < $floorplan(corridor) - 0.1} {
            fault [format "walker corridor east of bank 1 is %.1f um, under %.1f" [expr {$notch_x - $margin - $east}] $floorplan(corridor)]
        }
    }
}

if {[llength $range] != 2} {
    fault "expected 2 range SRAMs, found [llength $range]"
}
foreach entry $range {
    lassign $entry orient box name
    if {$orient ne "R0"} { fault "$name is $orient, not R0" }
    if {[lindex $box 2] > $width / 3.0} { fault "$name is not in the west third" }
}
lappend passed "macro orientations and places"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row enters a macro's halo, and no standard cell lies in a halo or in
# the notch
set halo   [expr {round($floorplan(macro_halo) * $dbu) - 1}]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
}
set notch [list [expr {round(($notch_x - $margin) * $dbu)}] [expr {round(($notch_y - $margin) * $dbu)}] \
                [$die xMax] [$die yMax] notch]

set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep [concat $blocks [list $notch]] {
        lassign $keep kx0 ky0 kx1 ky1 name
        if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
            if {[incr intruders] <= 10} {
                fault "row [$row getName] enters the keep-out of $name"
            }
        }
    }
}

# Cells are judged once they stand in rows; after global placement only the
# rows are
set rows     [$block getRows]
set row_box  [[lindex $rows 0] getBBox]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set cells    {}
set off_rows 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box yMin] - [$row_box yMin]) % $row_height || ([$box xMin] - [$row_box xMin]) % $site_width} {
        incr off_rows
    }
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {$off_rows} {
    lappend passed "keep-outs of cells not judged: $off_rows cells are not yet in rows"
    set cells {}
}
foreach keep [concat $blocks [list $notch]] {
    lassign $keep kx0 ky0 kx1 ky1 name
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1 cell_name
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            if {[incr intruders] <= 10} {
                fault "$cell_name lies in the keep-out of $name"
            }
        }
    }
}
lappend passed "keep-outs ($floorplan(macro_halo) um halo)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layers and span of each interface, along its edge
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                 [[$box getTechLayer] getName]]
}

set west_leg [expr {$notch_x - $margin}]
set groups [list \
    request   {req0_* req1_*}                                 west  $floorplan(side_layers) 0 $height \
    response  {rsp0_* rsp1_*}                                 west  $floorplan(side_layers) 0 $height \
    core      {core_clk core_rst_n}                           west  $floorplan(side_layers) [expr {0.45 * $height}] [expr {0.55 * $height}] \
    walker    {miss_* fill_*}                                 south $floorplan(top_layers)  0 $west_leg \
    inv       {inv_*}                                         north $floorplan(top_layers)  0 $west_leg \
    ring      {ring_*}                                        north $floorplan(top_layers)  0 $west_leg \
    test      {scan_en test_mode scan_in* scan_out*}          north $floorplan(top_layers)  0 $west_leg]
set placed_ports {}
foreach {group patterns edge layers from to} $groups {
    set count 0
    foreach pattern $patterns {
        foreach bterm [ports $pattern] {
            incr count
            dict set placed_ports [$bterm getName] 1
            set place [pin_place $bterm]
            if {![llength $place]} {
                fault "[$bterm getName] has no pin"
                continue
            }
            lassign $place x y layer
            set along [expr {$edge eq "west" ? $y : $x}]
            set on_edge [switch $edge {
                west  { expr {$x < 0.2} }
                south { expr {$y < 0.2} }
                north { expr {$y > $height - 0.2} }
            }]
            if {!$on_edge || $along < $from || $along > $to || $layer ni $layers} {
                fault [format "%s (%s) is at %.2f %.2f on %s, not on the %s edge from %.1f to %.1f on %s" \
                    [$bterm getName] $group $x $y $layer $edge $from $to $layers]
            }
        }
    }
    if {!$count} {
        fault "no port of the $group interface"
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_ports [$bterm getName]]} {
        fault "[$bterm getName] belongs to no interface"
    }
}

# The walker pins keep their order, miss then fill, each bus in bit order
set order {}
foreach pattern {miss_valid miss_ready miss_data* fill_valid fill_ready fill_data*} {
    set names {}
    foreach bterm [ports $pattern] {
        lappend names [$bterm getName]
    }
    foreach name [lsort -dictionary $names] {
        lappend order [lindex [pin_place [$block findBTerm $name]] 0]
    }
}
if {$order ne [lsort -real $order]} {
    fault "walker pins are out of order"
}
lappend passed "pin sides, layers and walker order"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Repair may put buffers or inverters between two links of a chain, so each
# link is followed through them to the next scan input or the scan output
proc next_links {net out_port} {
    set found {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
            lappend found port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chains    [expr {$scan(core_chains) + $scan(ring_chains)}]
set on_chain  {}
for {set index 0} {$index < $chains} {incr index} {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fault "chain $index has no scan_in or scan_out port"
        continue
    }
    set net     [$in_port getNet]
    set length  0
    set domains {}
    set last    ""
    while {1} {
        set links [next_links $net $out_port]
        if {$links eq "port"} break
        if {[llength $links] != 1} {
            fault "chain $index forks, breaks or ends early after net [$net getName] ([llength $links] links)"
            break
        }
        set next [lindex $links 0]
        if {[dict exists $on_chain [$next getName]]} {
            fault "chain $index loops at [$next getName]"
            break
        }
        dict set on_chain [$next getName] $index
        dict set domains [clock_root [[$next findITerm CLK] getNet]] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set want [expr {$index < $scan(core_chains) ? "core_clk" : "ring_clk"}]
    if {[dict keys $domains] ne [list $want]} {
        fault "chain $index spans [dict keys $domains], not $want alone"
    }
    if {$length > $scan(max_length)} {
        fault "chain $index holds $length flops, over $scan(max_length)"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fault "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend passed "chain $index: $length flops on $want"
}

# Every flop is on a chain, except the reset synchronizers
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && ![dict exists $on_chain [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
    } elseif {[regexp {^(DFF|DHL|DLL)} $cell] && !([string match DFFASRHQN* $cell] && [string match *reset* [$inst getName]])} {
        fault "flop [$inst getName] ($cell) is not a scan flop"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1..M7; M8 and M9 belong to the grid
set tech      [ord::get_db_tech]
set max_level [[$tech findLayer $floorplan(max_layer)] getRoutingLevel]
set min_level [[$tech findLayer $floorplan(min_layer)] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $max_level || [$block getMinRoutingLayer] < $min_level} {
    fault "signal routing layers [$block getMinRoutingLayer]..[$block getMaxRoutingLayer] exceed $floorplan(min_layer)..$floorplan(max_layer)"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                    fault "pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [odb::dbWire_getLayers $wire] {
            if {[$layer getRoutingLevel] > $max_level} {
                fault "net [$net getName] is routed on [$layer getName]"
            }
        }
    }
}
lappend passed "routing layers $floorplan(min_layer)..$floorplan(max_layer)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "checked $::env(FLOW_DB)"
foreach line $passed {
    puts "  $line"
}
if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAILED, [llength $faults] faults:"
    foreach line $faults {
        puts "  $line"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
