# ----------------------------------------------------------------
# scan.mk  Scan shift simulation of the laid-out netlist
# ----------------------------------------------------------------

SCAN_DIR        ?= $(BUILD)/scan
SCAN_NETLIST    ?= $(if $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/routed.v)
SCAN_CHAINS     ?= 8
SCAN_THREADS    ?= 4
SCAN_SEED       ?= 1
SCAN_CELL_LIB   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SCAN_MODELS      = $(SCAN_DIR)/cells.v checks/scan/scan_clock_gate.sv checks/scan/scan_sram_stub.sv
SCAN_REFERENCE   = $(SCAN_DIR)/bad/reference

# Broken netlists and the fault that the trace must report on each
SCAN_FAULTS      = cross lockup sync_name sync_data gate out_gate
SCAN_SIM_FAULTS  = cross gate

SCAN_EXPECT_cross     = ends at scan_out
SCAN_EXPECT_lockup    = no lockup latch
SCAN_EXPECT_sync_name = ends on the synchronizer stage
SCAN_EXPECT_sync_data = takes data from the other clock
SCAN_EXPECT_gate      = has no test enable
SCAN_EXPECT_out_gate  = is not enabled by scan_en

.PHONY: scan_shift scan_shift_bad scan_bad_reference

# ----------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------
# Cell models from the kit's Liberty
$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIB)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; exit 1; }

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------
# $(call scan_copy,NETLIST,DIR)
define scan_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1) $(2)/netlist.v
endef

# $(call scan_trace,DIR)
scan_trace = python3 checks/scan/scan_chains.py $(1)/netlist.v --chains $(SCAN_CHAINS) --cells $(SCAN_MODELS) \
             --args-out $(1)/chains.args --list-out $(1)/chains.txt > $(1)/trace.log 2>&1

# The model is compiled without optimization, which halves the build
# and leaves a run of under a second.
# $(call scan_build,DIR)
define scan_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	    -j $(SCAN_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -Mdir $(1)/obj \
	    $(SCAN_MODELS) $(1)/netlist.v checks/scan/scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call scan_simulate,DIR,ARGS)
scan_simulate = $(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) $$(cat $(2)) > $(1)/shift.log 2>&1

# ----------------------------------------------------------------
# Shift test
# ----------------------------------------------------------------
scan_shift: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "scan shift test of $(SCAN_NETLIST)"
	$(call scan_copy,$(SCAN_NETLIST),$(SCAN_DIR)/shift)
	$(call scan_trace,$(SCAN_DIR)/shift); status=$$?; grep '^SCAN' $(SCAN_DIR)/shift/trace.log; exit $$status
	$(call scan_build,$(SCAN_DIR)/shift)
	$(call scan_simulate,$(SCAN_DIR)/shift,$(SCAN_DIR)/shift/chains.args); status=$$?; \
	  grep -E 'SCAN SHIFT|Verilator: \$$finish' $(SCAN_DIR)/shift/shift.log; \
	  grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift/shift.log && exit $$status; exit 1

# ----------------------------------------------------------------
# Broken netlists
# ----------------------------------------------------------------
# Each broken copy must fail the trace with its own fault, and the
# copies in SCAN_SIM_FAULTS must also fail the shift test when it is
# run with the unbroken netlist's chain lengths.
scan_shift_bad: $(addprefix scan_bad_trace_,$(SCAN_FAULTS)) $(addprefix scan_bad_sim_,$(SCAN_SIM_FAULTS))
	@echo "scan shift check failed every broken netlist as expected"

scan_bad_reference: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_copy,$(SCAN_NETLIST),$(SCAN_REFERENCE))
	$(call scan_trace,$(SCAN_REFERENCE)) || { grep '^SCAN' $(SCAN_REFERENCE)/trace.log; echo "the unbroken netlist fails the trace"; exit 1; }

scan_bad_trace_%: scan_bad_reference
	rm -rf $(SCAN_DIR)/bad/$*
	mkdir -p $(SCAN_DIR)/bad/$*
	python3 checks/scan/scan_break.py $* $(SCAN_REFERENCE)/netlist.v $(SCAN_REFERENCE)/chains.txt $(SCAN_DIR)/bad/$*/netlist.v
	@if $(call scan_trace,$(SCAN_DIR)/bad/$*); then echo "SCAN BAD FAIL: the trace passed the $* fault"; exit 1; fi
	@grep -F '$(SCAN_EXPECT_$*)' $(SCAN_DIR)/bad/$*/trace.log | head -3 || true
	@grep -q -F '$(SCAN_EXPECT_$*)' $(SCAN_DIR)/bad/$*/trace.log || { echo "SCAN BAD FAIL: the trace missed the $* fault"; exit 1; }

scan_bad_sim_%: scan_bad_trace_%
	@echo "shift test of the $* fault with the unbroken chain lengths"
	$(call scan_build,$(SCAN_DIR)/bad/$*)
	@if $(call scan_simulate,$(SCAN_DIR)/bad/$*,$(SCAN_REFERENCE)/chains.args); then \
	  echo "SCAN BAD FAIL: the shift test passed the $* fault"; exit 1; fi
	@grep -E '^SCAN SHIFT chain [0-9]+: length' $(SCAN_DIR)/bad/$*/shift.log
	@grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/bad/$*/shift.log || { echo "SCAN BAD FAIL: the shift test of the $* fault stopped without a verdict"; exit 1; }
