# ----------------------------------------------------------------------------
# clock_tree.tcl   clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners place
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before their bank registers. Their clock pins leave the net here and join the
# register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[clock_root [$iterm getNet]] ne "core_clk"} {
        error "[$inst getName] is not clocked from core_clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 (set_parasitics), not at the platform's
# 51 ohm/um, so the builder does not overbuffer. Balancing levels across the
# 88 clock gates cut the violations ahead of repair by a third (setup TNS
# -12.5 to -8.1 ns, hold TNS at FF -17.1 to -12.7 ns, run C9).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# A leaf net qualifies when it reaches core_clk through buffers alone, so no
# SRAM is hung behind a clock gate
proc ungated {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Latest clock arrival at a pin, in ps
proc arrival {pin scene} {
    set latest -1e30
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* $scene *" [$path tag]]} {
            set latest [expr {max($latest, [$path arrival])}]
        }
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated $net]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $inst]
    }
}
puts "ungated register leaves: [llength $leaves]"

# Each SRAM gets a leaf buffer of its own, a sibling of the nearest register
# leaf, so it sees one buffer as the registers do. Put on the register leaf
# itself, the 25 fF pin slowed that leaf and arrived up to 200 ps late. The
# sibling stands beside that leaf's buffer and drives the wire to the SRAM
# itself: placed at the SRAM pin, its wire of up to 116 um loaded the parent
# net and made the registers of the leaves below it up to 67 ps later than
# the mean (runs C13 and C15). A parent net takes at most three SRAM buffers.
set dbu  [$block getDbUnitsPerMicron]
set hung [open $out/cts_sram_clocks.rpt w]
set index 0
set sram_buffers {}
set sram_siblings_max 3
set sram_repeat_um     20.0
array set hosted {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf x y inst
        set parent_name [[[$inst findITerm A] getNet] getName]
        if {[info exists hosted($parent_name)] && $hosted($parent_name) >= $sram_siblings_max} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf left for [[$iterm getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    incr hosted([$parent getName])
    set name   [[$iterm getInst] getName]
    lassign [$best getLocation] leaf_x leaf_y
    $iterm connect $parent
    insert_buffer -buffer_cell [[$best getMaster] getName] -net [$parent getName] \
        -load_pins [get_pins $name/clk] -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$index
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lappend sram_buffers [$other getInst]
        }
    }
    # A long wire from the sibling gets a repeater at the SRAM pin: without
    # it, C16's tag SRAMs 65 to 89 um away read 82 to 162 ps of clock slew at
    # TT on estimates, against 60 ps
    set repeated ""
    if {$best_distance > $sram_repeat_um * $dbu} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_sram_pin_$index
        set repeated " repeated"
    }
    incr index
    puts $hung [format "%-60s %-40s %6.1f um%s" $name [$best getName] [expr {double($best_distance) / $dbu}] $repeated]
}
close $hung

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
read_built_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------

