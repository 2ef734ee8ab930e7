# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# place and route, one Tcl script a stage
PNR = laypnr -threads $(THREADS) -no_splash -exit

# equivalence of a netlist ($(2), in folder $(1)) with the RTL ($(3)), from a job
# file. scan_out is taken off both sides and scan_en held at 0. The block has two
# clocks, so glitches on clocks and resets are not looked for. Every value of the
# RTL must match, so a reference that lists an x, an undriven net or a full or
# parallel case stops the check before it runs.
EQUIV := eqcheck --config job.yaml
define EQUIV_JOB
	cp -r $(or $(4),$(BUILD))/synth/hints $(1)/in/hints
	gatesyn ref --top $(DESIGN) --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/reference.v.findings -o $(1)/in/reference.v $(3) > $(LOGS)/reference.log 2>&1
	@if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.v.findings; then \
	  echo "equivalence: the RTL leaves the values above open"; exit 1; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['$(2)', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(1)/job.yaml
endef

# equivalence of a netlist ($(2)) with another netlist of the same cells
# ($(3)), in folder $(1), with the black boxes of a reference ($(4)), such as a
# netlist changed on its layout against the synthesis of the changed RTL.
# Registers pair by what they do, so their names need not match.
define EQUIV_NETLIST_JOB
	@{ echo "input_paths:"; \
	  echo "  - ['$(3)', '$(4)']"; \
	  echo "  - ['$(2)', '$(4)']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: false"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $(1)/job.yaml
endef

# pictures
OPENROAD_VIEW = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

export FLOW_HOOKS := tools/hooks
