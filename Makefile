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

# a derivative of release 1.1 is built by make grade-TARGET (the 1.2 GHz grade,
# GRADE=1200) or make compact-TARGET (the compact derivative, GRADE=compact),
# into its own folder, from the patched RTL of release 1.1, with its own
# settings. Its stages run the 1.0 scripts through flow/GRADE/stage.tcl, which
# reads the derivative's settings after 1.0's, or its own script where it has
# one. The grade has its own constraints; the compact derivative keeps 1.0's.
GRADE ?=
# release 4.1 is built by the same make as 4.0, with LP_RELEASE=4.1
LP_RELEASE ?= 4.0
LP41 := $(and $(filter lp,$(GRADE)),$(filter 4.1,$(LP_RELEASE)))
DERIVATIVE := $(if $(filter 1200,$(GRADE)),grade,$(if $(filter lp,$(GRADE)),compact_lp$(if $(LP41),41),$(GRADE)))
RELEASE := $(if $(filter 1200,$(GRADE)),2.0,$(if $(filter compact,$(GRADE)),3.0,$(if $(filter lp,$(GRADE)),$(LP_RELEASE))))
CONSTRAINTS_DIR := constraints$(if $(filter 1200,$(GRADE)),/$(GRADE))$(if $(LP41),/4.1)
ifneq ($(GRADE),)
ECO_BUILD ?= $(patsubst %/$(DERIVATIVE),%/eco,$(BUILD))
BASE_BUILD ?= $(patsubst %/$(DERIVATIVE),%/flow,$(BUILD))
GRADE_RTL ?= $(if $(filter lp,$(GRADE)),$(BUILD),$(ECO_BUILD))/rtl
export FLOW_CONSTRAINTS := $(CONSTRAINTS_DIR)
export FLOW_RTL := $(GRADE_RTL)
SYNTH_SCRIPT := tools/synth_$(GRADE).tcl
endif
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(GRADE),_$(if $(filter lp,$(GRADE)),compact_)$(GRADE)$(if $(LP41),41)).toml
SIGNOFF_VARS := $(if $(GRADE),-D build=$(BASE_BUILD) -D eco=$(ECO_BUILD) -D $(DERIVATIVE)=$(BUILD))
ifeq ($(GRADE),1200)
DESIGN_JSON := $(BUILD)/design.json
POWER_SDC := $(CONSTRAINTS_DIR)/func.sdc
INSERTION_SDC := $(CONSTRAINTS_DIR)/func.sdc
POWER_PLUSARGS := +test=workload +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
endif
ifeq ($(GRADE),compact)
DESIGN_JSON := $(ECO_BUILD)/design.json
endif
ifeq ($(GRADE),lp)
DESIGN_JSON := $(BUILD)/design.json
LOCKSTEP_REF := $(COMPACT_ECO_BUILD)/rtl
LOCKSTEP_NEW := $(BUILD)/rtl
LOCKSTEP_TB := $(COMPACT_ECO_BUILD)/tb
LOCKSTEP_OUT := build/checks/$(notdir $(BUILD))/lockstep
SIGNOFF_VARS += -D compact=$(COMPACT_BUILD) -D compact_eco=$(COMPACT_ECO_BUILD)
endif
ifneq ($(LP41),)
LOCKSTEP_REF := $(LP_BUILD)/rtl
SIGNOFF_VARS += -D compact_lp=$(LP_BUILD)
endif
pnr = $(if $(GRADE),FLOW_STAGE=$(1) $(PNR) flow/$(GRADE)/stage.tcl,$(PNR) $(1))
view = $(if $(GRADE),FLOW_STAGE=$(1) $(OPENROAD_VIEW) flow/$(GRADE)/stage.tcl,$(OPENROAD_VIEW) $(1))
stage_script = $(or $(if $(GRADE),$(wildcard flow/$(GRADE)/$(1).tcl)),$(if $(filter lp,$(GRADE)),$(wildcard flow/compact/$(1).tcl)),flow/$(1).tcl)

setting = $(shell echo 'source flow/settings.tcl; $(if $(filter lp,$(GRADE)),source flow/compact/settings.tcl; )$(if $(GRADE),source flow/$(GRADE)/settings.tcl; )puts [join $$$(1)]' | tclsh)
SLOW_LIBS := $(call setting,slow_libs)
RTL := $(call setting,rtl_files)

