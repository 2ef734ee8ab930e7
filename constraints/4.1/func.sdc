source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk is clk passed by the clock gate every second cycle, a 500 ps pulse
# every 2 ns, and the gate has no arc from its enable, so the latency is that
# of the clock path alone
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_axi_clock_gate.u_cell/GCLK}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the macros have a typical view alone
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay -cell_check $typical_only

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set quantizer_inputs [get_ports {coef_ready dq_valid dq_data* dq_rate* dq_tag* dq_region* dq_last}]
set quantizer_outputs [get_ports {coef_valid coef_data* coef_tag* coef_region* coef_last dq_ready}]
set prediction_inputs [get_ports {res_valid res_data* res_tag* res_region* res_last desc_valid desc_data*}]
set prediction_outputs [get_ports {res_ready desc_ready}]
set reconstruction_inputs [get_ports {rec_ready cost_ready}]
set reconstruction_outputs [get_ports {rec_valid rec_data* rec_tag* rec_region* rec_last cost_valid cost_data*}]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set control_inputs [get_ports {rst_n axi_phase scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]

# quantizer
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $quantizer_inputs
set_input_delay {*}$outside -min 0 $quantizer_inputs
set_output_delay {*}$outside -max 400 $quantizer_outputs
set_output_delay {*}$outside -min 0 $quantizer_outputs

# prediction
set_input_delay {*}$outside -max 500 $prediction_inputs
set_input_delay {*}$outside -min 0 $prediction_inputs
set_output_delay {*}$outside -max 500 $prediction_outputs
set_output_delay {*}$outside -min 0 $prediction_outputs

# reconstruction and cost
set_input_delay {*}$outside -max 450 $reconstruction_inputs
set_input_delay {*}$outside -min 0 $reconstruction_inputs
set_output_delay {*}$outside -max 450 $reconstruction_outputs
set_output_delay {*}$outside -min 0 $reconstruction_outputs

# reset, phase and scan ports
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# axi4-lite
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
