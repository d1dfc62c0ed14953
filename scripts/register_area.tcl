# ----------------------------------------------------------------------------
# register_area.tcl   register count and area of each unit against the
#                     walker corridor
# ----------------------------------------------------------------------------

# The netlist is flat, so only registers keep the name of their unit; their
# area is a lower bound of each unit's area. Reads FLOW_DB and prints one row
# a unit, then the corridor's box and area, and the area that the miss queue's
# and fill unit's registers need at the global placer's density.

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/common.tcl
source $flow/settings.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set units {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set master [$inst getMaster]
    set unit   [lindex [split [$inst getName] .] 0]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict update units $unit row {
        if {![info exists row]} {
            set row {0 0.0}
        }
        lassign $row count sum
        set row [list [incr count] [expr {$sum + $area}]]
    }
}
if {![dict size $units]} {
    puts "REGISTER AREA FAILED: no register in $::env(FLOW_DB)"
    exit 1
}

puts [format "%-16s %9s %12s" unit registers "area (um2)"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count sum
    puts [format "%-16s %9d %12.1f" $unit $count $sum]
}

set corridor [walker_corridor $floorplan(core_margin)]
if {![llength $corridor]} {
    puts "REGISTER AREA FAILED: the outline has no notch"
    exit 1
}
lassign [lmap value $corridor {expr {double($value) / $dbu}}] west low east high
set box [expr {($east - $west) * ($high - $low)}]
puts [format "corridor x %.1f..%.1f um, y %.1f..%.1f um: %.1f um2" $west $east $low $high $box]

# The global placement stage spreads cells to a density of 0.60
set density 0.60
set walker 0.0
foreach unit {u_miss_queue u_fill_unit} {
    if {![dict exists $units $unit]} {
        puts "REGISTER AREA FAILED: no register of $unit"
        exit 1
    }
    set walker [expr {$walker + [lindex [dict get $units $unit] 1]}]
}
puts [format "miss queue and fill unit registers: %.1f um2, %.1f um2 at density %.2f, %.2f times the corridor" \
    $walker [expr {$walker / $density}] $density [expr {$walker / $density / $box}]]
