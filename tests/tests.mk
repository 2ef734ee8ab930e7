TEST_LOGS := build/tests

# reference model against figures from the standards
test-model:
	$(call sim_test,tests/model_check/files.f,model_check_tb,$(TEST_LOGS)/model_check.log)

# unit tests
test-units:
	$(call sim_test,tests/unit/lane/files.f,rte_lane_tb,$(TEST_LOGS)/rte_lane_tb.log)
	$(call sim_test,tests/unit/lane/files.f,rte_coef_table_tb,$(TEST_LOGS)/rte_coef_table_tb.log)
	$(call sim_test,tests/unit/control/desc_in/files.f,rte_desc_in_tb,$(TEST_LOGS)/rte_desc_in_tb.log)
	$(call sim_test,tests/unit/control/residual_banks/files.f,rte_residual_banks_tb,$(TEST_LOGS)/rte_residual_banks_tb.log)
	$(call sim_test,tests/unit/control/distortion/files.f,rte_distortion_tb,$(TEST_LOGS)/rte_distortion_tb.log)
	$(call sim_test,tests/unit/control/axi_regs/files.f,rte_axi_regs_tb,$(TEST_LOGS)/rte_axi_regs_tb.log)
	$(call sim_test,tests/unit/control/recon_out/files.f,rte_recon_out_tb,$(TEST_LOGS)/rte_recon_out_tb.log)

# sign-off's function checks on the RTL and the bench, coverage and mutants included
test-function:
	signoff run signoff/bullhead_rte.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function

ci-tests: test-model test-units test-function

.PHONY: test-model test-units test-function ci-tests