# a stage is redone when the content of its inputs changes, because its stamp
# is named by a hash of its scripts, settings and the stamp of the stage before
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(wildcard constraints/*.sdc tools/hooks/*.tcl) \
  $(if $(GRADE),$(wildcard flow/$(GRADE)/*.tcl $(CONSTRAINTS_DIR)/*.sdc)) $(if $(filter lp,$(GRADE)),$(wildcard flow/compact/*.tcl flow/1200/eco.tcl))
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
	$$(call run_stage,$(1),$$(call pnr,$$(call stage_script,$(1))))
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
$(eval $(call layout_stage,scan_order,cts))
$(eval $(call layout_stage,cts_repair,scan_order))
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
# model for each corner, each in a session of its own. The abstract and the
# models are committed in views/ with a first line that names their source, so
# that the built and the committed files are equal.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
views_KEY := $(call hash,$(gds_KEY),Makefile flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON))
$(STAMPS)/views.$(views_KEY): | $(STAMPS)/gds.$(gds_KEY)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/constraints
	@for mode in $(call setting,modes); do grep -v '^set_driving_cell' $(CONSTRAINTS_DIR)/$$mode.sdc > $(VIEWS)/constraints/$$mode.sdc; done
	$(call run_stage,abstract,$(call pnr,flow/abstract.tcl))
	@sed -i -e '1i # generated by make handoff from flow/abstract.tcl and the routed database; do not edit' \
	  -e '/^# generated-by:/d' $(VIEWS)/$(DESIGN).lef
	$(call run_stage,timing_model_slow,CORNER=slow FLOW_CONSTRAINTS=$(VIEWS)/constraints $(call pnr,flow/timing_model.tcl))
	$(call run_stage,timing_model_typical,CORNER=typical FLOW_CONSTRAINTS=$(VIEWS)/constraints $(call pnr,flow/timing_model.tcl))
	$(call run_stage,timing_model_fast,CORNER=fast FLOW_CONSTRAINTS=$(VIEWS)/constraints $(call pnr,flow/timing_model.tcl))
	@for corner in $(VIEW_CORNERS); do \
	  sed -i -e "1i /* generated by make handoff from flow/timing_model.tcl and the routed database, $$corner corner; do not edit */" \
	    -e '\|^/\* generated-by:.*\*/$$|d' $(VIEWS)/$(DESIGN)_$$corner.lib; done
	cp $(FINAL).gds $(FINAL).v $(VIEWS)/
	cp $(FINAL).spef $(VIEWS)/$(DESIGN).all_corners.spef

handoff: $(STAMPS)/views.$(views_KEY)

# the committed abstract and models, renewed from a build
VIEWS_COMMITTED := views$(if $(RELEASE),/$(RELEASE))
views: handoff
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS)/$(DESIGN).lef $(addprefix $(VIEWS)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(VIEWS_COMMITTED)/

# each corner's model in a wrapper against the flat routed block, port group by
# port group; a gap over VIEWS_BOUND ps fails
VIEWS_BOUND := 2
VIEWS_MODELS ?= $(VIEWS)
VIEWS_OUT ?= $(BUILD)/check_views
check_views = rm -rf $(2) && mkdir -p $(2) && for corner in $(VIEW_CORNERS); do \
    CORNER=$$corner PORT_SLACK_VIEW=flat PORT_SLACK_OUTPUT=$(2)/flat_$$corner.txt PORT_SLACK_DB=$(FINAL).odb \
      PORT_SLACK_SPEF=$(FINAL).spef $(call pnr,scripts/port_slack.tcl) > $(2)/flat_$$corner.log 2>&1 \
    && CORNER=$$corner PORT_SLACK_VIEW=model PORT_SLACK_OUTPUT=$(2)/model_$$corner.txt PORT_SLACK_FLAT=$(2)/flat_$$corner.txt \
      PORT_SLACK_MODEL=$(1)/$(DESIGN)_$$corner.lib $(call pnr,scripts/port_slack.tcl) > $(2)/model_$$corner.log 2>&1 \
    || { tail -n 5 $(2)/*_$$corner.log; exit 1; }; done \
  && tclsh scripts/compare_views.tcl $(2) $(VIEWS_BOUND)

check-views: handoff
	$(call own_check,check_views,$(call check_views,$(VIEWS_MODELS),$(VIEWS_OUT)))

# the abstract against the pin map, the netlist and the feed points
check_lef = CHECK_LEF=$(1) CHECK_NETLIST=$(VIEWS)/$(DESIGN).v CHECK_SOURCES=$(SIGNOFF_CONFIG) $(call pnr,scripts/check_lef.tcl)

check-lef: handoff
	$(call own_check,check_lef,$(call check_lef,$(VIEWS)/$(DESIGN).lef))
ifeq ($(GRADE),1200)
	cmp <(sed -n '/^  PIN /,/^  END /p' views/$(DESIGN).lef) <(sed -n '/^  PIN /,/^  END /p' $(VIEWS)/$(DESIGN).lef) \
	  && echo "the pins and supply shapes of the grade's abstract are those of 1.0"
endif
ifeq ($(GRADE),lp)
	cmp <(sed -n '/^  PIN /,/^  END /p' views/3.0/$(DESIGN).lef) <(sed -n '/^  PIN /,/^  END /p' $(VIEWS)/$(DESIGN).lef) \
	  && echo "the pins and supply shapes of the abstract of $(RELEASE) are those of 3.0"
endif

# each planted fault must fail its check with the check's own message
views-faults: handoff
	@rm -rf $(FAULTS)/views && mkdir -p $(FAULTS)/views/models
	@cp $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_typical.lib $(FAULTS)/views/models/
	@sed 's/^library (bullhead_rte_slow)/library (bullhead_rte_fast)/' $(VIEWS)/$(DESIGN)_slow.lib > $(FAULTS)/views/models/$(DESIGN)_fast.lib
	$(call expect_failure,views/slow_model_as_fast,FAIL  fast .* bound $(VIEWS_BOUND) ps,\
	  $(call check_views,$(FAULTS)/views/models,$(FAULTS)/views/slow_model_as_fast))
	@sed -f tests/faults/views/swapped_north_pins.sed $(VIEWS)/$(DESIGN).lef > $(FAULTS)/views/swapped_north_pins.lef
	$(call expect_failure,views/swapped_north_pins,FAIL  263 coefficient pins in the quantizer.s order,\
	  $(call check_lef,$(FAULTS)/views/swapped_north_pins.lef))
	@sed -f tests/faults/views/covered_straps.sed $(VIEWS)/$(DESIGN).lef > $(FAULTS)/views/covered_straps.lef
	$(call expect_failure,views/covered_straps,FAIL  no obstruction over the VDD straps,\
	  $(call check_lef,$(FAULTS)/views/covered_straps.lef))
	@echo "views faults: 3 planted, 3 caught"

# placed timing at the slow corner, each mode in a session of its own
define timing_mode
timing_$(1)_KEY := $$(call hash,$$(detail_place_KEY) $(1),flow/timing.tcl $(FLOW_COMMON))
$(STAMPS)/timing_$(1).$$(timing_$(1)_KEY): | $(STAMPS)/detail_place.$$(detail_place_KEY)
	$$(call run_stage,timing_$(1),MODE=$(1) $$(call pnr,flow/timing.tcl))
timing_$(1): $(STAMPS)/timing_$(1).$$(timing_$(1)_KEY)
endef

$(eval $(call timing_mode,func))
$(eval $(call timing_mode,shift))

timing: timing_func timing_shift

# floorplan and scan targets held against the placed design
# (the compact derivative's outline, pins and spare cells have a check of their own)
FLOORPLAN_CHECK := scripts/check_floorplan$(if $(filter compact lp,$(GRADE)),_compact).tcl
check_floorplan_KEY := $(call hash,$(detail_place_KEY),$(FLOORPLAN_CHECK) $(FLOW_COMMON))
$(STAMPS)/check_floorplan.$(check_floorplan_KEY): | $(STAMPS)/detail_place.$(detail_place_KEY)
	$(call run_stage,check_floorplan,CHECK_DEF=$(BUILD)/place/placed.def $(call pnr,$(FLOORPLAN_CHECK)),\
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

# the same proof for the final netlist, with its clock tree, hold buffers and
# spare cells
FINAL_EQUIV_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/final_equivalence
FINAL_EQUIV_KEY := $(call hash,$(final_KEY),scripts/remove_ports.py tools/tools.mk)
$(STAMPS)/final_equivalence.$(FINAL_EQUIV_KEY): | $(STAMPS)/final.$(final_KEY)
	@rm -rf $(FINAL_EQUIV_DIR) && mkdir -p $(FINAL_EQUIV_DIR)/in
	python3 scripts/remove_ports.py scan_out < $(FINAL).v > $(FINAL_EQUIV_DIR)/in/final.v
	$(call EQUIV_JOB,$(FINAL_EQUIV_DIR),in/final.v,$(addprefix $(SYNTH_RTL)/,$(notdir $(RTL))))
	$(call run_stage,final_equivalence,cd $(FINAL_EQUIV_DIR) && $(EQUIV))

final-equivalence: $(STAMPS)/final_equivalence.$(FINAL_EQUIV_KEY)

# feed points of the supply nets for the sign-off configuration, where the chip
# grid lands on the block's M9 straps
power-sources: gds
	@SOURCE_DEF=$(FINAL).def SOURCE_PITCH=24 $(call pnr,scripts/power_sources.tcl) | grep '^sources\.'

# release 1.1: the engineering change on the routed 1.0 database. The patches
# in eco/ are applied to copies of the RTL, the testbench and design.json, and
# the patched RTL is synthesized for the equivalence checks only.
ECO_BUILD ?= $(patsubst %/flow,%/eco,$(BUILD))
ECO_PATCHES := eco/rtl.patch eco/testbench.patch
ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN)
ECO_RTL = $(filter-out %/rte_pkg.sv,$(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL))))

eco_rtl_KEY := $(call hash,eco_rtl $(ECO_BUILD),$(ECO_PATCHES) $(RTL) design.json $(wildcard tb/*.sv tb/*.f))
$(STAMPS)/eco_rtl.$(eco_rtl_KEY):
	@mkdir -p $(STAMPS) && rm -f $(STAMPS)/eco_rtl.*
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb && mkdir -p $(ECO_BUILD)
	cp -r rtl tb design.json $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD) < $$patch; done
	sed -i -e 's|"rtl/|"$(ECO_BUILD)/rtl/|' -e 's|"tb/|"$(ECO_BUILD)/tb/|' $(ECO_BUILD)/design.json
	@touch $@

eco-rtl: $(STAMPS)/eco_rtl.$(eco_rtl_KEY)

eco_synth_KEY := $(call hash,$(eco_rtl_KEY),$(SYNTH_SCRIPT) $(FLOW_COMMON))
$(STAMPS)/eco_synth.$(eco_synth_KEY): | $(STAMPS)/eco_rtl.$(eco_rtl_KEY)
	$(call run_stage,eco_synth,FLOW_BUILD=$(ECO_BUILD) FLOW_RTL=$(ECO_BUILD)/rtl $(SYNTH) $(SYNTH_SCRIPT))

eco-synth: $(STAMPS)/eco_synth.$(eco_synth_KEY)

# the netlist change, placed and routed on a copy of the final 1.0 database
eco_functional_KEY := $(call hash,$(final_KEY) $(ECO_BUILD),flow/eco_functional.tcl $(FLOW_COMMON))
$(STAMPS)/eco_functional.$(eco_functional_KEY): | $(STAMPS)/final.$(final_KEY)
	@rm -rf $(ECO_BUILD)/start $(ECO_BUILD)/final $(ECO_BUILD)/route $(ECO_BUILD)/place && mkdir -p $(ECO_BUILD)/start
	cp $(FINAL).odb $(FINAL).spef $(ECO_BUILD)/start/
	$(call run_stage,eco_functional,FLOW_BUILD=$(ECO_BUILD) $(PNR) flow/eco_functional.tcl)

eco-functional: $(STAMPS)/eco_functional.$(eco_functional_KEY)

eco_gds_KEY := $(call hash,$(eco_functional_KEY),scripts/stream_gds.py $(FLOW_COMMON))
$(STAMPS)/eco_gds.$(eco_gds_KEY): | $(STAMPS)/eco_functional.$(eco_functional_KEY)
	$(call run_stage,eco_gds,$(KLAYOUT_PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(call setting,layer_map) \
	  $(addprefix --lef ,$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(addprefix --gds ,$(call setting,cell_gds)) --abstract '$(call setting,abstract_macros)' $(ECO_FINAL).def $(ECO_FINAL).gds)

eco-gds: $(STAMPS)/eco_gds.$(eco_gds_KEY)

# hand-off views of release 1.1, as for 1.0, committed in views/1.1
ECO_VIEWS := $(ECO_BUILD)/views
eco_views_KEY := $(call hash,$(eco_gds_KEY),Makefile flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON))
$(STAMPS)/eco_views.$(eco_views_KEY): | $(STAMPS)/eco_gds.$(eco_gds_KEY) $(STAMPS)/eco_synth.$(eco_synth_KEY)
	@rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)/constraints
	@for mode in $(call setting,modes); do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(ECO_VIEWS)/constraints/$$mode.sdc; done
	$(call run_stage,eco_abstract,FLOW_BUILD=$(ECO_BUILD) $(PNR) flow/abstract.tcl)
	@sed -i -e '1i # generated by make eco-handoff from flow/abstract.tcl and the routed database; do not edit' \
	  -e '/^# generated-by:/d' $(ECO_VIEWS)/$(DESIGN).lef
	$(call run_stage,eco_timing_model_slow,FLOW_BUILD=$(ECO_BUILD) CORNER=slow FLOW_CONSTRAINTS=$(ECO_VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	$(call run_stage,eco_timing_model_typical,FLOW_BUILD=$(ECO_BUILD) CORNER=typical FLOW_CONSTRAINTS=$(ECO_VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	$(call run_stage,eco_timing_model_fast,FLOW_BUILD=$(ECO_BUILD) CORNER=fast FLOW_CONSTRAINTS=$(ECO_VIEWS)/constraints $(PNR) flow/timing_model.tcl)
	@for corner in $(VIEW_CORNERS); do \
	  sed -i -e "1i /* generated by make eco-handoff from flow/timing_model.tcl and the routed database, $$corner corner; do not edit */" \
	    -e '\|^/\* generated-by:.*\*/$$|d' $(ECO_VIEWS)/$(DESIGN)_$$corner.lib; done
	cp $(ECO_FINAL).gds $(ECO_FINAL).v $(ECO_VIEWS)/
	cp $(ECO_FINAL).spef $(ECO_VIEWS)/$(DESIGN).all_corners.spef

eco-handoff: $(STAMPS)/eco_views.$(eco_views_KEY)

eco-views: eco-handoff
	mkdir -p views/1.1
	cp $(ECO_VIEWS)/$(DESIGN).lef $(addprefix $(ECO_VIEWS)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))) views/1.1/

