# lockstep: a new RTL beside the twice-patched RTL of release 3.1 in one
# simulation under the locked bench, every defined output compared at every edge
LOCKSTEP_REF ?= build/compact_eco/rtl
LOCKSTEP_NEW ?=
LOCKSTEP_TB ?= build/compact_eco/tb
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_JOBS ?= 6
LOCKSTEP_THREADS ?= 2
LOCKSTEP_SECONDS ?= 300
LOCKSTEP_DESIGN_JSON ?= design.json

lockstep_json = $(shell python3 -c 'import json; value = json.load(open("$(LOCKSTEP_DESIGN_JSON)"))$(1); \
  print(value if isinstance(value, str) else " ".join(value))')
LOCKSTEP_BENCH_TOP = $(call lockstep_json,["bench"]["top"])
LOCKSTEP_BENCH = $(patsubst tb/%,$(LOCKSTEP_TB)/%,$(call lockstep_json,["bench"]["files"]))

# the runs of the bench, one a line, with the halt test in the error run as
# release 3.1's sign-off runs it
lockstep_plusargs = python3 -c 'import json; \
  print("\n".join(json.load(open("$(LOCKSTEP_DESIGN_JSON)"))["bench"]["plusargs"]))' \
  | sed 's/^+test=errors +seed=9$$/+test=errors,halt +seed=9/'

# $(1) new RTL, $(2) output folder; the reference is renamed throughout, the
# new design at its top alone, so that the bench still finds its package
lockstep_sources = rm -rf $(2)/reference $(2)/new $(2)/run_* && mkdir -p $(2) \
  && $(CHECK_PYTHON) checks/lockstep_rename.py $(LOCKSTEP_REF) --suffix _ref \
     --output $(2)/reference \
  && $(CHECK_PYTHON) checks/lockstep_rename.py $(1) --suffix _new --only bullhead_rte \
     --output $(2)/new \
  && $(lockstep_plusargs) > $(2)/plusargs.txt

# $(1) output folder, $(2) run number
lockstep_sim = $(CHECK_RUN_SIM) $(call check_sim_tops,$(LOCKSTEP_BENCH_TOP)) \
  $$(cat $(1)/new/files.txt $(1)/reference/files.txt) $(LOCKSTEP_BENCH) checks/lockstep_top.sv \
  $(addprefix $(CHECK_SIM_LIBRARY) ,$(CLOCK_GATE_MODELS)) $$(sed -n "$(2)p" $(1)/plusargs.txt)

# $(1) new RTL, $(2) output folder; a run passes with the bench's pass line and
# the lockstep line with no failure, so a run that breaks off or times out fails
lockstep_check = start=$$(date +%s); \
  $(call lockstep_sources,$(1),$(2)) || exit 1; \
  runs=$$(wc -l < $(2)/plusargs.txt); \
  for run in $$(seq $$runs); do \
    while [ $$(jobs -rp | wc -l) -ge $(LOCKSTEP_JOBS) ]; do wait -n || true; done; \
    ( run_start=$$(date +%s); status=0; \
      $(call lockstep_sim,$(2),$${run}) > $(2)/run_$$run.log 2>&1 || status=$$?; \
      echo "$$run $$status $$(( $$(date +%s) - run_start ))" > $(2)/run_$$run.status ) & \
  done; \
  wait; \
  failed=0; \
  for run in $$(seq $$runs); do \
    read -r number status seconds < $(2)/run_$$run.status; \
    log=$(2)/run_$$run.log; \
    plusargs="$$(sed -n "$${run}p" $(2)/plusargs.txt)"; \
    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && grep -Eq '^lockstep: [1-9][0-9]* passed, 0 failed$$' $$log; then \
      echo "pass  $$plusargs, $$(grep '^lockstep: .* passed' $$log | cut -d' ' -f2) outputs compared, $$seconds s"; \
    else \
      failed=$$(( failed + 1 )); \
      echo "FAIL  $$plusargs (exit $$status$$([ $$status -eq 124 ] && echo ", timed out"), $$seconds s), see $$log"; \
      grep -m 3 '^lockstep mismatch' $$log || true; \
      grep -E '^(BENCH (PASS|FAIL [0-9]+ failures)|lockstep: [0-9]+ passed)' $$log || echo "      no closing line"; \
    fi; \
  done; \
  echo "lockstep: $$(( runs - failed )) runs passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
  [ $$failed -eq 0 ]

lockstep lockstep-faults: CHECK_THREADS := $(LOCKSTEP_THREADS)
lockstep lockstep-faults: CHECK_SECONDS := $(LOCKSTEP_SECONDS)

lockstep:
	@[ -n "$(LOCKSTEP_NEW)" ] || { echo "lockstep: set LOCKSTEP_NEW to the folder of the new RTL"; exit 1; }
	@$(call lockstep_check,$(LOCKSTEP_NEW),$(LOCKSTEP_OUT))

# the planted fault on a copy of the new RTL must fail the check with its own
# mismatch line
LOCKSTEP_FAULT = $(LOCKSTEP_OUT)/faults/delayed_output

lockstep-faults:
	@[ -n "$(LOCKSTEP_NEW)" ] || { echo "lockstep: set LOCKSTEP_NEW to the folder of the new RTL"; exit 1; }
	@rm -rf $(LOCKSTEP_FAULT) && mkdir -p $(LOCKSTEP_FAULT) && cp -r $(LOCKSTEP_NEW) $(LOCKSTEP_FAULT)/rtl
	@sed -i -f tests/faults/checks/delayed_output.sed $(LOCKSTEP_FAULT)/rtl/bullhead_rte.sv
	@[ $$(grep -c 'cost_data_early' $(LOCKSTEP_FAULT)/rtl/bullhead_rte.sv) -eq 3 ] \
	  || { echo "fault delayed_output: the cost port lines of bullhead_rte.sv were not found"; exit 1; }
	@echo "== fault delayed_output"
	@if ( $(call lockstep_check,$(LOCKSTEP_FAULT)/rtl,$(LOCKSTEP_FAULT)/check) ) > $(LOCKSTEP_FAULT)/check.log 2>&1; then \
	  cat $(LOCKSTEP_FAULT)/check.log; echo "fault delayed_output was not caught"; exit 1; fi
	@grep -Eq '^lockstep mismatch at clk edge [0-9]+ .*: cost_(valid|data) is ' $(LOCKSTEP_FAULT)/check/run_*.log \
	  || { tail -n 20 $(LOCKSTEP_FAULT)/check.log; echo "fault delayed_output failed without a mismatch of the cost port"; exit 1; }
	@grep -E '^(FAIL|lockstep)' $(LOCKSTEP_FAULT)/check.log
	@echo "lockstep faults: 1 planted, 1 caught"

.PHONY: lockstep lockstep-faults
