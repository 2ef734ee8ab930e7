# planted fault: a spare flop takes a signal on its data input, as a metal-only change would, and is left off the chains
/^ *SDFH[A-Za-z0-9_]* spare_g00_sdfhx1_0 /,/;/s/\.D([^)]*)/.D(rst_n)/
