# ----------------------------------------------------------------------------
# finish.tcl   fill, final views, parasitics and GDS
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners route_tune
read_built_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set final $out/final
file mkdir $final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decap added after routing can break spacing to
# the wires. The placer fills each gap with the flavor of its neighbours.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Database and DEF go out before extraction, which drops the router's patches
write_db $final/iotlb.odb
write_def $final/iotlb.def
write_verilog -remove_cells $fillers $final/iotlb.v

# ASAP7 has one set of extraction rules, so the slow and fast SPEF are the
# same extraction under each corner's name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $final/iotlb_$corner.spef
    read_spef -corner $corner $final/iotlb_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

timing_summary finish
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $out/finish_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $out/finish_hold.rpt
report_design_area

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

write_gds $final $out/finish_gds.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The grid would hide the cells, so the supply nets are left out
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final/iotlb.png