# The builder's leaves under the banks' result clock gates spread ten to
# thirteen registers over up to 71 x 30 um, and their clock pins read up to
# 97 ps of slew at TT on C13's estimates against sign-off's 60 ps (103 ps at
# SS; the wires set it, so SS reads about 7% over TT). A leaf whose registers
# see more than the limit below at SS is split in two across its longer
# side: the half farther from its buffer gets a sibling buffer of the same
# master at its centre, driven from the same parent, so the number of levels
# stays the same.
set leaf_slew_limit 50.0
set split_report [open $out/cts_leaf_split.rpt w]
set split_index 0
for {set pass 0} {$pass < 3} {incr pass} {
    sta::worst_slack -max
    set splits 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            # Other loads (the builder's dummy loads, clock gates) stay
            if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
            set worst [expr {max($worst, $slew)}]
            lappend sinks $iterm
        }
        if {[llength $sinks] < 4 || $worst <= $leaf_slew_limit} continue
        set parent [[$inst findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set ordered {}
        foreach iterm $sinks {
            lappend ordered [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
        }
        set ordered [lsort -integer -index [expr {$axis - 1}] $ordered]
        set half [expr {[llength $ordered] / 2}]
        set low  [lrange $ordered 0 [expr {$half - 1}]]
        set high [lrange $ordered $half end]
        lassign [$inst getLocation] bx by
        set centre {}
        foreach group [list $low $high] {
            set sx 0
            set sy 0
            foreach row $group {
                incr sx [lindex $row 0]
                incr sy [lindex $row 1]
            }
            lappend centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        set far_low [expr {abs([lindex $centre 0 0] - $bx) + abs([lindex $centre 0 1] - $by) > \
                           abs([lindex $centre 1 0] - $bx) + abs([lindex $centre 1 1] - $by)}]
        set moved [expr {$far_low ? $low : $high}]
        lassign [lindex $centre [expr {$far_low ? 0 : 1}]] cx cy
        # Built by database edits: the resizer's insert_buffer on a net whose
        # loads were just moved leaves the parasitics inconsistent (EST-0104)
        set sibling [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_index]
        $sibling setLocation $cx $cy
        $sibling setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clknet_split_$split_index]
        $leaf setSigType CLOCK
        [$sibling findITerm A] connect $parent
        [$sibling findITerm Y] connect $leaf
        foreach row $moved {
            set iterm [lindex $row 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        incr split_index
        incr splits
        puts $split_report [format "pass %d  %-56s %2d sinks, %2d moved, slew %5.1f ps at SS" \
            $pass [$inst getName] [llength $sinks] [llength $moved] $worst]
    }
    if {!$splits} break
    estimate_parasitics -placement
}
close $split_report
puts [exec cat $out/cts_leaf_split.rpt]

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Mean SS arrival at the registers below a clock gate or leaf buffer, in ps
proc branch_arrival {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set nets   [list [[$inst findITerm $output] getNet]]
    set total  0.0
    set count  0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        # a buffer with an open output, such as the builder's dummy loads
        if {$net eq "NULL"} {
            puts "branch [$inst getName]: a buffer below it has no output net"
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                set total [expr {$total + [arrival [get_pins [$load getName]/[[$iterm getMTerm] getName]] ss]}]
                incr count
            }
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# Mean SS arrival at the core_clk registers, SRAMs apart, in ps
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[$pin instance] cell] name] in {fakeram_256x64 fakeram_32x46}} continue
        set total [expr {$total + [arrival $pin ss]}]
        incr count
    }
    return [expr {$total / $count}]
}

# The builder puts the clock gates on a tree of their own and leaves their
# branches, and its own leaves, up to 110 ps apart. A branch whose registers
# arrive early gets buffers ahead of its input until they lie within half a
# step of the mean. Late branches stay where they are: moving them up a level
# by database edits overloaded the upper nets and made the latest later still.
set branches {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branches $inst
    }
}
foreach leaf $leaves {
    lappend branches [lindex $leaf 2]
}
set branch_step   24.0
set branch_buffer BUFx4_ASAP7_75t_L
set balance [open $out/cts_branch_balance.rpt w]

set index 0
for {set pass 0} {$pass < 5} {incr pass} {
    sta::worst_slack -max
    set mean  [register_mean]
    set moves 0
    foreach inst $branches {
        set arrival [branch_arrival $inst]
        if {$arrival eq ""} continue
        set offset [expr {$arrival - $mean}]
        if {$offset >= -$branch_step / 2} continue
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins [$inst getName]/$pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_branch_$index
        incr index
        incr moves
        puts $balance [format "down %d  %-64s %6.1f ps from the mean %6.1f" $pass [$inst getName] $offset $mean]
    }
    if {!$moves} break
}
close $balance
estimate_parasitics -placement

