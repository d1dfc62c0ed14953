# ----------------------------------------------------------------------------
# eco.tcl   walker pins to the notch, repair at final budgets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_common.tcl

set base_db   $::env(ECO_BASE_DB)
set pin_table [file normalize [file dirname [info script]]/../doc/walker_pins.rst]
set final     $out/final
file mkdir $final
set report [open $out/eco.rpt w]

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS, TT and FF
read_corner_libraries {ss tt ff}
read_db $base_db
set_parasitics
read_built_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The base may be the filled final database
remove_fillers

# Every instance of the base with its master and place, to count the
# change, and every signal net's pins, to find the nets whose pins the
# repair changed without moving or resizing a cell (eco_common.tcl)
set start      [record_instances $block]
set start_pins [record_net_pins $block]
set base_count [dict size $start]
puts $report [format "base_instances        %d" $base_count]

# ----------------------------------------------------------------------------
# Walker pins
# ----------------------------------------------------------------------------

# The eco rows of the pin table give, for each group in walker order, its
# first index, the bus bits, the edge, the first pin's place, the pitch and
# the layers of even and odd indices
set walker {}
set file [open $pin_table]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+eco\s+(\d+)\s+(\S+)\s+(\\-|\d+ to \d+)\s+(in|out)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(M\d)\s+(M\d)\s*$} \
            $line -> index port bits direction edge first pitch even odd]} continue
    if {$edge ne "notch_east"} {
        error "$pin_table: walker pins on edge $edge, this stage places them on notch_east only"
    }
    if {$bits eq "\\-"} {
        set names [list $port]
    } else {
        set names {}
        for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 2]} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    set offset 0
    foreach name $names {
        if {$index + $offset != [llength $walker]} {
            error "$pin_table: $name has index [expr {$index + $offset}], expected [llength $walker]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [string tolower [string range [$bterm getIoType] 0 end-3]] ne $direction} {
            error "$pin_table: $name is no [expr {$direction eq "in" ? "input" : "output"}] port"
        }
        set layer [expr {($index + $offset) % 2 ? $odd : $even}]
        lappend walker [list $name $layer [expr {$first + $offset * $pitch}]]
        incr offset
    }
}
close $file
set expected 0
foreach bterm [$block getBTerms] {
    if {[string match miss_* [$bterm getName]] || [string match fill_* [$bterm getName]]} {
        incr expected
    }
}
if {[llength $walker] != $expected} {
    error "$pin_table lists [llength $walker] walker pins, the block has $expected"
}

# The notch's inner corner is the one vertex of the outline inside its box
set die    [$block getDieArea]
set notch_x ""
foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x eq ""} {
    error "the outline has no notch"
}

# The centre of each walker pin on the base, to find the buffers that stand
# at it
set old_pin {}
foreach entry $walker {
    set box [[lindex [[$block findBTerm [lindex $entry 0]] getBPins] 0] getBBox]
    dict set old_pin [lindex $entry 0] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin ends on the notch edge and reaches inwards by the layer's minimum
# area, centred on the track nearest its place in the table
set step [$tech getManufacturingGrid]
set moved_nets {}
foreach entry $walker {
    lassign $entry name layer_name along
    set layer  [$tech findLayer $layer_name]
    set width  [$layer getWidth]
    set length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width / (2 * $step))) * 2 * $step}]
    set target [expr {round($along * $dbu)}]
    set y ""
    foreach track [[$block findTrackGrid $layer] getGridY] {
        if {$y eq "" || abs($track - $target) < abs($y - $target)} {
            set y $track
        }
    }
    if {$y - $width / 2 < $notch_y || $y + $width / 2 > [$die yMax]} {
        error "walker pin $name at y $y is off the notch edge"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$notch_x - $length}] [expr {$y - $width / 2}] $notch_x [expr {$y + $width / 2}]
    $bpin setPlacementStatus FIRM
    lappend moved_nets [$bterm getNet]
}
puts $report [format "walker_pins_moved     %d" [llength $walker]]

