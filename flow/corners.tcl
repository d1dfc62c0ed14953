# ----------------------------------------------------------------------------
# corners.tcl   slow and fast corners for the back end
# ----------------------------------------------------------------------------

# Hold is repaired and reported at FF, setup at SS, in one session. The SRAM
# views are typical only, so every corner reads the same file for them.
proc read_corner_libraries {{corners {ss ff}}} {
    global platform
    define_corners {*}$corners
    suppress_message STA 1212
    foreach corner $corners {
        set suffix [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
    }
}

proc load_corners {name} {
    global out
    read_corner_libraries
    read_db $out/$name.odb
    set_parasitics
}

# Constraints as after the tree: port budgets count from the mean arrival
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Worst setup at SS and worst hold at FF, in ps
proc timing_summary {stage} {
    global out
    set report [open $out/${stage}_timing.rpt w]
    puts $report [format "setup_wns_ss_ps   %.1f" [sta::worst_slack -max -scene ss]]
    puts $report [format "setup_tns_ss_ps   %.1f" [sta::total_negative_slack -max -scene ss]]
    puts $report [format "hold_wns_ff_ps    %.1f" [sta::worst_slack -min -scene ff]]
    puts $report [format "hold_tns_ff_ps    %.1f" [sta::total_negative_slack -min -scene ff]]
    puts $report [format "hold_wns_ss_ps    %.1f" [sta::worst_slack -min -scene ss]]
    close $report
    puts [exec cat $out/${stage}_timing.rpt]
}

# Worst setup slack over a list of pins, in ps
proc worst_pin_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Driving instance of a net, or empty
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs of the .lyt relative to the DEF's folder; from
# anywhere else the signal vias are lost with only a warning. Cells stay
# instances of the kit's GDS. The SRAMs have no layout and are left as empty
# cells, which sign-off reads as black boxes.
proc write_gds {final log} {
    global platform
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_32x46.lef
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $platform/KLayout/asap7.lyt --output $final/iotlb.lyt \
        --lef-files {*}$lefs --reference-dir $final

    set gds {}
    foreach vt {L R SL} {
        lappend gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
    }
    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    exec klayout -zz -rd design_name=iotlb -rd in_def=$final/iotlb.def -rd in_files=[join $gds " "] \
        -rd seal_file= -rd out_file=$final/iotlb.gds -rd tech_file=$final/iotlb.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1
    puts [exec cat $log]
}
