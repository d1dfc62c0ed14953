# Pins that the detailed router of the ECO stage found without an access
# point (DRT-1231) in earlier runs, one a line.
# The stage destroys the wires of their nets before its first route attempt
# instead of losing an attempt to each; a pin met in a later run is still
# handled by the stage's own retry. Read by flow/eco_attempts.tcl.
#
# runs X18, X19 and X20 on the release 1.0 base, third iteration of the
# first attempt; the pin stands in the base of release 1.1 too
u_range_tlb.entry_valid\[2\]$_SDFF_PN0_/SE
