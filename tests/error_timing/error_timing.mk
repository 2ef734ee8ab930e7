# the ERROR timing bench on a folder of RTL with its macros/
ERROR_TIMING_RTL ?= $(or $(LP41_BUILD),build/compact_lp41)/rtl
ERROR_TIMING_FAULT_RTL ?= $(or $(LP_BUILD),build/compact_lp)/rtl
ERROR_TIMING_OUT ?= build/tests/error_timing
ERROR_TIMING_TOP := bullhead_rte_error_tb
ERROR_TIMING_BENCH := tests/error_timing/files.f

# $(1) RTL folder, $(2) file list written for it
error_timing_list = mkdir -p $(dir $(2)) \
  && { echo "$(1)/rte_pkg.sv"; echo "-y $(1)"; echo "-y $(1)/macros"; echo "+libext+.sv"; cat $(ERROR_TIMING_BENCH); } > $(2)

error-timing:
	@[ -f $(ERROR_TIMING_RTL)/bullhead_rte.sv ] || { echo "error timing: no RTL in $(ERROR_TIMING_RTL) (make lp41-rtl, or set ERROR_TIMING_RTL)"; exit 1; }
	@$(call error_timing_list,$(ERROR_TIMING_RTL),$(ERROR_TIMING_OUT)/files.f)
	$(call sim_test,$(ERROR_TIMING_OUT)/files.f,$(ERROR_TIMING_TOP),$(ERROR_TIMING_OUT)/error_timing.log)
	@grep -E '^(pass|FAIL)  ' $(ERROR_TIMING_OUT)/error_timing.log
	@tail -n 1 $(ERROR_TIMING_OUT)/error_timing.log | grep -Eq '^error_timing: [1-9][0-9]* passed, 0 failed$$' \
	  || { echo "error timing: no passing count in $(ERROR_TIMING_OUT)/error_timing.log"; exit 1; }

# release 4.0 sets ERROR.DQ only when the inverse lane takes the faulty beat, so
# the bench must fail there with the line of a dequantized case
ERROR_TIMING_FAULT_OUT = $(ERROR_TIMING_OUT)/faults/late_dq

error-timing-faults:
	@[ -f $(ERROR_TIMING_FAULT_RTL)/bullhead_rte.sv ] || { echo "error timing: no RTL in $(ERROR_TIMING_FAULT_RTL) (make lp-rtl, or set ERROR_TIMING_FAULT_RTL)"; exit 1; }
	@rm -rf $(ERROR_TIMING_FAULT_OUT) && mkdir -p $(ERROR_TIMING_FAULT_OUT)
	@echo "== fault error_timing/late_dq"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) error-timing ERROR_TIMING_RTL=$(ERROR_TIMING_FAULT_RTL) \
	    ERROR_TIMING_OUT=$(ERROR_TIMING_FAULT_OUT) > $(ERROR_TIMING_FAULT_OUT)/make.log 2>&1; then \
	  echo "fault late_dq was not caught"; exit 1; fi
	@grep -Eq '^FAIL  dq_(tag|region|last)  ' $(ERROR_TIMING_FAULT_OUT)/error_timing.log \
	  || { tail -n 20 $(ERROR_TIMING_FAULT_OUT)/make.log; echo "fault late_dq failed without the FAIL line of a dequantized case"; exit 1; }
	@grep -E '^FAIL  dq_(tag|region|last)  ' $(ERROR_TIMING_FAULT_OUT)/error_timing.log
	@echo "error timing faults: 1 planted, 1 caught"

.PHONY: error-timing error-timing-faults