# the checks of the views, the floorplan check and the own checks, on the
# layout of release 1.1
eco-check-views eco-check-lef: FINAL := $(ECO_FINAL)
eco-check-views eco-check-lef: VIEWS := $(ECO_VIEWS)
eco-check-views eco-check-lef: CHECKS_OUT := build/checks/eco

eco-check-views: eco-handoff
	$(call own_check,check_views,$(call check_views,$(ECO_VIEWS),$(ECO_BUILD)/check_views))

eco-check-lef: eco-handoff
	$(call own_check,check_lef,$(call check_lef,$(ECO_VIEWS)/$(DESIGN).lef))
	cmp <(tail -n +2 views/bullhead_rte.lef) <(tail -n +2 views/1.1/bullhead_rte.lef) && echo "the abstract of 1.1 is that of 1.0 below its first line"

eco_check_floorplan_KEY := $(call hash,$(eco_functional_KEY),scripts/check_floorplan.tcl $(FLOW_COMMON))
$(STAMPS)/eco_check_floorplan.$(eco_check_floorplan_KEY): | $(STAMPS)/eco_functional.$(eco_functional_KEY)
	$(call run_stage,eco_check_floorplan,CHECK_DEF=$(ECO_BUILD)/place/placed.def $(PNR) scripts/check_floorplan.tcl,\
	  grep -q '^check_floorplan: [0-9]* passed$(comma) 0 failed$$' $(LOGS)/eco_check_floorplan.log)

eco-check-floorplan: $(STAMPS)/eco_check_floorplan.$(eco_check_floorplan_KEY)

eco-own-checks: eco-functional eco-rtl
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json \
	  RESET_RTL="$(ECO_BUILD)/rtl/rte_pkg.sv $(ECO_RTL)" RTL="$(ECO_BUILD)/rtl/rte_pkg.sv $(ECO_RTL)" \
	  UTILIZATION_STAGE="of the changed final layout, clock tree and hold buffers included" own-checks

# equivalence of the changed netlist with the patched RTL, in two steps: the
# patched synthesis against the RTL, with the hints of that synthesis, then the
# changed netlist against that synthesis. The changed netlist keeps the names
# and structure of the 1.0 synthesis, which the hints of neither synthesis
# reach from the patched RTL.
ECO_EQUIV_DIR := $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))/equivalence
eco_equivalence_KEY := $(call hash,$(eco_functional_KEY) $(eco_synth_KEY),scripts/remove_ports.py tools/tools.mk)
$(STAMPS)/eco_equivalence.$(eco_equivalence_KEY): | $(STAMPS)/eco_functional.$(eco_functional_KEY) $(STAMPS)/eco_synth.$(eco_synth_KEY)
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/synthesis/in $(ECO_EQUIV_DIR)/change/in
	python3 scripts/remove_ports.py scan_out < $(ECO_BUILD)/synth/$(DESIGN).v > $(ECO_EQUIV_DIR)/synthesis/in/synthesis.v
	$(call EQUIV_JOB,$(ECO_EQUIV_DIR)/synthesis,in/synthesis.v,$(ECO_BUILD)/rtl/rte_pkg.sv $(ECO_RTL),$(ECO_BUILD))
	$(call run_stage,eco_equivalence_synthesis,cd $(ECO_EQUIV_DIR)/synthesis && $(EQUIV))
	python3 scripts/remove_ports.py scan_out < $(ECO_FINAL).v > $(ECO_EQUIV_DIR)/change/in/changed.v
	cp $(ECO_EQUIV_DIR)/synthesis/in/synthesis.v $(ECO_EQUIV_DIR)/synthesis/in/reference.v.boxes $(ECO_EQUIV_DIR)/change/in/
	$(call EQUIV_NETLIST_JOB,$(ECO_EQUIV_DIR)/change,in/changed.v,in/synthesis.v,in/reference.v.boxes)
	$(call run_stage,eco_equivalence,cd $(ECO_EQUIV_DIR)/change && $(EQUIV))

