# ----------------------------------------------------------------------------
# global_place.tcl   timing-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

load_checkpoint power_grid
read_constraints $::env(FLOW_SDC)

# Weak drives and scan or gate cells are kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density 0.60
global_placement -timing_driven -routability_driven -density $density -skip_io

# ----------------------------------------------------------------------------
# Walker registers into the corridor
# ----------------------------------------------------------------------------

# The registers at the miss and fill pins stand in the walker corridor
# (Architecture, section 7), so that the ECO revision moves pins and port
# buffers only. They are moved there once the placer has placed everything
# else, in the order that the placer gave them, over the corridor's south
# 20 um (3 um kept free along the notch edge for the ECO's port buffers),
# and left to legalisation and repair. Holding them through global placement
# pulled the miss queue apart (run P12); moved afterwards they cost nothing
# at detailed placement (run P25).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [walker_corridor $floorplan(core_margin)] west low east high
set box_w   [expr {$west + round(0.5 * $dbu)}]
set box_e   [expr {$east - round(3.0 * $dbu)}]
set box_s   [expr {$low + round(2.0 * $dbu)}]
set box_n   [expr {$low + round(22.0 * $dbu)}]
set walkers [walker_registers]
set count   [llength $walkers]
foreach axis {0 1} {
    set order [lsort -integer -index 1 [lmap inst $walkers {list $inst [lindex [$inst getLocation] $axis]}]]
    set rank 0
    foreach entry $order {
        dict set place [lindex $entry 0] $axis $rank
        incr rank
    }
}
foreach inst $walkers {
    set x [expr {round($box_w + ([dict get $place $inst 0] + 0.5) / $count * ($box_e - $box_w))}]
    set y [expr {round($box_s + ([dict get $place $inst 1] + 0.5) / $count * ($box_n - $box_s))}]
    $inst setLocation $x $y
}
puts [format "walker registers: %d moved into x %.1f..%.1f um, y %.1f..%.1f um" $count \
    [expr {double($box_w) / $dbu}] [expr {double($box_e) / $dbu}] \
    [expr {double($box_s) / $dbu}] [expr {double($box_n) / $dbu}]]

# ----------------------------------------------------------------------------
# Bank copies of the fill's set index beside their loads
# ----------------------------------------------------------------------------

# Each page bank selects its victim with its own copy of the fill's set index
# and page size (the fill unit's held_set and held_way3). The placer put both
# copies together, about 60 um west of bank 0's victim registers, and bank
# 0's victim path stayed at -73.0 ps after the repair at global route (run
# N9). Each copy's flops are moved to the mean position of the pins they
# drive and left to legalisation.
set copies {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_fill_unit.held_set*} $name] || [string match {u_fill_unit.held_way3*} $name]} {
        lappend copies $inst
    }
}
foreach inst $copies {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "[$inst getName] drives no pin"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
if {[llength $copies] == 0} {
    error "no bank copy of the fill's set index found"
}
puts [format "bank copies of the set index: %d moved beside their loads" [llength $copies]]

# Every data port gets a buffer of its own beside its pin, so the block's
# input loads and output drives do not depend on the logic behind them (run
# S9 had 40 fill_data inputs that met logic directly). Clock ports and inputs
# under case analysis are left to the tree and the scan enable tree.
buffer_ports -inputs -outputs

# Synthesis leaves one tie cell of each kind, and with the port buffers its
# net reached 22 constant outputs across the block at 1.5 ns of slew (run
# S11). Every load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Slew and capacitance are repaired 10% inside the limits at placement and
# 15% on the global routes, because the extracted loads behind x1 gates came
# out above the estimates (run S9)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
# Cells are not on their rows yet, so only the grid itself is traced here
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

report_worst_slack -max
report_tns
save_checkpoint global_place
