# ----------------------------------------------------------------
# eco.mk  Late change ECO on the routed base layout
# ----------------------------------------------------------------

ECO_DIR     ?= build/$(BLOCK)-eco
ECO_LOGS     = $(ECO_DIR)/logs
ECO_CONFIG   = signoff/$(BLOCK)_eco.toml
ECO_INPUTS   = eco/eco.tcl flow/macro_lead.tcl flow/rcx_extract.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl \
               $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_DIR)/final.odb

.PHONY: eco eco-gds eco-report eco-signoff eco-signoff-quick

# ----------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------
$(ECO_DIR)/eco.stamp: layout_stamps_force $(ECO_INPUTS)
	@mkdir -p $(ECO_LOGS)
	$(call content_stamp,$(ECO_INPUTS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	ECO_DIR=$(ECO_DIR) $(call pnr_run,eco/eco.tcl,$(ECO_LOGS)/eco.log)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def --gds $@ > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(ECO_LOGS)/gds.log

eco:     $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# ----------------------------------------------------------------
# Report and sign-off
# ----------------------------------------------------------------
# The change counts come from the ECO run, and the hold buffer share
# from the same check as the base layout's.
eco-report: $(ECO_DIR)/final.def
	@cat $(ECO_DIR)/reports/eco_changes.rpt
	set -o pipefail; HOLD_DEF=$(ECO_DIR)/final.def openroad -no_splash -exit checks/hold_share.tcl 2>&1 \
	  | tee $(ECO_LOGS)/hold_share.log | grep -v '^\[INFO\|^read'

eco-signoff-quick: $(ECO_DIR)/final.gds
	signoff run $(ECO_CONFIG) -j $(JOBS) --only slack,electrical,frozen --out $(BUILD)/signoff-eco-quick-$(BLOCK)

eco-signoff: $(ECO_DIR)/final.gds
	status=0; signoff run $(ECO_CONFIG) -j $(JOBS) || status=1; $(MAKE) eco-report || status=1; exit $$status

# ----------------------------------------------------------------
# Frozen-layout exceptions
# ----------------------------------------------------------------
# The derivative's ECO configuration names the cells that legalization
# moved, as a list generated from the change report. The check fails
# when the list and the report differ, and must fail on each bad case.
ECO_EXCEPT_ddmc6 = eco-except eco-except-bad

.PHONY: eco-except eco-except-bad eco-except-write
eco-except: $(ECO_DIR)/final.def
	python3 eco/frozen_except.py --check $(ECO_DIR)/reports/eco_changes.rpt $(ECO_CONFIG)

eco-except-bad:
	python3 eco/frozen_except.py --self-test tests/cases/frozen_except_bad

eco-except-write: $(ECO_DIR)/final.def
	python3 eco/frozen_except.py --write $(ECO_DIR)/reports/eco_changes.rpt $(ECO_CONFIG)