# Each SRAM's clock then moves by its setup slack. Its buffer's input goes
# one level up, at most twice, while its read paths have less slack than its
# inputs by more than that level, and buffers at its pin delay it while its
# inputs have under 40 ps and its read paths keep more. In run S11 a tag
# SRAM's read paths missed by 26.8 ps with its clock 116 ps after the
# register mean and 30 ps to spare at its inputs. Parasitics are estimated
# after each move, because a branch wire moved up slows its whole net.
set sram_margin 40.0
set sram_report [open $out/cts_sram_clocks.rpt a]
set index 0
foreach iterm $sram_pins buffer $sram_buffers {
    set name [[$iterm getInst] getName]
    set ups  0
    for {set move 0} {$move < 6} {incr move} {
        sta::worst_slack -max
        set read   [worst_pin_slack [get_pins $name/rd_out*]]
        set input  [worst_pin_slack [get_pins -filter "direction == input && name != clk" $name/*]]
        set driver [net_driver [[$buffer findITerm A] getNet]]
        set level  1e30
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set level [expr {[arrival [get_pins [$buffer getName]/A] ss] - [arrival [get_pins [$driver getName]/A] ss]}]
        }
        if {$ups < 2 && $read < $input - $level} {
            set upper [[$driver findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $upper
            incr ups
            puts $sram_report [format "%-60s up to %-32s read %6.1f  inputs %6.1f  level %5.1f ps" \
                $name [$upper getName] $read $input $level]
        } elseif {$input < $sram_margin && $read - $input > 2 * $branch_step} {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $name/clk] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_sram_delay_$index
            incr index
            puts $sram_report [format "%-60s delayed  read %6.1f  inputs %6.1f ps" $name $read $input]
        } else {
            puts $sram_report [format "%-60s kept     read %6.1f  inputs %6.1f ps" $name $read $input]
            break
        }
        estimate_parasitics -placement
    }
}
close $sram_report
timing_summary cts_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -max_passes 5
detailed_placement
estimate_parasitics -placement

# Both corners are loaded, so hold is repaired at FF. The 10 ps over the SDC's
# uncertainty covers the capture clocks that arrived later on the extracted
# tree than estimated (run S9, request inputs).
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints {*/SI}
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary cts_tree
report_clock_skew -setup -scenes ss -digits 1 > $out/cts_skew.rpt
report_clock_skew -hold -scenes ff -digits 1 >> $out/cts_skew.rpt
report_clock_latency -scenes ss -digits 1 > $out/cts_latency.rpt
report_clock_latency -scenes ff -digits 1 >> $out/cts_latency.rpt
puts [exec cat $out/cts_skew.rpt $out/cts_latency.rpt]

# Register arrivals by clock and corner, SRAMs apart
set report [open $out/cts.rpt w]
foreach clock {core_clk ring_clk} {
    foreach scene {ss ff} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[$pin instance] cell] name] ni {fakeram_256x64 fakeram_32x46}} {
                lappend times [arrival $pin $scene]
            }
        }
        set times [lsort -real $times]
        puts $report [format "%-9s %s  registers %5d  insertion min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
            $clock $scene [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

# SRAM clock arrival against the mean of the registers
foreach scene {ss ff} {
    set mean [mean_clock_arrival core_clk $scene]
    set offsets {}
    foreach iterm $sram_pins {
        lappend offsets [expr {[arrival [get_pins [[$iterm getInst] getName]/clk] $scene] - $mean}]
    }
    set offsets [lsort -real $offsets]
    puts $report [format "core_clk  %s  SRAM arrival from the register mean %6.1f to %6.1f ps" $scene [lindex $offsets 0] [lindex $offsets end]]
}

set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
    }
}
puts $report [format "clock buffers and loads %d, cells added %d" $buffers [expr {[llength [$block getInsts]] - $cells_before}]]
close $report
puts [exec cat $out/cts.rpt]

report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out/cts_hold.rpt
report_design_area

# The mirroring follows in a session of its own (clock_tree_mirror.tcl). In
# this session its result changed from run to run on one database.
save_checkpoint cts_tree
