# ----------------------------------------------------------------------------
# check_walker.tcl   walker registers against the walker corridor
# ----------------------------------------------------------------------------

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/common.tcl
source $flow/settings.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set faults {}

proc fault {message} {
    global faults
    lappend faults $message
}

# ----------------------------------------------------------------------------
# Walker registers
# ----------------------------------------------------------------------------

set corridor [walker_corridor $floorplan(core_margin)]
if {![llength $corridor]} {
    puts "WALKER CHECK FAILED: the outline has no notch"
    exit 1
}
lassign [lmap value $corridor {um $value}] corridor_west corridor_low corridor_east corridor_high
set walkers [walker_registers]
set outside 0
foreach inst $walkers {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $corridor_west || [um [$box xMax]] > $corridor_east
        || [um [$box yMin]] < $corridor_low || [um [$box yMax]] > $corridor_high} {
        if {[incr outside] <= 10} {
            fault [format "walker register %s at %.1f %.1f is outside the corridor x %.1f..%.1f, y %.1f..%.1f" \
                [$inst getName] [um [$box xMin]] [um [$box yMin]] $corridor_west $corridor_east \
                $corridor_low $corridor_high]
        }
    }
}
if {[llength $walkers] < 150} {
    fault "only [llength $walkers] walker registers found"
}
if {$outside > 10} {
    fault "[expr {$outside - 10}] more walker registers are outside the corridor"
}

puts [format "checked %s: %d walker registers, %d outside x %.1f..%.1f um, y %.1f..%.1f um" $::env(FLOW_DB) \
    [llength $walkers] $outside $corridor_west $corridor_east $corridor_low $corridor_high]
if {[llength $faults]} {
    puts "WALKER CHECK FAILED, [llength $faults] faults:"
    foreach line $faults {
        puts "  $line"
    }
    exit 1
}
puts "WALKER CHECK PASSED"
