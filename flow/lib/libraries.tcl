# ASAP7 libraries by corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Threshold flavours
# Only LVT and RVT are read, so no level can exceed the 32% SLVT cap and no register that drives an SRAM pin is SLVT.
set threshold_flavours {R L}

# Standard cells
set corners {SS TT FF}
foreach corner $corners {
    set liberty_files($corner) {}
    foreach flavour $threshold_flavours {
        lappend liberty_files($corner) \
            $liberty_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
            $liberty_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $threshold_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Kit macros
# The kit has a typical view of each macro only, and that file stands in at every corner. A level names
# its macros in its setup, and the macro Liberty is read after the standard cells, because the first
# library sets the time unit.
foreach lef [glob -nocomplain $platform_dir/lef/fake*.lef] {
    set macro [file rootname [file tail $lef]]
    set macro_lef($macro) $lef
    set macro_liberty($macro) $liberty_dir/$macro.lib
}

# Barred cells
# The kit bars the small drives, scan flops and clock gates from mapping and repair. DFFHQx4 and DFFASRHQN
# have no scan twin, so every register maps to DFFHQN and can later be swapped to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN*}
