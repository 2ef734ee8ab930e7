include tools/tools.mk
include tools/sim.mk

DESIGN := bullhead_rte
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := $(BUILD)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export THREADS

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

# clock tree, routing, the ECO on the routed database, fill
$(eval $(call layout_stage,cts,detail_place))
$(eval $(call layout_stage,cts_repair,cts))
$(eval $(call layout_stage,global_route,cts_repair))
$(eval $(call layout_stage,detail_route,global_route))
$(eval $(call layout_stage,eco,detail_route))
$(eval $(call layout_stage,final,eco))

clock: cts_repair
route: detail_route

# GDS streamed by KLayout, with the cells' own layouts and the macros as abstracts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL := $(BUILD)/final/$(DESIGN)
gds_KEY := $(call hash,$(final_KEY),scripts/stream_gds.py $(FLOW_COMMON))
$(STAMPS)/gds.$(gds_KEY): | $(STAMPS)/final.$(final_KEY)
	$(call run_stage,gds,$(KLAYOUT_PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(call setting,layer_map) \
	  $(addprefix --lef ,$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(addprefix --gds ,$(call setting,cell_gds)) --abstract '$(call setting,abstract_macros)' $(FINAL).def $(FINAL).gds)

gds: $(STAMPS)/gds.$(gds_KEY)

# hand-off views: abstract, netlist, parasitics and constraints, then a timing
# model for each corner, each in a session of its own
VIEWS := $(BUILD)/views
views_KEY := $(call hash,$(gds_KEY),flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON))
$(STAMPS)/views.$(views_KEY): | $(STAMPS)/gds.$(gds_KEY)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/constraints
	@for mode in $(call setting,modes); do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(VIEWS)/constraints/$$mode.sdc; done
	$(call run_stage,abstract,$(PNR) flow/abstract.tcl)
	$(call run_stage,timing_model_slow,CORNER=slow FLOW_CONSTRAINTS=$(VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	$(call run_stage,timing_model_typical,CORNER=typical FLOW_CONSTRAINTS=$(VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	$(call run_stage,timing_model_fast,CORNER=fast FLOW_CONSTRAINTS=$(VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	cp $(FINAL).gds $(FINAL).v $(FINAL).spef $(VIEWS)/

handoff: $(STAMPS)/views.$(views_KEY)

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
EQUIV_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
EQUIV_KEY := $(call hash,$(detail_place_KEY),scripts/remove_ports.py tools/tools.mk)
$(STAMPS)/equivalence.$(EQUIV_KEY): | $(STAMPS)/detail_place.$(detail_place_KEY)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/remove_ports.py scan_out < $(BUILD)/place/placed.v > $(EQUIV_DIR)/in/placed.v
	$(call EQUIV_JOB,$(EQUIV_DIR),in/placed.v,$(addprefix $(SYNTH_RTL)/,$(notdir $(RTL))))
	$(call run_stage,equivalence,cd $(EQUIV_DIR) && $(EQUIV))

equivalence: $(STAMPS)/equivalence.$(EQUIV_KEY)

# feed points of the supply nets for the sign-off configuration, where the chip
# grid lands on the block's M9 straps
power-sources: gds
	@SOURCE_DEF=$(FINAL).def SOURCE_PITCH=24 $(OPENROAD) scripts/power_sources.tcl | grep '^sources\.'

# every stage from synthesis to GDS, then every check of the sign-off command
SIGNOFF_JOBS ?= 4
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-floorplan own-checks || status=1; \
	exit $$status

# the sign-off command's early checks on the placed DEF
early: detail_place
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early

# a picture of the placed design
picture: detail_place
	PICTURE=runs/placed.png $(OPENROAD_VIEW) scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# a picture of the routed design
picture-routed: gds
	PICTURE=runs/routed.png PICTURE_DEF=$(FINAL).def $(OPENROAD_VIEW) scripts/routed_picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture_routed.log; exit 1; }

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

route-faults: gds
	@rm -rf $(FAULTS)/route && mkdir -p $(FAULTS)/route
	$(call expect_failure,route/macro_without_layout,no layout for 2 cells$(comma) first fakeram_256x64,\
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(call setting,layer_map) \
	  $(addprefix --lef ,$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(addprefix --gds ,$(call setting,cell_gds)) $(FINAL).def $(FAULTS)/route/macro_without_layout.gds)
	@echo "route faults: 1 planted, 1 caught"

ci-flow: synth detail_place timing check-floorplan equivalence early

ci: ci-tests ci-flow

include tests/tests.mk
include checks/checks.mk

clean-flow:
	rm -rf $(BUILD)

.PHONY: synth floorplan macros pins power scan_swap global_place scan_stitch detail_place place \
	cts cts_repair global_route detail_route eco final clock route gds handoff power-sources signoff \
	timing timing_func timing_shift check-floorplan equivalence early picture picture-routed flow-faults route-faults ci-flow ci clean-flow
