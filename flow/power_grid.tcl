# ----------------------------------------------------------------------------
# power_grid.tcl   supply grid and floorplan IR drop
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

load_checkpoint floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Logic grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the logic
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Top straps, fed by the bumps. M8 and M9 carry nothing else, so they run
# everywhere at the pitch the banks need. At sign-off a 256x64 macro draws
# its Liberty power on top of the 3.5 mW of the specification, about 6.6 mW,
# so the pitch is 5 um (trial I3). M6 and M8 both run east-west, so thin M7
# straps join them; signals keep the rest of M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4 -pitch 5.0  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4 -pitch 5.0  -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The logic M5 straps cross each macro's M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# A range SRAM draws about 4 mW at sign-off in 6 x 11 um, more than the one
# logic M5 strap of each net that crosses it can carry, so it gets straps of
# its own up to M8 (trial I7). The first M5 strap stands 1.3 um in from the
# west edge, clear of the signal pins, and signals keep most of M5 to M7.
define_pdn_grid -name range_sram -voltage_domains CORE -macro -cells fakeram_32x46 \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid range_sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.380
add_pdn_stripe -grid range_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid range_sram -layer M7 -width 0.544 -spacing 0.4   -pitch 5.4  -offset 0.5
add_pdn_connect -grid range_sram -layers {M4 M5}
add_pdn_connect -grid range_sram -layers {M5 M6}
add_pdn_connect -grid range_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid range_sram -layers {M7 M8}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_checkpoint power_grid

# ----------------------------------------------------------------------------
# Floorplan IR drop
# ----------------------------------------------------------------------------

# Only the macros draw current here, at the specification's powers.
# analyze_power_grid in this build reads drops of volts on networks that its
# own write_pg_spice gives as millivolts, so the written network is solved by
# ir_solve.py instead. write_pg_spice stops (map::at) on listing the sinks,
# after the whole network is out; only the network is used.
set supply  0.63
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set corners [polygon_points [$block getDieAreaPolygon]]

# The feed points are the bumps: 16 um pads every 50 um for each rail on M9.
# Both arrays share their columns and the VSS rows lie half a pitch north of
# the VDD rows, so both rails reach the east and west edges.
set report [open $out/power_grid.rpt w]
foreach net {VDD VSS} shift [list {0.0 0.0} $grid(bump_vss_shift)] {
    set loads  $out/ir_$net.loads
    set handle [open $loads w]
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $grid(macro_mw) $cell]} continue
        set box [$inst getBBox]
        puts $handle [format "sink %.3f %.3f %.3f %.3f %.6e" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
            [expr {[dict get $grid(macro_mw) $cell] * 1e-3 / $supply}]]
    }
    set half [expr {$grid(bump_size) / 2.0}]
    set bumps 0
    set first_x [expr {fmod([lindex $grid(bump_origin) 0] + [lindex $shift 0], $grid(bump_pitch))}]
    set first_y [expr {fmod([lindex $grid(bump_origin) 1] + [lindex $shift 1], $grid(bump_pitch))}]
    for {set x $first_x} {$x * $dbu < [$die xMax]} {set x [expr {$x + $grid(bump_pitch)}]} {
        for {set y $first_y} {$y * $dbu < [$die yMax]} {set y [expr {$y + $grid(bump_pitch)}]} {
            if {[point_in_polygon [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $corners]} {
                puts $handle [format "pad %.3f %.3f %.3f %.3f" [expr {$x - $half}] [expr {$y - $half}] \
                    [expr {$x + $half}] [expr {$y + $half}]]
                incr bumps
            }
        }
    }
    close $handle

    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set network $out/grid_$net.sp
    if {[catch {write_pg_spice -net $net $network} message] && ![string match "*\* Sinks*" [exec tail -c 64 $network]]} {
        error "the $net network was not written: $message"
    }
    set result [exec python3 [file dirname [info script]]/ir_solve.py $network $loads M9 $dbu $supply $out/ir_$net.csv]
    puts $result
    regexp {worst drop ([0-9.]+) mV \(([0-9.]+)%\)} $result -> millivolts percent
    puts $report [format "ir_drop_%s_pct   %.2f   (%.1f mV, %d bumps)" $net $percent $millivolts $bumps]
    if {$percent > $grid(ir_spread_pct)} {
        puts $report "  over $grid(ir_spread_pct)%: spread the bank rows (bank_row_gap)"
    }
}
close $report
puts [exec cat $out/power_grid.rpt]
