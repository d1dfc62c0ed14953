# ----------------------------------------------------------------------------
# clock_tree_mirror.tcl   cell mirroring after the clock tree stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners cts_tree
read_built_constraints $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------------

optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary cts
report_design_area

save_checkpoint cts