eco-equivalence: $(STAMPS)/eco_equivalence.$(eco_equivalence_KEY)


# every stage from synthesis to GDS, then every check of the sign-off command;
# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_START := $(shell date +%s)

# one sign-off run of each release, its output in build/flow/signoff_RELEASE.log
signoff_run_1_0 = signoff run signoff/$(DESIGN).toml -D build=$(BUILD)
signoff_run_1_1 = signoff run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) -D eco=$(ECO_BUILD)
signoff_run_2_0 = signoff run signoff/$(DESIGN)_1200.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D grade=$(GRADE_BUILD)
signoff_run_3_0 = signoff run signoff/$(DESIGN)_compact.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D compact=$(COMPACT_BUILD)
signoff_run_3_1 = signoff run signoff/$(DESIGN)_compact_eco.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D compact=$(COMPACT_BUILD) \
  -D compact_eco=$(COMPACT_ECO_BUILD)
signoff_run_4_0 = signoff run signoff/$(DESIGN)_compact_lp.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D compact=$(COMPACT_BUILD) \
  -D compact_eco=$(COMPACT_ECO_BUILD) -D compact_lp=$(LP_BUILD)
signoff_run_4_1 = signoff run signoff/$(DESIGN)_compact_lp41.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) -D compact=$(COMPACT_BUILD) \
  -D compact_eco=$(COMPACT_ECO_BUILD) -D compact_lp=$(LP_BUILD) -D compact_lp41=$(LP41_BUILD)
SIGNOFF_RELEASES := 4_1 4_0 1_0 1_1 2_0 3_0 3_1

signoff-run-%:
	$(signoff_run_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1

# sign-off's structure check alone, each configuration in a folder of its own
signoff-structure-%:
	@mkdir -p $(BUILD)/signoff_structure
	@$(signoff_run_$*) -j 4 --only structure --out $(BUILD)/signoff_structure/$* > $(BUILD)/signoff_structure/$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/signoff_structure/$*.log; echo "structure of $* failed, see $(BUILD)/signoff_structure/$*.log"; exit 1; }
	@echo "$*: $$(tail -n 1 $(BUILD)/signoff_structure/$*.log)"

signoff-structure: $(addprefix signoff-structure-,$(SIGNOFF_RELEASES))

# Three sign-off runs side by side left under 1 GB of the machine's 47 GB
# free, so a run starts only while the measured peaks of the runs under way
# and its own fit the free memory less SIGNOFF_KEEP_FREE percent of the
# machine's. The peaks that the release run measures go to
# $(BUILD)/signoff_memory.csv, and make signoff-memory commits them.
SIGNOFF_PEAKS := runs/signoff_memory.csv
SIGNOFF_KEEP_FREE ?= 15
SIGNOFF_BUILDS := handoff eco-handoff grade-handoff compact-handoff compact-eco-rtl compact-eco-synth compact-eco-handoff lp-handoff lp41-handoff
signoff_runs = python3 scripts/signoff_runs.py --peaks $(SIGNOFF_PEAKS) --keep-free $(SIGNOFF_KEEP_FREE) --output $(BUILD)/signoff_memory.csv \
  --like 4_1=4_0 --build $(BUILD)

# release 4.1's own checks, views, proofs, lockstep and error-timing bench
LP41_CHECKS := lp41-check-floorplan lp41-own-checks lp41-check-gate-activity lp41-power-tables lp41-check-views lp41-check-lef \
  lp41-equivalence lp41-final-equivalence lp41-lockstep lp41-lockstep-faults error-timing error-timing-faults
lp41_final_utilization = $(MAKE) --no-print-directory BUILD=$(BUILD) lp41-check-utilization UTILIZATION_DEF=$(LP41_BUILD)/final/$(DESIGN).def \
  UTILIZATION_STAGE="of the final layout, clock tree, hold buffers and spare cells included" CHECKS_OUT=build/checks/compact_lp41_final

signoff: $(SIGNOFF_BUILDS)
	@status=0; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-release-hashes release-hashes-faults || status=1; \
	started=$$(date +%s); \
	$(signoff_runs) $(SIGNOFF_RELEASES) | tee $(BUILD)/signoff_runs.log || status=1; \
	signed=$$(date +%s); \
	for release in $(SIGNOFF_RELEASES); do echo "== release $$release"; tail -n 40 $(BUILD)/signoff_$$release.log; done; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-floorplan own-checks check-views check-lef || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-check-floorplan eco-own-checks eco-check-views eco-check-lef eco-equivalence || status=1; \
	$(GRADE_MAKE) check-floorplan own-checks check-views check-lef equivalence || status=1; \
	$(COMPACT_MAKE) check-floorplan own-checks check-views check-lef equivalence || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-eco-check-floorplan compact-eco-own-checks compact-eco-check-views \
	  compact-eco-check-lef compact-eco-equivalence compact-eco-power-tables || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) lp-check-floorplan lp-own-checks lp-check-gate-activity lp-power-tables lp-check-views \
	  lp-check-lef lp-equivalence lp-final-equivalence lp-lockstep lp-lockstep-faults || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) lp-check-utilization UTILIZATION_DEF=$(LP_BUILD)/final/$(DESIGN).def \
	  UTILIZATION_STAGE="of the final layout, clock tree, hold buffers and spare cells included" CHECKS_OUT=build/checks/compact_lp_final || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) $(LP41_CHECKS) || status=1; \
	$(lp41_final_utilization) || status=1; \
	ended=$$(date +%s); \
	{ echo "flows and views $$(( (started - $(SIGNOFF_START) + 30) / 60 )) min"; \
	  echo "sign-off runs, with $(SIGNOFF_JOBS) jobs each, $$(( (signed - started + 30) / 60 )) min"; \
	  echo "own checks, view checks and proofs $$(( (ended - signed + 30) / 60 )) min"; \
	  echo "in all $$(( (ended - $(SIGNOFF_START) + 30) / 60 )) min"; \
	  grep '^signoff_runs: ' $(BUILD)/signoff_runs.log; } | tee $(BUILD)/signoff_times.txt; \
	exit $$status

# release 4.1 alone, on a build of every release: the rebuild digests of 1.0
# to 4.0, the whole sign-off of 4.1, sign-off's structure check of the other
# configurations, and 4.1's own checks
signoff-4.1: $(SIGNOFF_BUILDS)
	@status=0; started=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-release-hashes release-hashes-faults || status=1; \
	$(signoff_runs) 4_1 | tee $(BUILD)/signoff_runs.log || status=1; \
	echo "== release 4_1"; tail -n 40 $(BUILD)/signoff_4_1.log; \
	$(MAKE) --no-print-directory -j 3 BUILD=$(BUILD) $(addprefix signoff-structure-,$(filter-out 4_1,$(SIGNOFF_RELEASES))) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) $(LP41_CHECKS) || status=1; \
	$(lp41_final_utilization) || status=1; \
	echo "in all $$(( ($$(date +%s) - started + 30) / 60 )) min after the flows" | tee $(BUILD)/signoff_times.txt; \
	exit $$status

