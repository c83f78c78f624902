# TOOLS
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
THREADS ?= 8

# SYNTHESIS
# $(1): output folder. Reads the design's files and the functional SDC.
define synthesize
	mkdir -p $(1)
	env SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	  SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_PARAMETERS='$(RTL_PARAMETERS)' \
	  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_SDC='$(FUNC_SDC)' SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15

# LAYOUT
# $(1): flow script, $(2): log file. The flow's variables reach the script
# through the environment.
define layout
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null \
	  || { tail -40 $(2); exit 1; }
endef

# CHECK SESSIONS
# $(1): script, $(2): log file. Unlike layout, the exit status is left to the
# caller, which prints the check's own report.
define check_session
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
endef

# SIMULATION
# $(1): file list, $(2): bench top, $(3): seed.
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
endef

# GATE-LEVEL SIMULATION
# $(1): file list, $(2): bench top, $(3): seed. Cell models run without
# their specify blocks, so the netlist simulates with zero delay.
define simulate_gates
	$(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3)
endef

# EQUIVALENCE
# $(1): netlist, $(2): work folder. The checker refuses inputs in its own
# folder and paths through links, so it runs in the real folder with its
# inputs one below. Scan outputs leave both sides and scan_en is held at 0.
EQUIV_WALL ?= 3600
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --all-boxes \
	  --remove-port scan_out $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	  $(addprefix -G ,$(RTL_PARAMETERS)) --findings $(2)/in/ref.found -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
	python3 tools/netlist_without_port.py scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH)/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	tail -1 $(2)/equiv.log
endef
comma := ,

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
.PHONY: tool-versions
