include tools/checks.mk

CHECK_THREADS ?= 4
CHECK_SECONDS ?= 1800
CHECKS_OUT ?= build/checks/$(notdir $(BUILD))
CHECK_PYTHON := python3 -B
CHECK_RUN_PNR = timeout $(CHECK_SECONDS) $(CHECK_PNR)
CHECK_STA = timeout $(CHECK_SECONDS) sta -no_splash -exit
CHECK_RUN_SIM = timeout $(CHECK_SECONDS) $(CHECK_SIM)

# kit views and models, all three Vt flavours
MACROS := fakeram_256x64 fakeregfile_128x64
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
check_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CLOCK_GATE_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
MACRO_MODELS = $(wildcard rtl/macros/*.sv)
DESIGN_JSON ?= design.json
design_json = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(value if isinstance(value, str) else " ".join(value))')

# $(1) name, $(2) command; a check passes when the command exits 0 and the
# check's own count closes with no failure
define own_check
	@mkdir -p $(CHECKS_OUT)
	@echo "== $(1)"
	@start=$$(date +%s); status=0; \
	( $(2) ) > $(CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CHECKS_OUT)/times.txt; \
	grep -E '^(pass|FAIL|ERROR)|^$(1): ' $(CHECKS_OUT)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -Eq '^$(1): [1-9][0-9]* passed, 0 failed$$' $(CHECKS_OUT)/$(1).log; then \
	  tail -n 5 $(CHECKS_OUT)/$(1).log; echo "$(1) failed (exit $$status), see $(CHECKS_OUT)/$(1).log"; exit 1; fi
endef

# scan shift through every chain of a netlist $(1), in folder $(2)
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v

scan_shift = rm -rf $(2) && mkdir -p $(2) \
  && $(CHECK_PYTHON) checks/cell_models.py --netlist $(1) --output $(2)/cells.v $(CELL_MODELS) \
  && $(CHECK_PYTHON) checks/scan_chains.py $(1) --plusargs $(2)/chains.args \
  && $(CHECK_RUN_SIM) $(CHECK_SIM_NETLIST) $(call check_sim_tops,scan_shift_tb) checks/scan_shift_tb.sv \
     $(1) $(2)/cells.v $(MACRO_MODELS) $$(cat $(2)/chains.args)

check-scan-shift:
	$(call own_check,scan_shift,$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_OUT)/scan_shift))

# control outputs after both resets, from an unknown start, on RTL files $(1)
RESET_RTL ?= $(RTL)

reset_state = $(CHECK_RUN_SIM) $(call check_sim_tops,reset_state_tb) $(1) $(MACRO_MODELS) \
  $(addprefix $(CHECK_SIM_LIBRARY) ,$(CLOCK_GATE_MODELS)) checks/reset_state_tb.sv

check-reset-state:
	$(call own_check,reset_state,$(call reset_state,$(RESET_RTL)))

# utilization of a placed DEF $(1), at the stage that UTILIZATION_STAGE names
UTILIZATION_DEF ?= $(BUILD)/place/placed.def
UTILIZATION_STAGE ?= after detailed placement
UTILIZATION_LIMIT ?= 70

utilization = CHECK_LEFS="$(CHECK_LEFS)" UTILIZATION_DEF=$(1) UTILIZATION_STAGE="$(UTILIZATION_STAGE)" UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
  $(CHECK_RUN_PNR) checks/utilization.tcl

check-utilization:
	$(call own_check,utilization,$(call utilization,$(UTILIZATION_DEF)))

# core clock insertion delay at the slow corner, netlist $(1) and parasitics $(2)
INSERTION_NETLIST ?= $(BUILD)/final/$(DESIGN).v
INSERTION_SPEF ?= $(BUILD)/final/$(DESIGN).spef
INSERTION_SDC ?= constraints/func.sdc
INSERTION_LIMIT ?= 350

insertion_delay = INSERTION_LIBS="$(call check_libs,SS)" INSERTION_NETLIST=$(1) INSERTION_SPEF=$(2) \
  INSERTION_SDC=$(INSERTION_SDC) INSERTION_LIMIT=$(INSERTION_LIMIT) $(CHECK_RUN_PNR) checks/insertion_delay.tcl

check-insertion-delay:
	$(call own_check,insertion_delay,$(call insertion_delay,$(INSERTION_NETLIST),$(INSERTION_SPEF)))

# SLVT share of a netlist $(1)
SLVT_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SLVT_LIMIT ?= 28

slvt_share = $(CHECK_PYTHON) checks/slvt_share.py $(1) --limit $(SLVT_LIMIT) --macros $(MACROS)

check-slvt-share:
	$(call own_check,slvt_share,$(call slvt_share,$(SLVT_NETLIST)))

# idle power of a netlist $(1), in folder $(2), with the windows' figures
# passed through sed script $(3) where one is given; the workload runs once
# for its windows, then once for each window with the activity recorded from
# the window's start until a stop at its end
# the power step stays in OpenSTA, because the place and route tool gives the
# gated axi_clk tree 1.5 times the activity that the SAIF records
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_SPEF ?= $(BUILD)/final/$(DESIGN).spef
POWER_SDC ?= constraints/func.sdc
POWER_PLUSARGS ?= +test=workload
IDLE_LIMIT ?= 15
BENCH_TOP = $(call design_json,["bench"]["top"])
power_sim = $(CHECK_RUN_SIM) $(CHECK_SIM_NETLIST) $(call check_sim_tops,$(BENCH_TOP) activity_window) \
  $(filter %_pkg.sv,$(RTL)) $(call design_json,["bench"]["files"]) $(1) $(2)/cells.v \
  $(MACRO_MODELS) checks/activity_window.sv $(POWER_PLUSARGS)

# $(1) window, $(2) netlist, $(3) folder
power_window = $(call power_sim,$(2),$(3)) +stop_ns=$$$(1)_end \
    $(call check_sim_activity,$(3)/$(1).saif,$(BENCH_TOP).dut,$$$(1)_start) > $(3)/$(1).log 2>&1 \
  && grep -q '^activity window closed' $(3)/$(1).log \
  && $(CHECK_PYTHON) checks/pin_activity.py --netlist $(2) --scope $(BENCH_TOP)/dut \
     --output $(3)/$(1)_pins.saif $(3)/$(1).saif

idle_power = rm -rf $(2) && mkdir -p $(2) \
  && $(CHECK_PYTHON) checks/cell_models.py --netlist $(1) --output $(2)/cells.v $(CELL_MODELS) \
  && $(call power_sim,$(1),$(2)) > $(2)/workload.log 2>&1 \
  && grep '^BENCH PASS$$' $(2)/workload.log \
  && grep '^FIGURE' $(2)/workload.log $(if $(3),| sed -f $(3)) > $(2)/windows.txt \
  && for figure in busy_start busy_end parked_start parked_end; do \
       value=$$(sed -n "s/^FIGURE $${figure}_ns \([0-9.]*\)$$/\1/p" $(2)/windows.txt); \
       [ -n "$$value" ] || { echo "FAIL  no FIGURE $${figure}_ns in $(2)/workload.log"; exit 1; }; \
       echo "$${figure}_ns $$value"; eval "$$figure=$$value"; done \
  && $(call power_window,busy,$(1),$(2)) && $(call power_window,parked,$(1),$(2)) \
  && POWER_LIBS="$(call check_libs,TT)" POWER_NETLIST=$(1) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
     POWER_SCOPE=$(BENCH_TOP)/dut BUSY_SAIF=$(2)/busy_pins.saif PARKED_SAIF=$(2)/parked_pins.saif \
     IDLE_LIMIT=$(IDLE_LIMIT) $(CHECK_STA) checks/idle_power.tcl

check-idle-power:
	$(call own_check,idle_power,$(call idle_power,$(POWER_NETLIST),$(CHECKS_OUT)/idle_power))

# the standard-cell power of the busy window by class and by unit, the macros'
# power and accesses, and each clock gate's open share, from the activity
# that the idle-power check recorded in folder $(1)
POWER_TABLES_TITLE ?= busy window
power_tables = POWER_LIBS="$(call check_libs,TT)" POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
    POWER_SCOPE=$(BENCH_TOP)/dut POWER_SAIF=$(1)/busy_pins.saif POWER_OUTPUT=$(2)/instances.txt $(CHECK_STA) checks/power_breakdown.tcl \
  && $(CHECK_PYTHON) checks/power_tables.py --netlist $(POWER_NETLIST) --instances $(2)/instances.txt --saif $(1)/busy_pins.saif \
     --title "$(POWER_TABLES_TITLE)" --output $(2)/tables.rst --csv $(2)/tables.csv

power-tables:
	@rm -rf $(CHECKS_OUT)/power_tables && mkdir -p $(CHECKS_OUT)/power_tables
	( $(call power_tables,$(CHECKS_OUT)/idle_power,$(CHECKS_OUT)/power_tables) ) > $(CHECKS_OUT)/power_tables/tables.log 2>&1 \
	  || { tail -n 5 $(CHECKS_OUT)/power_tables/tables.log; exit 1; }
	@grep '^power_tables: ' $(CHECKS_OUT)/power_tables/tables.log

# every unit and macro access gate closed in the parked window, and each macro
# access gate open in no more busy edges than release 3.1's macro took
# accesses, on the workload in the RTL
GATE_ACCESSES ?= runs/macro_accesses_3_1.csv
gate_activity = rm -rf $(2) && mkdir -p $(2) \
  && $(CHECK_RUN_SIM) $(call check_sim_tops,$(BENCH_TOP) gate_activity) $(1) $(MACRO_MODELS) \
     $(addprefix $(CHECK_SIM_LIBRARY) ,$(CLOCK_GATE_MODELS)) $(call design_json,["bench"]["files"]) checks/gate_activity.sv \
     +test=workload > $(2)/workload.log 2>&1 \
  && $(CHECK_PYTHON) checks/gate_activity.py --period $$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])') \
     --accesses $(GATE_ACCESSES) $(2)/workload.log

check-gate-activity:
	$(call own_check,gate_activity,$(call gate_activity,$(RTL),$(CHECKS_OUT)/gate_activity))

# the tables against a power list that lacks one instance
power-tables-faults:
	@rm -rf $(FAULTS_OUT)/power_tables && mkdir -p $(FAULTS_OUT)/power_tables
	@head -n -1 $(CHECKS_OUT)/power_tables/instances.txt > $(FAULTS_OUT)/power_tables/instances.txt
	$(call own_fault,short_power_list,FAIL no clock-pin power for register,\
	  $(CHECK_PYTHON) checks/power_tables.py --netlist $(POWER_NETLIST) --instances $(FAULTS_OUT)/power_tables/instances.txt \
	    --saif $(CHECKS_OUT)/idle_power/busy_pins.saif --title fault --output $(FAULTS_OUT)/power_tables/tables.rst \
	    --csv $(FAULTS_OUT)/power_tables/tables.csv)

own-checks: check-scan-shift check-reset-state check-utilization check-insertion-delay check-slvt-share check-idle-power

# each planted fault must fail its check with the check's own message
FAULTS_OUT = $(CHECKS_OUT)/faults
FAULT_RTL = $(FAULTS_OUT)/unreset_valid

define own_fault
	@mkdir -p $(FAULTS_OUT)
	@echo "== fault $(1)"
	@if ( $(3) ) > $(FAULTS_OUT)/$(1).log 2>&1; then echo "fault $(1) was not caught"; exit 1; fi
	@grep -Eq '$(2)' $(FAULTS_OUT)/$(1).log || { tail -n 20 $(FAULTS_OUT)/$(1).log; echo "fault $(1) failed without '$(2)'"; exit 1; }
	@grep -E '$(2)' $(FAULTS_OUT)/$(1).log | head -n 3
endef

own-checks-faults:
	@rm -rf $(FAULTS_OUT) && mkdir -p $(FAULTS_OUT)
	@sed -f tests/faults/checks/scan_enable_low.sed $(SCAN_NETLIST) > $(FAULTS_OUT)/scan_enable_low.v
	$(call own_fault,scan_enable_low,chain +[0-9]+: .* pattern bits wrong,\
	  $(call scan_shift,$(FAULTS_OUT)/scan_enable_low.v,$(FAULTS_OUT)/scan_shift))
	@rm -rf $(FAULT_RTL) && mkdir -p $(FAULT_RTL)/rtl && cp $(RESET_RTL) $(FAULT_RTL)/rtl/ \
	  && patch -s -p1 -d $(FAULT_RTL) < tests/faults/checks/unreset_valid.patch
	$(call own_fault,unreset_valid,rec_valid unknown in,$(call reset_state,$(addprefix $(FAULT_RTL)/rtl/,$(notdir $(RESET_RTL)))))
	@$(CHECK_PYTHON) tests/faults/checks/short_core.py $(UTILIZATION_DEF) $(FAULTS_OUT)/short_core.def
	$(call own_fault,short_core,FAIL  utilization .* limit,$(call utilization,$(FAULTS_OUT)/short_core.def))
	@$(CHECK_PYTHON) tests/faults/checks/drop_clock_parasitics.py $(INSERTION_SPEF) $(FAULTS_OUT)/no_clock_parasitics.spef
	$(call own_fault,no_clock_parasitics,loaded nets without parasitics,\
	  $(call insertion_delay,$(INSERTION_NETLIST),$(FAULTS_OUT)/no_clock_parasitics.spef))
	@sed -f tests/faults/checks/lanes_slvt.sed $(SLVT_NETLIST) > $(FAULTS_OUT)/lanes_slvt.v
	$(call own_fault,lanes_slvt,FAIL  SLVT .* limit,$(call slvt_share,$(FAULTS_OUT)/lanes_slvt.v))
	$(call own_fault,swapped_windows,FAIL  parked at .* of full load,\
	  $(call idle_power,$(POWER_NETLIST),$(FAULTS_OUT)/idle_power,tests/faults/checks/swapped_windows.sed))
ifeq ($(GRADE),compact)
	@sed -f tests/faults/checks/used_spare.sed $(SCAN_NETLIST) > $(FAULTS_OUT)/used_spare.v
	$(call own_fault,used_spare,FAIL  1 flops on no chain$(comma) first spare_,\
	  $(CHECK_PYTHON) checks/scan_chains.py $(FAULTS_OUT)/used_spare.v --plusargs $(FAULTS_OUT)/used_spare.args)
	@echo "own checks faults: 7 planted, 7 caught"
else
	@echo "own checks faults: 6 planted, 6 caught"
endif

.PHONY: power-tables power-tables-faults check-gate-activity check-scan-shift check-reset-state check-utilization check-insertion-delay check-slvt-share check-idle-power \
	own-checks own-checks-faults
