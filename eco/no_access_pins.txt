# Pins that the detailed router of the ECO stage found without an access
# point (DRT-1231) in earlier runs on the same base database, one a line.
# The stage destroys the wires of their nets before its first route attempt
# instead of losing an attempt to each; a pin met in a later run is still
# handled by the stage's own retry. Read by flow/eco.tcl.
#
# runs X18, X19 and X20, third iteration of the first attempt
u_range_tlb.entry_valid\[2\]$_SDFF_PN0_/SE