# the peaks of the last sign-off runs, as the next make signoff takes them
signoff-memory:
	{ echo "# generated by make signoff-memory from $(BUILD)/signoff_memory.csv, the peak memory of each sign-off run of make signoff at commit $$(git rev-parse --short HEAD)"; \
	  cat $(BUILD)/signoff_memory.csv; } > $(SIGNOFF_PEAKS)

# the SHA-256 of each release's routed DEF, final netlist and GDS, as built
# from a clean checkout; make signoff compares every rebuilt file with them
RELEASE_HASHES := runs/release_hashes.txt
BUILD_ROOT := $(patsubst %/flow,%,$(BUILD))
HASH_RELEASES ?= $(if $(shell grep -s '^4\.0 ' $(RELEASE_HASHES)),4.0=compact_lp) $(if $(shell grep -s '^4\.1 ' $(RELEASE_HASHES)),4.1=compact_lp41)
release_hashes = python3 scripts/release_hashes.py $(addprefix --release ,$(HASH_RELEASES))

release-hashes:
	$(release_hashes) --build $(BUILD_ROOT) --write $(RELEASE_HASHES) \
	  --header "generated by make release-hashes from scripts/release_hashes.py, on a build of commit $$(git rev-parse --short HEAD) at THREADS=$(THREADS); do not edit"

check-release-hashes:
	$(release_hashes) --build $(BUILD_ROOT) --check $(RELEASE_HASHES)

# the comparison against a build whose 3.1 DEF has one line more
release-hashes-faults:
	@rm -rf $(FAULTS)/release_hashes && mkdir -p $(FAULTS)/release_hashes
	@for folder in flow eco grade compact compact_eco $(foreach entry,$(HASH_RELEASES),$(lastword $(subst =, ,$(entry)))); do \
	  mkdir -p $(FAULTS)/release_hashes/build/$$folder/final \
	  && for kind in def v gds; do ln -s $$(realpath $(BUILD_ROOT)/$$folder/final/$(DESIGN).$$kind) $(FAULTS)/release_hashes/build/$$folder/final/; done; done
	@rm $(FAULTS)/release_hashes/build/compact_eco/final/$(DESIGN).def
	@{ cat $(BUILD_ROOT)/compact_eco/final/$(DESIGN).def; echo "# changed"; } > $(FAULTS)/release_hashes/build/compact_eco/final/$(DESIGN).def
	$(call expect_failure,release_hashes/changed_def,FAIL  3.1 def: .* differs from the recorded build,\
	  $(release_hashes) --build $(FAULTS)/release_hashes/build --check $(RELEASE_HASHES))
	@echo "release hash faults: 1 planted, 1 caught"

# the sign-off command's early checks on the placed DEF
early: detail_place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_VARS) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff_early

# the standard-cell power of a stage's database on the workload, with the
# parasitics that the stage estimates, by the idle-power check and its tables
stage_power_place := place placed.odb placement
stage_power_cts := cts repaired.odb placement
stage_power_global_route := route global.odb global_routing

stage-power-%:
	@rm -rf $(BUILD)/power/$* && mkdir -p $(BUILD)/power/$*
	STAGE_FOLDER=$(word 1,$(stage_power_$*)) STAGE_DB=$(word 2,$(stage_power_$*)) STAGE_PARASITICS=$(word 3,$(stage_power_$*)) \
	  STAGE_OUTPUT=$(BUILD)/power/$* $(call pnr,scripts/stage_power.tcl) > $(BUILD)/power/$*/stage.log 2>&1 \
	  || { tail -n 20 $(BUILD)/power/$*/stage.log; exit 1; }
	$(MAKE) --no-print-directory POWER_NETLIST=$(BUILD)/power/$*/$(DESIGN).v POWER_SPEF=$(BUILD)/power/$*/$(DESIGN).spef \
	  CHECKS_OUT=$(BUILD)/power/$* POWER_TABLES_TITLE="$* stage" check-idle-power power-tables

# the input delays' reference register and the hold at the desc inputs, as
# each stage reads its database
READINGS := cts:ordered.odb:placement route:global.odb:global_routing route:routed.odb:extracted final:$(DESIGN).odb:extracted

# how long scan_en (shift) and the desc inputs (func) must be stable around a
# clk edge, on the final database
scan-enable-settling: gds
	@mkdir -p $(CHECKS_OUT)
	@SETTLING_DB=$(DESIGN).odb $(call pnr,scripts/scan_enable_settling.tcl) > $(CHECKS_OUT)/scan_enable_settling.log 2>&1 \
	  || { tail -n 5 $(CHECKS_OUT)/scan_enable_settling.log; exit 1; }
	@grep '^settling: ' $(CHECKS_OUT)/scan_enable_settling.log || { tail -n 5 $(CHECKS_OUT)/scan_enable_settling.log; exit 1; }

reference-reading:
	@mkdir -p $(CHECKS_OUT)/reference_reading
	@for reading in $(READINGS); do \
	  IFS=: read -r stage db parasitics <<< "$$reading"; \
	  log=$(CHECKS_OUT)/reference_reading/$${stage}_$${db%.odb}.log; \
	  READING_STAGE=$$stage READING_DB=$$db READING_PARASITICS=$$parasitics $(call pnr,scripts/reference_reading.tcl) > $$log 2>&1 \
	    || { tail -n 5 $$log; exit 1; }; \
	  grep '^reading: ' $$log || { tail -n 5 $$log; exit 1; }; done | tee $(CHECKS_OUT)/reference_reading/readings.txt

# a picture of the placed design
picture: detail_place
	PICTURE=runs/placed$(if $(GRADE),_$(GRADE)).png $(call view,scripts/picture.tcl) > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# a picture of the routed design
picture-routed: gds
	PICTURE=runs/routed$(if $(GRADE),_$(GRADE)$(if $(LP41),41)).png PICTURE_DEF=$(FINAL).def $(call view,scripts/routed_picture.tcl) > $(LOGS)/picture_routed.log 2>&1 \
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
	@CHECK_DEF=$(BUILD)/place/placed.def FAULT_DEF=$(FAULTS)/rotated_buffer.def $(PNR) tests/faults/rotated_buffer.tcl > $(FAULTS)/rotated_buffer_make.log 2>&1
	$(call expect_failure,rotated_buffer,FAIL .*never turned by 90 degrees,\
	  CHECK_DEF=$(FAULTS)/rotated_buffer.def $(PNR) scripts/check_floorplan.tcl)
	@echo "flow faults: 4 planted, 4 caught"

