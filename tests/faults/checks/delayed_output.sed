# planted fault: the cost stream leaves one clk cycle late, valid and record together, at the top-level ports
s/^\( *\)assign cost_valid = \(.*\);$/\1logic        cost_valid_early;\n\1logic [63:0] cost_data_early;\n\1assign cost_valid_early = \2;\n\1always_ff @(posedge clk) begin\n\1  cost_valid <= cost_valid_early \&\& rst_n;\n\1  cost_data <= cost_data_early;\n\1end/
s/^\( *\)\.cost_data\( *\)(cost_data)/\1.cost_data\2(cost_data_early)/
