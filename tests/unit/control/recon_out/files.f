rtl/rte_recon_out.sv
tests/unit/control/recon_out/rte_recon_out_tb.sv