route-faults: gds
	@rm -rf $(FAULTS)/route && mkdir -p $(FAULTS)/route
	$(call expect_failure,route/macro_without_layout,no layout for 2 cells$(comma) first fakeram_256x64,\
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(call setting,layer_map) \
	  $(addprefix --lef ,$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(addprefix --gds ,$(call setting,cell_gds)) $(FINAL).def $(FAULTS)/route/macro_without_layout.gds)
	@echo "route faults: 1 planted, 1 caught"

ci-flow: synth detail_place timing check-floorplan equivalence early

# setup slack by class of path at the slow corner, on database $(CLASS_DB) of
# stage folder $(CLASS_STAGE), with the parasitics $(CLASS_SPEF) if given
CLASS_WINDOW ?= 260
class_slack = CLASS_SLACK_STAGE=$(1) CLASS_SLACK_DB=$(2) CLASS_SLACK_WINDOW=$(CLASS_WINDOW) \
  $(if $(3),CLASS_SLACK_SPEF=$(3)) $(call pnr,scripts/class_slack.tcl)

class-slack:
	$(call class_slack,$(CLASS_STAGE),$(CLASS_DB),$(CLASS_SPEF)) | sed -n '/^class /,$$p'

# the routed layout of release 1.1 read with the grade's constraints, as built
# and with every standard cell swapped to LVT
grade-baseline: CLASS_WINDOW := 400
grade-baseline: eco-functional
	@mkdir -p $(ECO_BUILD)/reports
	for vt in built L; do \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_CONSTRAINTS=constraints/1200 CLASS_SLACK_VT=$${vt#built} \
	    $(call class_slack,final,$(DESIGN).odb,$(ECO_FINAL).spef) > $(ECO_BUILD)/reports/grade_baseline_$$vt.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/reports/grade_baseline_$$vt.log; exit 1; }; \
	  sed -n '/^class /,$$p' $(ECO_BUILD)/reports/grade_baseline_$$vt.log; done

# the 1.2 GHz grade: make grade-TARGET runs TARGET in the grade's folder, with
# the patched RTL and a design description at the grade's period
GRADE_BUILD ?= $(patsubst %/flow,%/grade,$(BUILD))
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1200 BUILD=$(GRADE_BUILD) BASE_BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD)

grade-design: eco-rtl
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py --period 0.833 --sdc constraints/1200/func.sdc \
	  < $(ECO_BUILD)/design.json > $(GRADE_BUILD)/design.json.new
	@cmp -s $(GRADE_BUILD)/design.json.new $(GRADE_BUILD)/design.json || mv $(GRADE_BUILD)/design.json.new $(GRADE_BUILD)/design.json
	@rm -f $(GRADE_BUILD)/design.json.new

grade-%: grade-design
	$(GRADE_MAKE) $*

# the compact derivative (release 3.0): make compact-TARGET runs TARGET in its
# own folder, with the patched RTL and release 1.1's design description
COMPACT_BUILD ?= $(patsubst %/flow,%/compact,$(BUILD))
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact BUILD=$(COMPACT_BUILD) BASE_BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD)

compact-%: eco-rtl
	$(COMPACT_MAKE) $*

# release 3.1: register map version 2, made on the routed 3.0 database in the
# metal layers alone, with the spare cells. make compact-eco-TARGET runs
# metal-TARGET of the derivative's make, whose folder holds the 3.0 layout.
COMPACT_ECO_BUILD ?= $(patsubst %/flow,%/compact_eco,$(BUILD))

compact-eco-%: eco-rtl
	$(COMPACT_MAKE) COMPACT_ECO_BUILD=$(COMPACT_ECO_BUILD) metal-$*

# release 4.0: the power recovery of release 3.1, laid out anew in 3.0's
# outline and pins from the thrice-patched RTL. make lp-TARGET runs TARGET of
# the derivative's make in its own folder, with the compact derivative's
# settings and stage scripts where 4.0 has none of its own.
LP_BUILD ?= $(patsubst %/flow,%/compact_lp,$(BUILD))
LP_PATCHES := eco/rtl_4_0.patch
LP_MAKE = $(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_BUILD) BASE_BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) \
  COMPACT_BUILD=$(COMPACT_BUILD) COMPACT_ECO_BUILD=$(COMPACT_ECO_BUILD)

