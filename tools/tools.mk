# ----------------------------------------------------------------
# tools.mk  Synthesis, simulation and equivalence rules
# ----------------------------------------------------------------

BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

GATESYN ?= gatesyn
POPPY   ?= poppy
EQCHECK ?= eqcheck

design_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))' 2>/dev/null)

RTL_FILES   ?= $(or $(call design_field,["files"]),$(sort $(wildcard rtl/*.sv)))
BENCH_FILES ?= $(call design_field,["bench"]["files"])
BENCH_TOP   ?= $(call design_field,["bench"]["top"])

STD_LIB  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
# NUM_CHANNELS overrides the RTL's default only for the channel-count study
NUM_CHANNELS ?=
SYNTH_SDC    ?= constraints/ddmc_func.sdc
SYNTH_DIR    ?= $(BUILD)/ddmc/synth

.PHONY: synth
synth: $(SYNTH_DIR)/ddmc.v

# Synthesis reruns when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
SYNTH_STAMP  = $(SYNTH_DIR).stamp

$(SYNTH_STAMP): synth_stamp_force $(SYNTH_INPUTS)
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_INPUTS); echo "NUM_CHANNELS=$(NUM_CHANNELS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: synthesis"; fi

.PHONY: synth_stamp_force
synth_stamp_force:

$(SYNTH_DIR)/ddmc.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    FILES="$(RTL_FILES)" SDC=$(SYNTH_SDC) OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	    $(if $(NUM_CHANNELS),NUM_CHANNELS=$(NUM_CHANNELS)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|logic_cells' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------
SIM_DIR      ?= $(BUILD)/ddmc/sim
SIM_SEED     ?= 1
SIM_PLUSARGS ?= +test=workload
SIM_MODELS    = -DFUNCTIONAL \
                $(SRAM_KIT)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(PLATFORM)/verilog/sg13g2_stdcell.v

.PHONY: sim sim-gates
sim:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) \
	    $(SIM_PLUSARGS) +period_ns=8.695 > $(SIM_DIR)/rtl.log 2>&1; status=$$?; tail -20 $(SIM_DIR)/rtl.log; exit $$status

# The netlist runs from unknown register values with the kit's cell models and no delays
sim-gates: $(SYNTH_DIR)/ddmc.v
	mkdir -p $(SIM_DIR)
	$(POPPY) sim -nospecify $(SIM_MODELS) $(SYNTH_DIR)/ddmc.v $(BENCH_FILES) --top $(BENCH_TOP) \
	    --seed $(SIM_SEED) $(SIM_PLUSARGS) +period_ns=8.695 > $(SIM_DIR)/gates.log 2>&1; status=$$?; tail -20 $(SIM_DIR)/gates.log; exit $$status

# Four-state check: no control output is unknown once reset has acted,
# on the RTL and on the final netlist, which starts from unknown values
XCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: xcheck xcheck-rtl xcheck-gates
xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed 13 --threads 1 \
	    +test=xcheck +seed=13 +period_ns=8.695 > $(SIM_DIR)/xcheck_rtl.log 2>&1; status=$$?; \
	    tail -3 $(SIM_DIR)/xcheck_rtl.log; [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/xcheck_rtl.log | grep -qx 'BENCH PASS'

xcheck-gates:
	mkdir -p $(SIM_DIR)
	test -f $(XCHECK_NETLIST)
	$(POPPY) sim -nospecify $(SIM_MODELS) $(XCHECK_NETLIST) $(BENCH_FILES) --top $(BENCH_TOP) --seed 13 --threads 1 \
	    +test=xcheck +seed=13 +period_ns=8.695 > $(SIM_DIR)/xcheck_gates.log 2>&1; status=$$?; \
	    tail -3 $(SIM_DIR)/xcheck_gates.log; [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/xcheck_gates.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# EQUIV_NETLIST is any netlist of the block, synthesized or laid out
EQUIV_NETLIST ?= $(SYNTH_DIR)/ddmc.v
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(BUILD)/ddmc/equiv
EQUIV_WALL_S  ?= 3600

# Scan chains drive scan_out only in the netlist, so the port comes off the reference and off a copy of the netlist
DROP_SCAN_OUT = perl -0pe 's{^(module\s+ddmc\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
                $$ports =~ s/\bscan_out\b\s*,\s*|,\s*\bscan_out\b//; "$$head$$ports$$tail"}sme; \
                s{^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m'

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(GATESYN) ref --top ddmc --lib $(STD_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ddmc.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cat $(EQUIV_DIR)/ref/findings.txt
	$(DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/net/ddmc.v
	! grep -q 'output.*\bscan_out\b' $(EQUIV_DIR)/net/ddmc.v
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['ref/ddmc.v', 'ref/ddmc.v.boxes']"; \
	  echo "  - ['net/ddmc.v', 'ref/ddmc.v.boxes']"; \
	  echo "verilog_design1_top: ddmc"; \
	  echo "verilog_design2_top: ddmc"; \
	  echo "liberty_files: ['$(STD_LIB)', '$(SRAM_LIB)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_dl]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	  if [ -d $(EQUIV_DIR)/hints ]; then echo "hints: ['hints']"; fi; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml
