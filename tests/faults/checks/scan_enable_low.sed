# planted fault: one scan flop has its scan enable tied low, which cuts its chain in shift mode
/^ *SDFH[A-Za-z0-9_]* \\u_axi_regs\.control_enable\$/,/;/s/\.SE([^)]*)/.SE(1'b0)/
