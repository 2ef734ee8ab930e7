set design bullhead_rte
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set threads $::env(THREADS)

# views, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {L R} {
  foreach file {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz OA_*VT_SS_nldm_211120.lib.gz
                SEQ_*VT_SS_nldm_220123.lib SIMPLE_*VT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $file]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# fast corner, with the macros' typical views again
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set modes {func shift}

# synthesis
set rtl_dir [expr {[info exists ::env(FLOW_RTL)] ? $::env(FLOW_RTL) : "rtl"}]
set rtl_files [concat $rtl_dir/rte_pkg.sv [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] $rtl_dir/rte_pkg.sv]]
set sdc_procs_dir /opt/signoff
set clock_gate_cell ICGx2_ASAP7_75t_R
set crowded_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set no_scan_twin {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_dont_use [concat $crowded_cells $no_scan_twin SDF*]
set dont_use_cells [concat $crowded_cells $no_scan_twin ICG*]
set constraints_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]

# floorplan: the outline fixed at RTL freeze, from 54% utilization of the
# frozen netlist at 1.6 wide for 1 high
set die_width 197.424
set die_height 124.2
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# macros
set bank_master fakeram_256x64
set transpose_master fakeregfile_128x64
set macro_halo 2.0
set pin_access_phase 0.013
set abstract_macros "$bank_master|$transpose_master"

# a row piece beside a macro shorter than 14 um gets no tap, so every gap
# between a macro and the core edge or a neighbour where rows run is wider
set edge_gap 15.0
set bank_channel 15.0
set transpose_channel 15.0

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set strap_width_m5 0.12
set strap_pitch_m5 5.4
set strap_width_mesh 1.6
set strap_pitch_mesh 12.0
set macro_strap_pitch 2.16
set supply_pin_layers {M8 M9}
set stack_rows 4

# scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set max_fanout 24

# clock tree
set unit_gate_pattern *.u_clock_gate.u_cell
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_buffer_delay 25.0
# the macros ask 50 ps of hold at their inputs and have setup into them and
# hold out of them to spare, so their clocks are hung this much ahead of the
# mean arrival at their unit's registers
set macro_clock_lead 40
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set clock_trunk_length 25
set clock_sink_cluster 24
# the tree aims at four fifths of the clock slew limit, 50 ps at the registers
set clock_max_slew 62

# hold repair may use the kit's delay cells, which the crowded pattern bars
# elsewhere. One HB4xp67 gives the delay of about 2.6 BUFx2 at 1.4 times the
# area of one.
set hold_delay_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# repair after the tree. Placement estimates read hold up to 15 ps better than
# the global routes, which are repaired again, so no hold margin is kept here.
set setup_margin 10
set hold_margin 0

# repair at global route
set global_route_hold_margin 3

# routing
set routing_adjustment 0.2
set antenna_margin 10

# hold slack that the ECO keeps on the routed design. Sign-off read hold at
# most 2.3 ps below the router's own extraction, so 3 ps is kept here and at
# global route, on top of the 10 ps hold uncertainty of the constraints.
set eco_hold_margin 3

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
