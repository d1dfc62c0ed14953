# ----------------------------------------------------------------------------
# walker_picture.tcl   outline, macros, registers and the walker corridor of a
#                      placed database, as boxes in um for walker_picture.py
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {kind box} {
    global dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
}

set walkers {}
foreach inst [walker_registers] {
    dict set walkers [$inst getName] 1
}
set out [open $::env(BOXES) w]
puts $out [box_um die [$block getDieArea]]
puts $out [format "outline %s" [lmap value [polygon_points [$block getDieAreaPolygon]] {expr {double($value) / $dbu}}]]
set corridor [walker_corridor $floorplan(core_margin)]
puts $out [format "corridor %s" [lmap value $corridor {format %.3f [expr {double($value) / $dbu}]}]]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out [box_um macro [$inst getBBox]]
    } elseif {[dict exists $walkers [$inst getName]]} {
        puts $out [box_um walker [$inst getBBox]]
        incr count
    } elseif {[is_flop $inst]} {
        puts $out [box_um flop [$inst getBBox]]
    }
}
close $out
puts "walker_picture: $count walker registers written to $::env(BOXES)"
if {$count != [dict size $walkers]} {
    error "walker_picture: [dict size $walkers] walker registers found, $count written"
}
