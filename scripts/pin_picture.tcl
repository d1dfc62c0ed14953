# ----------------------------------------------------------------------------
# pin_picture.tcl   picture of the walker pins on the notch's vertical edge
# ----------------------------------------------------------------------------

# Reads FLOW_DB and writes PICTURE: the strip of the layout along the notch's
# vertical edge, where the ECO revision places the walker pins, with the
# supply nets hidden. Stops if the outline has no notch.

source [file dirname [info script]]/../flow/common.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x ""
foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x eq ""} {
    error "pin_picture: the outline has no notch"
}
set x0 [expr {double($notch_x) / $dbu - 25.0}]
set x1 [expr {double($notch_x) / $dbu + 5.0}]
set y0 [expr {double($notch_y) / $dbu - 5.0}]
set y1 [expr {double([$die yMax]) / $dbu + 2.0}]
set pins 0
foreach bterm [$block getBTerms] {
    if {![string match miss_* [$bterm getName]] && ![string match fill_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {abs([$box xMax] - $notch_x) < $dbu} {
                incr pins
            }
        }
    }
}
puts "pin_picture: $pins walker pin shapes end on the notch edge at x [expr {double($notch_x) / $dbu}] um"
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
