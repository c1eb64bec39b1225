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

# The block under work: ddmc (release 1.0), its six-channel derivative ddmc6
# or the derivative's 140 MHz speed grade ddmc6_140m
BLOCK                 ?= ddmc
DESIGN_JSON_ddmc       = design.json
DESIGN_JSON_ddmc6      = design6.json
DESIGN_JSON_ddmc6_140m = design6_140m.json
DESIGN_JSON           ?= $(DESIGN_JSON_$(BLOCK))

design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)

RTL_FILES   ?= $(or $(call design_field,["files"]),$(sort $(wildcard rtl/*.sv)))
BENCH_FILES ?= $(call design_field,["bench"]["files"])
BENCH_TOP   ?= $(call design_field,["bench"]["top"])
RTL_DEFINES ?= $(call design_field,.get("defines") or [])
CORE_PERIOD ?= $(call design_field,["clocks"][0]["period_ns"])

STD_LIB  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
# NUM_CHANNELS overrides the RTL's default only for the channel-count study
NUM_CHANNELS ?=
SYNTH_SDC    ?= constraints/ddmc_func.sdc
SYNTH_DIR    ?= $(BUILD)/$(BLOCK)/synth

.PHONY: synth
synth: $(SYNTH_DIR)/ddmc.v

# Synthesis reruns when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
SYNTH_STAMP  = $(SYNTH_DIR).stamp

$(SYNTH_STAMP): synth_stamp_force $(SYNTH_INPUTS)
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_INPUTS); echo "NUM_CHANNELS=$(NUM_CHANNELS)"; $(if $(RTL_DEFINES),echo "DEFINES=$(RTL_DEFINES)";) \
	   $(if $(SDC_VARS),echo "SDC_VARS=$(SDC_VARS)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: synthesis"; fi

.PHONY: synth_stamp_force
synth_stamp_force:

$(SYNTH_DIR)/ddmc.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SDC_VARS) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    FILES="$(RTL_FILES)" SDC=$(SYNTH_SDC) OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
	    $(if $(NUM_CHANNELS),NUM_CHANNELS=$(NUM_CHANNELS)) $(if $(RTL_DEFINES),DEFINES="$(RTL_DEFINES)") \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|logic_cells' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------
SIM_DIR      ?= $(BUILD)/$(BLOCK)/sim
SIM_SEED     ?= 1
SIM_PLUSARGS ?= +test=workload
SIM_MODELS    = -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) \
                $(SRAM_KIT)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(PLATFORM)/verilog/sg13g2_stdcell.v

.PHONY: sim sim-gates
sim:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) \
	    $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD) > $(SIM_DIR)/rtl.log 2>&1; status=$$?; tail -20 $(SIM_DIR)/rtl.log; exit $$status

# The netlist runs from unknown register values with the kit's cell models and no delays
sim-gates: $(SYNTH_DIR)/ddmc.v
	mkdir -p $(SIM_DIR)
	$(POPPY) sim -nospecify $(SIM_MODELS) $(SYNTH_DIR)/ddmc.v $(BENCH_FILES) --top $(BENCH_TOP) \
	    --seed $(SIM_SEED) $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD) > $(SIM_DIR)/gates.log 2>&1; status=$$?; tail -20 $(SIM_DIR)/gates.log; exit $$status

# Status merge bench on the first and the last lane. The simulator ends
# with status 0 after BENCH FAIL, so each run's last line decides.
MERGE_LANES ?= 0 $(shell echo $$(( $(or $(patsubst DDMC_NUM_CHANNELS=%,%,$(filter DDMC_NUM_CHANNELS=%,$(RTL_DEFINES))),5) - 1 )))

.PHONY: sim-merge
sim-merge:
	mkdir -p $(SIM_DIR)
	for lane in $(MERGE_LANES); do \
	    $(POPPY) sim $(SIM_MODELS) $(RTL_FILES) tb/ddmc_merge_tb.sv --top ddmc_merge_tb --seed $(SIM_SEED) \
	        +channel=$$lane +period_ns=$(CORE_PERIOD) > $(SIM_DIR)/merge_$$lane.log 2>&1; status=$$?; \
	    grep -E '^(ERROR|BENCH)' $(SIM_DIR)/merge_$$lane.log | head -5; \
	    [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/merge_$$lane.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# Four-state check: no control output is unknown once reset has acted,
# on the RTL and on the final netlist, which starts from unknown values
XCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: xcheck xcheck-rtl xcheck-gates
xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	mkdir -p $(SIM_DIR)
	$(POPPY) sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed 13 --threads 1 \
	    +test=xcheck +seed=13 +period_ns=$(CORE_PERIOD) > $(SIM_DIR)/xcheck_rtl.log 2>&1; status=$$?; \
	    tail -3 $(SIM_DIR)/xcheck_rtl.log; [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/xcheck_rtl.log | grep -qx 'BENCH PASS'

xcheck-gates:
	mkdir -p $(SIM_DIR)
	test -f $(XCHECK_NETLIST)
	$(POPPY) sim -nospecify $(SIM_MODELS) $(XCHECK_NETLIST) $(BENCH_FILES) --top $(BENCH_TOP) --seed 13 --threads 1 \
	    +test=xcheck +seed=13 +period_ns=$(CORE_PERIOD) > $(SIM_DIR)/xcheck_gates.log 2>&1; status=$$?; \
	    tail -3 $(SIM_DIR)/xcheck_gates.log; [ $$status -eq 0 ] && tail -1 $(SIM_DIR)/xcheck_gates.log | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# EQUIV_NETLIST is any netlist of the block, synthesized or laid out
EQUIV_NETLIST ?= $(SYNTH_DIR)/ddmc.v
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(BUILD)/$(BLOCK)/equiv
EQUIV_WALL_S  ?= 3600
EQUIV_EXPECT_FAILURE ?=

# Cells without logic that the layout adds
EQUIV_NO_LOGIC_CELLS = sg13g2_antennanp sg13g2_fill_[0-9]+ sg13g2_decap_[0-9]+

# The netlist copy loses scan_out, which the scan chains drive and the reference lacks,
# and the cells without logic. The outer time limit only guards against a hang past the job's own budget.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(GATESYN) ref --top ddmc --lib $(STD_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ddmc.v $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cat $(EQUIV_DIR)/ref/findings.txt
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/ddmc.v --top ddmc \
	    --drop-output scan_out --drop-cells '$(EQUIV_NO_LOGIC_CELLS)' | tee $(EQUIV_DIR)/net/changes.txt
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
	cd $$(realpath $(EQUIV_DIR)) && { timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    echo $$? > eqcheck.rc; }
	python3 tools/equiv_verdict.py --report $(EQUIV_DIR)/report.json --log $(EQUIV_DIR)/equiv.log \
	    --exit-code $(EQUIV_DIR)/eqcheck.rc --netlist $(EQUIV_NETLIST) --output $(EQUIV_DIR)/verdict.txt \
	    $(if $(EQUIV_EXPECT_FAILURE),--expect-failure '$(EQUIV_EXPECT_FAILURE)')

# Both final netlists, the base's and the flight revision's
EQUIV_FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
EQUIV_FINAL_DIR     ?= $(LAYOUT_DIR)/equiv-final
EQUIV_ECO_NETLIST   ?= $(ECO_DIR)/final.v
EQUIV_ECO_DIR       ?= $(ECO_DIR)/equiv

.PHONY: equiv-final equiv-eco
equiv-final:
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_FINAL_NETLIST) EQUIV_DIR=$(EQUIV_FINAL_DIR)

equiv-eco:
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_ECO_NETLIST) EQUIV_DIR=$(EQUIV_ECO_DIR)

# ----------------------------------------------------------------
# Equivalence bad cases
# ----------------------------------------------------------------
# One gate before the dl_valid register gets its dual function, and the
# proof must fail at dl_valid. Copies of that run's report and log are
# then broken one way each, and the verdict, which accepts the run
# itself, must refuse every copy for the named cause.
EQUIV_BAD_NETLIST ?= $(EQUIV_FINAL_NETLIST)
EQUIV_BAD_DIR     ?= $(LAYOUT_DIR)/equiv-bad
EQUIV_BAD_PORT    ?= dl_valid
EQUIV_BAD_CASES    = missing_report cut_report unknown_line time_out

EQUIV_BAD_CAUSE_missing_report = no report
EQUIV_BAD_CAUSE_cut_report     = report section 'comparison' is missing
EQUIV_BAD_CAUSE_unknown_line   = unparsed log line
EQUIV_BAD_CAUSE_time_out       = time-out

.PHONY: equiv-bad
equiv-bad:
	$(MAKE) $(EQUIV_BAD_NETLIST)
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)
	python3 tests/cases/equiv_bad/mutate.py gate $(EQUIV_BAD_NETLIST) $(EQUIV_BAD_DIR)/mutant.v \
	    --port '$(EQUIV_BAD_PORT)' --liberty $(STD_LIB)
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_BAD_DIR)/mutant.v EQUIV_DIR=$(EQUIV_BAD_DIR)/proof \
	    EQUIV_EXPECT_FAILURE='$(EQUIV_BAD_PORT)'

# Broken copies of the run
	$(foreach case,$(EQUIV_BAD_CASES),mkdir -p $(EQUIV_BAD_DIR)/$(case) && \
	    cp $(EQUIV_BAD_DIR)/proof/{report.json,equiv.log,eqcheck.rc} $(EQUIV_BAD_DIR)/$(case)/;)
	rm $(EQUIV_BAD_DIR)/missing_report/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["comparison"]; json.dump(report, open(sys.argv[1], "w"))' \
	    $(EQUIV_BAD_DIR)/cut_report/report.json
	echo 'a message in no format that the verdict knows' >> $(EQUIV_BAD_DIR)/unknown_line/equiv.log

# The same job with a two-second budget and no hints
	cp -r $(EQUIV_BAD_DIR)/proof/ref $(EQUIV_BAD_DIR)/proof/net $(EQUIV_BAD_DIR)/time_out/
	sed 's/^budget_wall_s: .*/budget_wall_s: 2/; /^hints:/d' $(EQUIV_BAD_DIR)/proof/job.yaml > $(EQUIV_BAD_DIR)/time_out/job.yaml
	cd $$(realpath $(EQUIV_BAD_DIR)/time_out) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.rc; }

	$(foreach case,$(EQUIV_BAD_CASES),\
	  if python3 tools/equiv_verdict.py --report $(EQUIV_BAD_DIR)/$(case)/report.json --log $(EQUIV_BAD_DIR)/$(case)/equiv.log \
	      --exit-code $(EQUIV_BAD_DIR)/$(case)/eqcheck.rc --output $(EQUIV_BAD_DIR)/$(case)/verdict.txt \
	      --expect-failure '$(EQUIV_BAD_PORT)' > /dev/null; then echo "EQUIV BAD FAIL: $(case) passed"; exit 1; fi; \
	  grep -m1 "^fault.*$(EQUIV_BAD_CAUSE_$(case))" $(EQUIV_BAD_DIR)/$(case)/verdict.txt \
	    || { echo "EQUIV BAD FAIL: $(case) failed for another cause"; exit 1; };)
	@echo "EQUIV BAD PASS"
