# SLVT is loaded for repair on paths that miss
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
foreach vt {L R SL} {
  foreach file {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz OA_*VT_SS_nldm_211120.lib.gz
                SEQ_*VT_SS_nldm_220123.lib SIMPLE_*VT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $file]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# synthesis maps to LVT and RVT only
set synth_libs [lsearch -all -inline -not $slow_libs *SLVT*]

# hold repair adds delay, so its cells are RVT, which leaks least
set hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# fill of all three flavours, each row's own
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# sign-off's extraction reads slews up to 5% above the router's own, so the
# routed design is repaired to 10% inside the limits
set eco_slew_margin 10