# the thrice-patched RTL with the locked bench and design description
lp_rtl_KEY := $(call hash,lp_rtl $(COMPACT_ECO_BUILD) $(LP_BUILD),$(LP_PATCHES) eco/rtl.patch eco/rtl_3_1.patch \
  eco/testbench.patch eco/testbench_3_1.patch $(RTL) design.json $(wildcard tb/*.sv tb/*.f))
$(LP_BUILD)/stamps/lp_rtl.$(lp_rtl_KEY):
	@mkdir -p $(LP_BUILD)/stamps && rm -f $(LP_BUILD)/stamps/lp_rtl.*
	@rm -rf $(LP_BUILD)/rtl $(LP_BUILD)/tb
	cp -r $(COMPACT_ECO_BUILD)/rtl $(COMPACT_ECO_BUILD)/tb $(COMPACT_ECO_BUILD)/design.json $(LP_BUILD)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_BUILD) < $$patch; done
	sed -i -e 's|"$(COMPACT_ECO_BUILD)/|"$(LP_BUILD)/|' $(LP_BUILD)/design.json
	@touch $@

lp-rtl: compact-eco-rtl
	@$(MAKE) --no-print-directory $(LP_BUILD)/stamps/lp_rtl.$(lp_rtl_KEY)

lp-%: lp-rtl
	$(LP_MAKE) $*

# release 4.1: 4.0 with the ERROR bits judged within 64 cycles of their port
# event and scan_en timed in shift, laid out anew by 4.0's flow from the RTL
# of 4.0 with eco/rtl_4_1.patch and the constraints in constraints/4.1.
# make lp41-TARGET runs TARGET of 4.0's make in its own folder.
LP41_BUILD ?= $(patsubst %/flow,%/compact_lp41,$(BUILD))
LP41_PATCHES := eco/rtl_4_1.patch
LP41_MAKE = $(MAKE) --no-print-directory GRADE=lp LP_RELEASE=4.1 BUILD=$(LP41_BUILD) BASE_BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) \
  COMPACT_BUILD=$(COMPACT_BUILD) COMPACT_ECO_BUILD=$(COMPACT_ECO_BUILD) LP_BUILD=$(LP_BUILD)

lp41_rtl_KEY := $(call hash,lp41_rtl $(LP_BUILD) $(LP41_BUILD) $(lp_rtl_KEY),$(LP41_PATCHES))
$(LP41_BUILD)/stamps/lp41_rtl.$(lp41_rtl_KEY):
	@mkdir -p $(LP41_BUILD)/stamps && rm -f $(LP41_BUILD)/stamps/lp41_rtl.*
	@rm -rf $(LP41_BUILD)/rtl $(LP41_BUILD)/tb
	cp -r $(LP_BUILD)/rtl $(LP_BUILD)/tb $(LP_BUILD)/design.json $(LP41_BUILD)/
	for patch in $(LP41_PATCHES); do patch -s -p1 -d $(LP41_BUILD) < $$patch; done
	sed -i -e 's|"$(LP_BUILD)/|"$(LP41_BUILD)/|' $(LP41_BUILD)/design.json
	@touch $@

lp41-rtl: lp-rtl
	@$(MAKE) --no-print-directory $(LP41_BUILD)/stamps/lp41_rtl.$(lp41_rtl_KEY)

lp41-%: lp41-rtl
	$(LP41_MAKE) $*

# the directed bench of the ERROR timing rule, on 4.1 and, as its planted
# fault, on 4.0
error-timing: lp41-rtl
error-timing-faults: lp-rtl

ifeq ($(GRADE),compact)
METAL_BUILD := $(COMPACT_ECO_BUILD)
METAL_PATCHES := eco/rtl_3_1.patch eco/testbench_3_1.patch
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_FINAL := $(METAL_BUILD)/final/$(DESIGN)
METAL_RTL = $(filter-out %/rte_pkg.sv,$(addprefix $(METAL_BUILD)/rtl/,$(notdir $(RTL))))
metal_pnr = FLOW_BUILD=$(METAL_BUILD) FLOW_STAGE=$(1) $(PNR) flow/compact/stage.tcl
$(METAL_STAMPS)/%: LOGS := $(METAL_BUILD)/logs
$(METAL_STAMPS)/%: TIMES := $(METAL_BUILD)/logs/stage_times.txt

# the twice-patched RTL, testbench and design description
metal_rtl_KEY := $(call hash,metal_rtl $(ECO_BUILD) $(METAL_BUILD),$(METAL_PATCHES) eco/rtl.patch eco/testbench.patch $(RTL) design.json $(wildcard tb/*.sv tb/*.f))
$(METAL_STAMPS)/metal_rtl.$(metal_rtl_KEY):
	@mkdir -p $(METAL_STAMPS) && rm -f $(METAL_STAMPS)/metal_rtl.*
	@rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb && mkdir -p $(METAL_BUILD)
	cp -r $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/design.json $(METAL_BUILD)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_BUILD) < $$patch; done
	sed -i -e 's|"$(ECO_BUILD)/|"$(METAL_BUILD)/|' $(METAL_BUILD)/design.json
	@touch $@

metal-rtl: $(METAL_STAMPS)/metal_rtl.$(metal_rtl_KEY)

# its synthesis, for the equivalence checks only
metal_synth_KEY := $(call hash,metal_synth $(METAL_BUILD),eco/rtl.patch eco/rtl_3_1.patch $(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON))
$(METAL_STAMPS)/metal_synth.$(metal_synth_KEY): | $(METAL_STAMPS)/metal_rtl.$(metal_rtl_KEY)
	$(call run_stage,metal_synth,FLOW_BUILD=$(METAL_BUILD) FLOW_RTL=$(METAL_BUILD)/rtl $(SYNTH) $(SYNTH_SCRIPT))

metal-synth: $(METAL_STAMPS)/metal_synth.$(metal_synth_KEY)

# the change, on a copy of the routed 3.0 database
metal_change_KEY := $(call hash,$(final_KEY) $(METAL_BUILD),flow/eco_metal.tcl $(FLOW_COMMON))
$(METAL_STAMPS)/metal_change.$(metal_change_KEY): | $(STAMPS)/final.$(final_KEY)
	@rm -rf $(METAL_BUILD)/start $(METAL_BUILD)/final $(METAL_BUILD)/reports && mkdir -p $(METAL_BUILD)/start
	cp $(FINAL).odb $(FINAL).def $(FINAL).spef $(METAL_BUILD)/start/
	$(call run_stage,metal_change,$(call metal_pnr,flow/eco_metal.tcl))

metal-change: $(METAL_STAMPS)/metal_change.$(metal_change_KEY)

metal_gds_KEY := $(call hash,$(metal_change_KEY),scripts/stream_gds.py $(FLOW_COMMON))
$(METAL_STAMPS)/metal_gds.$(metal_gds_KEY): | $(METAL_STAMPS)/metal_change.$(metal_change_KEY)
	$(call run_stage,metal_gds,$(KLAYOUT_PYTHON) scripts/stream_gds.py --top $(DESIGN) --tech $(call setting,layer_map) \
	  $(addprefix --lef ,$(call setting,tech_lef) $(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(addprefix --gds ,$(call setting,cell_gds)) --abstract '$(call setting,abstract_macros)' $(METAL_FINAL).def $(METAL_FINAL).gds)

metal-gds: $(METAL_STAMPS)/metal_gds.$(metal_gds_KEY)

# hand-off views of release 3.1, as for 3.0, committed in views/3.1
METAL_VIEWS := $(METAL_BUILD)/views
metal_views_KEY := $(call hash,$(metal_gds_KEY),Makefile flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON))
$(METAL_STAMPS)/metal_views.$(metal_views_KEY): | $(METAL_STAMPS)/metal_gds.$(metal_gds_KEY)
	@rm -rf $(METAL_VIEWS) && mkdir -p $(METAL_VIEWS)/constraints
	@for mode in $(call setting,modes); do grep -v '^set_driving_cell' $(CONSTRAINTS_DIR)/$$mode.sdc > $(METAL_VIEWS)/constraints/$$mode.sdc; done
	$(call run_stage,metal_abstract,$(call metal_pnr,flow/abstract.tcl))
	@sed -i -e '1i # generated by make compact-eco-handoff from flow/abstract.tcl and the routed database; do not edit' \
	  -e '/^# generated-by:/d' $(METAL_VIEWS)/$(DESIGN).lef
	$(call run_stage,metal_timing_model_slow,CORNER=slow FLOW_CONSTRAINTS=$(METAL_VIEWS)/constraints $(call metal_pnr,flow/timing_model.tcl))
	$(call run_stage,metal_timing_model_typical,CORNER=typical FLOW_CONSTRAINTS=$(METAL_VIEWS)/constraints $(call metal_pnr,flow/timing_model.tcl))
	$(call run_stage,metal_timing_model_fast,CORNER=fast FLOW_CONSTRAINTS=$(METAL_VIEWS)/constraints $(call metal_pnr,flow/timing_model.tcl))
	@for corner in $(VIEW_CORNERS); do \
	  sed -i -e "1i /* generated by make compact-eco-handoff from flow/timing_model.tcl and the routed database, $$corner corner; do not edit */" \
	    -e '\|^/\* generated-by:.*\*/$$|d' $(METAL_VIEWS)/$(DESIGN)_$$corner.lib; done
	cp $(METAL_FINAL).gds $(METAL_FINAL).v $(METAL_VIEWS)/
	cp $(METAL_FINAL).spef $(METAL_VIEWS)/$(DESIGN).all_corners.spef
	@touch $@

metal-handoff: $(METAL_STAMPS)/metal_views.$(metal_views_KEY)

metal-views: metal-handoff
	mkdir -p views/3.1
	cp $(METAL_VIEWS)/$(DESIGN).lef $(addprefix $(METAL_VIEWS)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))) views/3.1/

# the checks of the views, the floorplan check and the own checks, on the
# layout of release 3.1
metal-check-views metal-check-lef: CHECKS_OUT := build/checks/compact_eco

metal-check-views: metal-handoff
	$(call own_check,check_views,$(call check_views,$(METAL_VIEWS),$(METAL_BUILD)/check_views))

metal-check-views: FINAL := $(METAL_FINAL)

metal-check-lef: metal-handoff
	$(call own_check,check_lef,$(call check_lef,$(METAL_VIEWS)/$(DESIGN).lef))
	cmp <(sed -n '/^  PIN /,/^  END /p' views/3.0/$(DESIGN).lef) <(sed -n '/^  PIN /,/^  END /p' $(METAL_VIEWS)/$(DESIGN).lef) \
	  && echo "the pins and supply shapes of the abstract of 3.1 are those of 3.0"

metal-check-lef: VIEWS := $(METAL_VIEWS)

# the floorplan check on the changed layout, with the spares that the change
# uses taken from the change's list
metal_check_floorplan_KEY := $(call hash,$(metal_change_KEY),$(FLOORPLAN_CHECK) $(FLOW_COMMON))
$(METAL_STAMPS)/metal_check_floorplan.$(metal_check_floorplan_KEY): | $(METAL_STAMPS)/metal_change.$(metal_change_KEY)
	$(call run_stage,metal_check_floorplan,CHECK_DEF=$(METAL_FINAL).def CHECK_USED_SPARES=$(METAL_BUILD)/reports/used_spares.txt \
	  $(call pnr,$(FLOORPLAN_CHECK)),grep -q '^check_floorplan: [0-9]* passed$(comma) 0 failed$$' $(LOGS)/metal_check_floorplan.log)

