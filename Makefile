include tools/tools.mk

DESIGN := bullhead_rte
BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := $(BUILD)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS := 8

SHELL := /bin/bash
comma := ,
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

setting = $(shell echo 'source flow/settings.tcl; puts [join $$$(1)]' | tclsh)
SLOW_LIBS := $(call setting,slow_libs)
RTL := $(call setting,rtl_files)

# a stage is redone when the content of its inputs changes, because its stamp
# is named by a hash of its scripts, settings and the stamp of the stage before
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(wildcard constraints/*.sdc tools/hooks/*.tcl)
hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
TIMES := $(BUILD)/reports/stage_times.txt

define run_stage
	@mkdir -p $(STAMPS) $(LOGS) $(dir $(TIMES))
	@rm -f $(STAMPS)/$(1).*
	@echo "== $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	$(if $(3),$(3) || { echo "$(1): no pass in $(LOGS)/$(1).log"; exit 1; };) \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TIMES)
	@touch $@
endef

# synthesis, from a copy of the RTL that the equivalence check reads too
SYNTH_RTL := $(BUILD)/synth/rtl
synth_KEY := $(call hash,synth,$(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON))
$(STAMPS)/synth.$(synth_KEY):
	@rm -rf $(SYNTH_RTL) && mkdir -p $(SYNTH_RTL) && cp $(RTL) $(SYNTH_RTL)/
	$(call run_stage,synth,FLOW_RTL=$(SYNTH_RTL) $(SYNTH) $(SYNTH_SCRIPT))

synth: $(STAMPS)/synth.$(synth_KEY)

# layout stages, each from the database of the one before
define layout_stage
$(1)_KEY := $$(call hash,$$($(2)_KEY),flow/$(1).tcl $(FLOW_COMMON))
$(STAMPS)/$(1).$$($(1)_KEY): | $(STAMPS)/$(2).$$($(2)_KEY)
	$$(call run_stage,$(1),$(PNR) flow/$(1).tcl)
$(1): $(STAMPS)/$(1).$$($(1)_KEY)
endef

$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros))
$(eval $(call layout_stage,power,pins))
$(eval $(call layout_stage,scan_swap,power))
$(eval $(call layout_stage,global_place,scan_swap))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,detail_place,scan_stitch))

place: detail_place

# placed timing at the slow corner, each mode in a session of its own
define timing_mode
timing_$(1)_KEY := $$(call hash,$$(detail_place_KEY) $(1),flow/timing.tcl $(FLOW_COMMON))
$(STAMPS)/timing_$(1).$$(timing_$(1)_KEY): | $(STAMPS)/detail_place.$$(detail_place_KEY)
	$$(call run_stage,timing_$(1),MODE=$(1) $(PNR) flow/timing.tcl)
timing_$(1): $(STAMPS)/timing_$(1).$$(timing_$(1)_KEY)
endef

$(eval $(call timing_mode,func))
$(eval $(call timing_mode,shift))

timing: timing_func timing_shift

# floorplan and scan targets held against the placed design
check_floorplan_KEY := $(call hash,$(detail_place_KEY),scripts/check_floorplan.tcl $(FLOW_COMMON))
$(STAMPS)/check_floorplan.$(check_floorplan_KEY): | $(STAMPS)/detail_place.$(detail_place_KEY)
	$(call run_stage,check_floorplan,CHECK_DEF=$(BUILD)/place/placed.def $(OPENROAD) scripts/check_floorplan.tcl,\
	  grep -q '^check_floorplan: [0-9]* passed$(comma) 0 failed$$' $(LOGS)/check_floorplan.log)

check-floorplan: $(STAMPS)/check_floorplan.$(check_floorplan_KEY)

# equivalence of the placed netlist with the RTL, run in the real folder behind
# the build link with the inputs one folder below, as the checker requires
EQUIV_DIR := $(realpath build)/flow/equivalence
EQUIV_KEY := $(call hash,$(detail_place_KEY),scripts/remove_ports.py tools/tools.mk)
$(STAMPS)/equivalence.$(EQUIV_KEY): | $(STAMPS)/detail_place.$(detail_place_KEY)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/remove_ports.py scan_out < $(BUILD)/place/placed.v > $(EQUIV_DIR)/in/placed.v
	$(call EQUIV_JOB,$(EQUIV_DIR),in/placed.v,$(addprefix $(SYNTH_RTL)/,$(notdir $(RTL))))
	$(call run_stage,equivalence,cd $(EQUIV_DIR) && $(EQUIV))

equivalence: $(STAMPS)/equivalence.$(EQUIV_KEY)

# the sign-off command's early checks on the placed DEF
early: detail_place
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/placed.def --out build/signoff_early

# a picture of the placed design
picture: detail_place
	PICTURE=runs/placed.png $(OPENROAD_VIEW) scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# each planted fault must stop the flow or the check with its own message
FAULTS := $(BUILD)/faults
define expect_failure
	@echo "== fault $(1)"
	@if ( $(3) ) > $(FAULTS)/$(1).log 2>&1; then echo "fault $(1) was not caught"; exit 1; fi
	@grep -q '$(2)' $(FAULTS)/$(1).log || { tail -n 20 $(FAULTS)/$(1).log; echo "fault $(1) failed without '$(2)'"; exit 1; }
endef

flow-faults: detail_place
	@rm -rf $(FAULTS)
	@for fault in unmatched_port unconstrained_output; do \
	  mkdir -p $(FAULTS)/$$fault/place && cp -r constraints $(FAULTS)/$$fault/ \
	  && cp $(BUILD)/place/placed.odb $(FAULTS)/$$fault/place/ \
	  && patch -s -p1 -d $(FAULTS)/$$fault < tests/faults/$$fault.patch; done
	$(call expect_failure,unmatched_port,matches nothing,\
	  FLOW_BUILD=$(FAULTS)/unmatched_port FLOW_CONSTRAINTS=$(FAULTS)/unmatched_port/constraints MODE=func $(PNR) flow/timing.tcl)
	$(call expect_failure,unconstrained_output,unconstrained endpoints,\
	  FLOW_BUILD=$(FAULTS)/unconstrained_output FLOW_CONSTRAINTS=$(FAULTS)/unconstrained_output/constraints MODE=func $(PNR) flow/timing.tcl)
	@mkdir -p $(FAULTS)/open_macro_supply/flow $(FAULTS)/open_macro_supply/floorplan
	@cp flow/power.tcl $(FAULTS)/open_macro_supply/flow/ && cp $(BUILD)/floorplan/pins.odb $(FAULTS)/open_macro_supply/floorplan/
	@patch -s -p1 -d $(FAULTS)/open_macro_supply < tests/faults/open_macro_supply.patch
	$(call expect_failure,open_macro_supply,supply net VDD is not connected,\
	  FLOW_BUILD=$(FAULTS)/open_macro_supply $(PNR) $(FAULTS)/open_macro_supply/flow/power.tcl)
	@CHECK_DEF=$(BUILD)/place/placed.def FAULT_DEF=$(FAULTS)/rotated_buffer.def $(OPENROAD) tests/faults/rotated_buffer.tcl > $(FAULTS)/rotated_buffer_make.log 2>&1
	$(call expect_failure,rotated_buffer,FAIL .*never turned by 90 degrees,\
	  CHECK_DEF=$(FAULTS)/rotated_buffer.def $(OPENROAD) scripts/check_floorplan.tcl)
	@echo "flow faults: 4 planted, 4 caught"

ci-flow: synth detail_place timing check-floorplan equivalence early

ci: ci-flow
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench

clean-flow:
	rm -rf $(BUILD)

.PHONY: synth floorplan macros pins power scan_swap global_place scan_stitch detail_place place \
	timing timing_func timing_shift check-floorplan equivalence early picture flow-faults ci-flow ci clean-flow
