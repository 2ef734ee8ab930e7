# the block's clock pin, reached without a tree
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# outside registers, clocked like the reference pin of the block's port budgets
create_clock -name clk_outside -period 1000
set_clock_latency -max $::outside_late(clk) [get_clocks clk_outside]
set_clock_latency -min $::outside_early(clk) [get_clocks clk_outside]

# the chip's AXI4-Lite clock, divided from the source of clk and rising with
# every second edge of it, as axi_phase marks
create_clock -name axi_clk_outside -period 2000 -waveform {0 500}
set_clock_latency -max $::outside_late(axi_clk) [get_clocks axi_clk_outside]
set_clock_latency -min $::outside_early(axi_clk) [get_clocks axi_clk_outside]

# the model times the AXI4-Lite ports against clk, so the chip's 2 ns transfers
# need two clk cycles, launched and captured on the edges where axi_clk rises
set_multicycle_path -setup 2 -end -from [get_clocks axi_clk_outside] -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_clocks axi_clk_outside] -to [get_clocks clk]
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to [get_clocks axi_clk_outside]
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to [get_clocks axi_clk_outside]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation, which the model's delay arcs leave to the level above
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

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
set_input_delay -clock clk_outside -max 400 $quantizer_inputs
set_input_delay -clock clk_outside -min 0 $quantizer_inputs
set_output_delay -clock clk_outside -max 400 $quantizer_outputs
set_output_delay -clock clk_outside -min 0 $quantizer_outputs

# prediction
set_input_delay -clock clk_outside -max 500 $prediction_inputs
set_input_delay -clock clk_outside -min 0 $prediction_inputs
set_output_delay -clock clk_outside -max 500 $prediction_outputs
set_output_delay -clock clk_outside -min 0 $prediction_outputs

# reconstruction and cost
set_input_delay -clock clk_outside -max 450 $reconstruction_inputs
set_input_delay -clock clk_outside -min 0 $reconstruction_inputs
set_output_delay -clock clk_outside -max 450 $reconstruction_outputs
set_output_delay -clock clk_outside -min 0 $reconstruction_outputs

# reset, phase and scan ports
set_input_delay -clock clk_outside -max 500 $control_inputs
set_input_delay -clock clk_outside -min 0 $control_inputs
set_output_delay -clock clk_outside -max 500 $control_outputs
set_output_delay -clock clk_outside -min 0 $control_outputs

# axi4-lite
set_input_delay -clock axi_clk_outside -max 1100 $axi_inputs
set_input_delay -clock axi_clk_outside -min 0 $axi_inputs
set_output_delay -clock axi_clk_outside -max 1100 $axi_outputs
set_output_delay -clock axi_clk_outside -min 0 $axi_outputs