# The buffers that stand at a walker port's old pin move beside its new pin,
# so that no wire runs back to the old edge: the port's own buffer and the
# hold buffers that the repair after routing put between the pin and it (on
# the base of run S25, 102 walker inputs have such a chain; run X26a moved
# the first buffer only, and fill_data[8] ran from the notch to the south
# edge and back, -33.7 ps). A chain is followed from the port through
# buffers that drive or load nothing else, as far as they stand within
# 10 um of the old pin. The chain's buffers stand in a row westward from the
# notch edge, and detailed placement puts each on a free site.
proc buffer_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}
            && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
            return [$iterm getNet]
        }
    }
    return ""
}
# The cell pins that drive a net and those that it loads, as two lists
proc drivers_and_loads {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $drivers $loads]
}
proc port_buffer_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {$net ne ""} {
        lassign [drivers_and_loads $net] drivers loads
        if {$input} {
            if {[llength $loads] != 1 || [llength $drivers] != [expr {[llength $chain] ? 1 : 0}]} break
            set inst [[lindex $loads 0] getInst]
        } else {
            if {[llength $drivers] != 1 || [llength $loads] != [expr {[llength $chain] ? 1 : 0}]} break
            set inst [[lindex $drivers 0] getInst]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [buffer_net $inst $input]
    }
    return $chain
}
set buffers_moved 0
set ports_moved 0
set chain_buffers {}
set reach [expr {10 * $dbu}]
foreach entry $walker {
    set name   [lindex $entry 0]
    set bterm  [$block findBTerm $name]
    lassign [dict get $old_pin $name] old_x old_y
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {$notch_x - round($floorplan(core_margin) * $dbu)}]
    set moved_here 0
    foreach buffer [port_buffer_chain $bterm] {
        set box [$buffer getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $old_x) + abs(([$box yMin] + [$box yMax]) / 2 - $old_y) > $reach} break
        set x [expr {$x - [[$buffer getMaster] getWidth]}]
        $buffer setLocation $x [$pin yMin]
        lappend chain_buffers [$buffer getName]
        incr buffers_moved
        incr moved_here
    }
    if {$moved_here} {
        incr ports_moved
    }
}
puts $report [format "port_buffers_moved    %d" $ports_moved]
puts $report [format "chain_buffers_moved   %d" $buffers_moved]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The wire values of set_parasitics stand for the extraction, and the
# resizer stops on routes read back from the database (EST-0104), so every
# repair runs on placement estimates before the global route is rebuilt
estimate_parasitics -placement
timing_summary eco_pins_moved

# A walker input that reaches a clock gate's enable is checked against the
# gate's own clock, which leaves the root of the gated branch about 195 ps
# before the registers' clock. On the base of run S25 the logic from
# miss_ready to the miss queue's gate stood by the base's south pins, 90 um
# from the gate, behind four repeaters of the base, and run X26a read
# -78.5 ps at SS on that enable after repair. The cells of each such path
# that misses the setup margin move to the gate, and the base's repeaters
# on the path are removed, so that the long wire runs from the pin to the
# logic beside the gate and the repair buffers it.
# remove_buffers with no instance it can find removes every buffer of the
# design, so the count is checked
proc remove_path_buffers {cells} {
    if {![llength $cells]} return
    set before [llength [[ord::get_db_block] getInsts]]
    remove_buffers {*}$cells
    set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
    if {$removed != [llength $cells]} {
        error "remove_buffers removed $removed instances, not the [llength $cells] asked for"
    }
}

set gate_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "ENA"} {
            lappend gate_enables $pin
        }
    }
}
set walker_inputs {}
foreach entry $walker {
    if {[[$block findBTerm [lindex $entry 0]] getIoType] eq "INPUT"} {
        lappend walker_inputs [get_ports [lindex $entry 0]]
    }
}
set enable_cells {}
set enable_repeaters {}
foreach path [find_timing_paths -from $walker_inputs -to $gate_enables -path_delay max -corner ss \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
    set gate [sta::sta_to_db_inst [get_cells -of_objects [get_property [lindex [get_property $path points] end] pin]]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {$inst eq $gate || $name in $chain_buffers || [is_flop $inst]} continue
        if {[string match BUF* [[$inst getMaster] getName]]} {
            dict set enable_repeaters $name $cell
        } else {
            dict set enable_cells $name [list $inst $gate]
        }
    }
}
remove_path_buffers [dict values $enable_repeaters]
dict for {name entry} $enable_cells {
    lassign $entry inst gate
    $inst setLocation {*}[$gate getLocation]
}
puts $report [format "enable_cells_moved    %d" [dict size $enable_cells]]
puts $report [format "enable_repeaters_removed %d" [dict size $enable_repeaters]]

