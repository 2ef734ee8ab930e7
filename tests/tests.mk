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
	$(call sim_test,tests/unit/control/coef_out/files.f,rte_coef_out_tb,$(TEST_LOGS)/rte_coef_out_tb.log)
	$(call sim_test,tests/unit/control/dq_in/files.f,rte_dq_in_tb,$(TEST_LOGS)/rte_dq_in_tb.log)
	$(call sim_test,tests/unit/control/scoreboard/files.f,rte_scoreboard_tb,$(TEST_LOGS)/rte_scoreboard_tb.log)
	$(call sim_test,tests/unit/control/residual_in/files.f,rte_residual_in_tb,$(TEST_LOGS)/rte_residual_in_tb.log)
	$(call sim_test,tests/unit/control/scheduler/files.f,rte_scheduler_tb,$(TEST_LOGS)/rte_scheduler_tb.log)

# the scaling register's hold property, proved for both lanes; a task passes
# only with PASS in its status file
FORMAL_OUT := build/formal
test-formal:
	@rm -rf $(FORMAL_OUT) && mkdir -p $(FORMAL_OUT)
	@sby -f --prefix $(FORMAL_OUT)/scaling_hold tb/formal/scaling_hold.sby > $(FORMAL_OUT)/scaling_hold.log 2>&1 \
	  || { tail -n 20 $(FORMAL_OUT)/scaling_hold.log; echo "scaling_hold failed, see $(FORMAL_OUT)/scaling_hold.log"; exit 1; }
	@for task in inverse forward; do \
	  grep -q '^PASS' $(FORMAL_OUT)/scaling_hold_$$task/status \
	    || { echo "scaling_hold $$task: no PASS in $(FORMAL_OUT)/scaling_hold_$$task/status"; exit 1; }; \
	  echo "scaling_hold $$task: proved"; done

# sign-off's function checks on the RTL and the bench, coverage and mutants included
test-function:
	signoff run signoff/bullhead_rte.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function

# the same for release 1.1, on the patched copies of the RTL and the bench
test-eco-function: eco-rtl
	signoff run signoff/bullhead_rte_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff_eco_function

# the same for the 1.2 GHz grade, whose design description gives 0.833 ns
test-grade-function: grade-design
	signoff run signoff/bullhead_rte_1200.toml -j $(THREADS) --only lock,design,bench --out build/signoff_grade_function

# the same for release 3.1, on the twice-patched copies of the RTL and the bench
test-compact-eco-function: compact-eco-rtl
	signoff run signoff/bullhead_rte_compact_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff_compact_eco_function

# the same for release 4.0, on the thrice-patched RTL under the locked bench
test-lp-function: lp-rtl
	signoff run signoff/bullhead_rte_compact_lp.toml -j $(THREADS) --only lock,design,bench --out build/signoff_lp_function

# the same for release 4.1, on the RTL of 4.0 with eco/rtl_4_1.patch
test-lp41-function: lp41-rtl
	signoff run signoff/bullhead_rte_compact_lp41.toml -j $(THREADS) --only lock,design,bench --out build/signoff_lp41_function

ci-tests: test-model test-units test-formal test-function test-eco-function test-grade-function test-compact-eco-function test-lp-function \
  test-lp41-function

.PHONY: test-model test-units test-formal test-function test-eco-function test-grade-function test-compact-eco-function test-lp-function \
  test-lp41-function ci-tests

# the compact derivative's floorplan check against faults planted in copies of
# its placed DEF, each caught by its own line
FLOORPLAN_FAULTS = $(FAULTS)/floorplan
check_floorplan_compact = CHECK_DEF=$(1) $(call pnr,scripts/check_floorplan_compact.tcl)

floorplan-faults: detail_place
	@$(if $(filter compact,$(GRADE)),true,echo "floorplan faults are planted in the compact derivative: make compact-floorplan-faults"; exit 1)
	@rm -rf $(FLOORPLAN_FAULTS) && mkdir -p $(FLOORPLAN_FAULTS)
	@python3 tests/faults/compact/spare_cluster.py $(BUILD)/place/placed.def $(FLOORPLAN_FAULTS)/spare_cluster.def
	$(call expect_failure,floorplan/spare_cluster,FAIL  every point of the rows within 16 um of a spare group,\
	  $(call check_floorplan_compact,$(FLOORPLAN_FAULTS)/spare_cluster.def))
	@python3 tests/faults/compact/spare_on_chain.py $(BUILD)/place/placed.def $(FLOORPLAN_FAULTS)/spare_on_chain.def
	$(call expect_failure,floorplan/spare_on_chain,FAIL  every spare input on its group.s tie net,\
	  $(call check_floorplan_compact,$(FLOORPLAN_FAULTS)/spare_on_chain.def))
	@python3 tests/faults/compact/wide_outline.py $(BUILD)/place/placed.def $(FLOORPLAN_FAULTS)/wide_outline.def
	$(call expect_failure,floorplan/wide_outline,FAIL  die 1.24 to 1.26 wide for 1 high,\
	  $(call check_floorplan_compact,$(FLOORPLAN_FAULTS)/wide_outline.def))
	@sed -f tests/faults/compact/swapped_north_pins.sed $(BUILD)/place/placed.def > $(FLOORPLAN_FAULTS)/swapped_north_pins.def
	$(call expect_failure,floorplan/swapped_north_pins,FAIL  north pins in the quantizer.s pin order,\
	  $(call check_floorplan_compact,$(FLOORPLAN_FAULTS)/swapped_north_pins.def))
	@echo "floorplan faults: 4 planted, 4 caught"

.PHONY: floorplan-faults
