# ----------------------------------------------------------------------------
# synth.tcl   Yosys synthesis of the I/O TLB to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set out      $::env(FLOW_OUT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is read first so that flops and tie cells come from it
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_32x46.lib]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN and be swapped to SDFH later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend lib_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang --top iotlb -D SYNTHESIS --ignore-assertions {*}$::env(FLOW_RTL)
hierarchy -check -top iotlb

# The reset synchronizers are the only flops with an asynchronous clear. They
# are kept as written, because the copy that gates the readys would otherwise
# be merged into the one that drives the domain's reset tree.
yosys proc
setattr -set keep 1 t:\$adff t:\$aldff

# Registers whose RTL variable carries keep are copies that split a heavy
# load, so their flops are kept from merging too
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

# The keep on the variables themselves is dropped again, so that no unused
# inverse of a kept flop survives on its wire
setattr -unset keep w:* a:keep %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is left out because it is slow at SS.
# Carry chains take the Kogge-Stone lookahead instead.
set lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top iotlb -flatten -noabc -extra-map $lookahead -run :fine
synth -top iotlb -noabc -extra-map $lookahead -run fine:
chformal -remove
delete t:\$print

# Flops are named after the register they hold, so sign-off can match them to the RTL
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 909 -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