metal-check-floorplan: $(METAL_STAMPS)/metal_check_floorplan.$(metal_check_floorplan_KEY)

metal-own-checks: metal-change metal-rtl
	$(MAKE) --no-print-directory GRADE=compact BUILD=$(METAL_BUILD) ECO_BUILD=$(ECO_BUILD) DESIGN_JSON=$(METAL_BUILD)/design.json \
	  RESET_RTL="$(METAL_BUILD)/rtl/rte_pkg.sv $(METAL_RTL)" RTL="$(METAL_BUILD)/rtl/rte_pkg.sv $(METAL_RTL)" \
	  UTILIZATION_DEF=$(METAL_FINAL).def UTILIZATION_STAGE="of the changed final layout, the spare cells included" own-checks

# the power tables of the 3.1 layout, from the activity that its own checks
# recorded
metal-power-tables: metal-change metal-rtl
	$(MAKE) --no-print-directory GRADE=compact BUILD=$(METAL_BUILD) ECO_BUILD=$(ECO_BUILD) DESIGN_JSON=$(METAL_BUILD)/design.json \
	  CHECKS_OUT=build/checks/compact_eco POWER_TABLES_TITLE="Release 3.1, busy window" power-tables

# equivalence of the changed netlist with the twice-patched RTL, in the two
# steps of release 1.1. The proof's copy of the changed netlist gives the
# spare flop that holds control_halt that register's name, as the change's
# list pairs them, because pairing by behaviour found no relation between the
# two syntheses' registers within the proof's time.
METAL_EQUIV_DIR := $(shell mkdir -p $(METAL_BUILD) && realpath $(METAL_BUILD))/equivalence
metal_equivalence_KEY := $(call hash,$(metal_change_KEY) $(metal_synth_KEY),scripts/remove_ports.py scripts/name_spares.py tools/tools.mk)
$(METAL_STAMPS)/metal_equivalence.$(metal_equivalence_KEY): | $(METAL_STAMPS)/metal_change.$(metal_change_KEY) $(METAL_STAMPS)/metal_synth.$(metal_synth_KEY)
	@rm -rf $(METAL_EQUIV_DIR) && mkdir -p $(METAL_EQUIV_DIR)/synthesis/in $(METAL_EQUIV_DIR)/change/in
	python3 scripts/remove_ports.py scan_out < $(METAL_BUILD)/synth/$(DESIGN).v > $(METAL_EQUIV_DIR)/synthesis/in/synthesis.v
	$(call EQUIV_JOB,$(METAL_EQUIV_DIR)/synthesis,in/synthesis.v,$(METAL_BUILD)/rtl/rte_pkg.sv $(METAL_RTL),$(METAL_BUILD))
	$(call run_stage,metal_equivalence_synthesis,cd $(METAL_EQUIV_DIR)/synthesis && $(EQUIV))
	python3 scripts/remove_ports.py scan_out < $(METAL_FINAL).v \
	  | python3 scripts/name_spares.py $(METAL_BUILD)/reports/spare_registers.txt $(METAL_BUILD)/synth/$(DESIGN).v > $(METAL_EQUIV_DIR)/change/in/changed.v
	cp $(METAL_EQUIV_DIR)/synthesis/in/synthesis.v $(METAL_EQUIV_DIR)/synthesis/in/reference.v.boxes $(METAL_EQUIV_DIR)/change/in/
	$(call EQUIV_NETLIST_JOB,$(METAL_EQUIV_DIR)/change,in/changed.v,in/synthesis.v,in/reference.v.boxes)
	$(call run_stage,metal_equivalence,cd $(METAL_EQUIV_DIR)/change && $(EQUIV))

metal-equivalence: $(METAL_STAMPS)/metal_equivalence.$(metal_equivalence_KEY)

# the floorplan check against lists of used spares that name an unused spare
# and a cell that is no spare
metal-floorplan-faults: FAULTS := $(METAL_BUILD)/faults
metal-floorplan-faults: metal-check-floorplan
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@{ cat $(METAL_BUILD)/reports/used_spares.txt; echo spare_g00_nand2x1_0; } > $(FAULTS)/unwired_spare.txt
	$(call expect_failure,unwired_spare,FAIL  every used spare.s inputs off the tie net and output loaded,\
	  CHECK_DEF=$(METAL_FINAL).def CHECK_USED_SPARES=$(FAULTS)/unwired_spare.txt $(call pnr,$(FLOORPLAN_CHECK)))
	@{ cat $(METAL_BUILD)/reports/used_spares.txt; echo u_desc_in._0280_; } > $(FAULTS)/not_a_spare.txt
	$(call expect_failure,not_a_spare,FAIL  used spares listed$(comma) each a spare cell,\
	  CHECK_DEF=$(METAL_FINAL).def CHECK_USED_SPARES=$(FAULTS)/not_a_spare.txt $(call pnr,$(FLOORPLAN_CHECK)))
	@echo "floorplan faults of the change: 2 planted, 2 caught"

# the floorplan check on a given DEF and list of used spares, with no stage
# ahead of it, as a planted fault calls it
metal-floorplan-check:
	@mkdir -p $(METAL_BUILD)/logs
	CHECK_DEF=$(CHECK_DEF) CHECK_USED_SPARES=$(CHECK_USED_SPARES) $(call pnr,$(FLOORPLAN_CHECK)) > $(METAL_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { grep '^FAIL' $(METAL_BUILD)/logs/floorplan_check.log; exit 1; }

# a picture of the change, the south band of the changed layout
metal-picture: metal-gds
	PICTURE=runs/routed_compact_eco.png PICTURE_DEF=$(METAL_FINAL).def PICTURE_SPARES=$(METAL_BUILD)/reports/used_spares.txt \
	  $(call view,scripts/eco_picture.tcl) > $(METAL_BUILD)/logs/metal_picture.log 2>&1 || { tail -n 20 $(METAL_BUILD)/logs/metal_picture.log; exit 1; }

.PHONY: metal-rtl metal-synth metal-change metal-gds metal-handoff metal-views metal-check-views metal-check-lef \
  metal-check-floorplan metal-own-checks metal-power-tables metal-equivalence metal-floorplan-faults metal-floorplan-check metal-picture
endif

ci: ci-tests ci-flow grade-ci-flow compact-ci-flow lp41-ci-flow lp41-lockstep error-timing error-timing-faults

include tests/tests.mk
include checks/checks.mk
include checks/lockstep.mk
include tests/error_timing/error_timing.mk

clean-flow:
	rm -rf $(BUILD)

ECO_PHONY := lp-rtl lp41-rtl signoff-structure signoff-4.1 eco-rtl eco-synth eco-functional eco-gds eco-handoff eco-views eco-check-views eco-check-lef \
  eco-check-floorplan eco-own-checks eco-equivalence

.PHONY: $(ECO_PHONY) grade-design grade-baseline class-slack synth floorplan macros pins power scan_swap global_place scan_stitch detail_place place \
	cts cts_repair global_route detail_route eco final clock route gds handoff views check-views check-lef views-faults power-sources signoff signoff-memory \
	timing timing_func timing_shift check-floorplan equivalence final-equivalence release-hashes check-release-hashes release-hashes-faults reference-reading scan-enable-settling early picture picture-routed flow-faults route-faults ci-flow ci clean-flow