# The base's repeaters between a walker register and its old pin lead to
# the south edge, and the ECO's new wire ran back from there to the notch
# (run X26: miss_data[33] from the corridor to x 71.5, y 26.2 um and back up
# to y 153.5 um, -31.5 ps at SS on the stage's extraction). Each walker
# output's path loses the base's repeaters, and its logic moves beside the
# register that launches it, so that the repair buffers one wire from the
# register to the pin. Outputs that are tied, or whose worst path starts
# outside the walker corridor (fill_ready from the reset stage), are left.
set output_cells {}
set output_repeaters {}
lassign [walker_corridor 0] corridor_x0 corridor_y0 corridor_x1 corridor_y1
foreach entry $walker {
    set port [get_ports [lindex $entry 0]]
    if {[get_property $port direction] ne "output"} continue
    set path [find_timing_paths -to $port -path_delay max -corner ss]
    if {$path eq ""} continue
    set launch [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    lassign [$launch getLocation] launch_x launch_y
    if {$launch_x < $corridor_x0 || $launch_x > $corridor_x1 || $launch_y < $corridor_y0 || $launch_y > $corridor_y1} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {$inst eq $launch || $name in $chain_buffers || [is_flop $inst]} continue
        if {[string match BUF* [[$inst getMaster] getName]]} {
            dict set output_repeaters $name $cell
        } else {
            dict set output_cells $name [list $inst $launch]
        }
    }
}
remove_path_buffers [dict values $output_repeaters]
dict for {name entry} $output_cells {
    lassign $entry inst launch
    $inst setLocation {*}[$launch getLocation]
}
puts $report [format "output_cells_moved    %d" [dict size $output_cells]]
puts $report [format "output_repeaters_removed %d" [dict size $output_repeaters]]
estimate_parasitics -placement
timing_summary eco_paths_moved

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Every data port gets a buffer of its own beside its pin, as sign-off asks.
# The input buffering leaves a port that has one alone, but the output
# buffering adds a second (243 on a trial placement), so it runs only on a
# base with an output that a logic gate drives.
buffer_ports -inputs
set unbuffered 0
foreach port [all_outputs] {
    foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
            incr unbuffered
        }
    }
}
puts $report [format "outputs_unbuffered    %d" $unbuffered]
if {$unbuffered} {
    buffer_ports -outputs
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 10 -max_passes 5

# The repair above reads placement estimates, and it leaves slew 15% inside
# the limit on them. The wires of the nets that the ECO changes have no
# extraction behind them, and wire capacitance on the extraction lies 27 to
# 52% over the placement estimate at the 90th percentile for nets of 5 to
# 200 um (pending item rc_correlation). The walker port nets run from the
# registers in the corridor (y 77 to 98 um) to buffers beside the notch pins
# (y 101.8 to 163.9 um). So each load on a net that the ECO changed, more
# than 20 um from its driver, whose slew at SS on the estimates is over a
# third inside the limit (213 ps, 320 / 1.5), gets a buffer halfway, as the
# repair after routing does on the extraction. Nets that the ECO leaves
# alone keep the base's routes, whose slew the base's sign-off judges.
set slew_split_ps   [expr {320.0 / 1.5}]
set slew_split_um   20.0
set split_report [open $out/eco_slew_split.rpt w]
set split_index 0
# A long wire split once may leave its first half over the mark, so the
# split runs again on the new nets, up to three rounds
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [changed_nets $block $start $start_pins] on_cells pins_changed
    set split_before $split_index
    foreach net [concat $on_cells $pins_changed] {
        lassign [drivers_and_loads $net] drivers loads
        if {[llength $drivers] != 1 || [$net getSigType] eq "CLOCK"} continue
        set driver [lindex $drivers 0]
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach load $loads {
            set name [[$load getInst] getName]/[[$load getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max]
            if {![string is double -strict $slew]} {
                puts $split_report [format "round %d  %-56s no slew from the timer, left" $round $name]
                continue
            }
            lassign [$load getAvgXY] found load_x load_y
            set distance [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
            if {$slew <= $slew_split_ps || $distance <= $slew_split_um} continue
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name] \
                -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
                -buffer_name eco_slew_split_$split_index
            incr split_index
            puts $split_report [format "round %d  %-56s %6.1f ps  %5.1f um from its driver, buffer halfway" \
                                    $round $name $slew $distance]
        }
    }
    if {$split_index == $split_before} break
}
close $split_report
puts $report [format "slew_split_buffers    %d" $split_index]
estimate_parasitics -placement

# Hold is repaired with 5 ps over the SDC's uncertainty. Repaired to zero,
# the walker inputs of run X26 read -2.5 ps at FF on the stage's
# extraction; with the repair's estimates only walker input paths lie
# within 8 ps (57 endpoints). With 10 ps the ECO run X10 on the database of
# run R9 took 2,437 hold buffers, half of them on scan chain paths.
# The walker inputs' wires from the notch are new, and their hold read
# +3.3 ps at FF on the fill_data capture registers in sign-off S27e, under
# the 6 ps by which flat timing at a top can read worse. While hold is
# repaired their minimum input delay stands 6 ps lower, then the SDC's
# value is set again.
set walker_in_ports [get_ports {miss_ready fill_valid fill_data*}]
set_input_delay {*}[at_mean_arrival core_clk] -min -6 $walker_in_ports
repair_timing -hold -hold_margin 5
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $walker_in_ports
timing_summary eco_repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells kept from the base in their places are locked, so only new,
# resized and moved port buffers go to legal sites
legalize_new_cells $block $start

# Added, resized and moved instances against the base, at most 3%
set touched [count_changes $block $start $start_pins $moved_nets $report 0.03 "the ECO"]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Touched nets lose their wires; every other net keeps the base's routing.
# The global route, with the layers and settings of the base's, routes the
# nets without wires (9,793 in run X10) and the detailed router follows it
route_touched $touched $report "the ECO"
close $report

source [file dirname [info script]]/eco_attempts.tcl
