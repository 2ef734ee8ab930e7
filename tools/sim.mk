# simulation of the project's own tests; a test passes when the simulator
# exits 0 and the last line counts no failure
SIM := poppy sim
SIM_THREADS := 1

# $(1) file list, $(2) top module, $(3) log
define sim_test
	@mkdir -p $(dir $(3))
	@$(SIM) -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) > $(3) 2>&1 || { tail -n 20 $(3); echo "$(2) failed, see $(3)"; exit 1; }
	@tail -n 1 $(3) | grep -Eq '^([a-z_]+: )?[0-9]+ passed, 0 failed' || { tail -n 20 $(3); echo "$(2): no passing count in $(3)"; exit 1; }
	@echo "$(2): $$(tail -n 1 $(3))"
endef
