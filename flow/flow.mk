# ----------------------------------------------------------------
# flow.mk  Layout stages from floorplan to hand-off views
# ----------------------------------------------------------------

# These are exported to the layout scripts, so they are set here rather
# than taken from the environment, where a make of another block left them.
LAYOUT_DIR        = build/$(BLOCK)
LAYOUT_NETLIST    = $(LAYOUT_DIR)/synth/ddmc.v
LAYOUT_SDC       ?= constraints/ddmc_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/ddmc_shift.sdc
LAYOUT_LOGS       = $(LAYOUT_DIR)/logs

# A derivative's settings, read after flow/settings.tcl, and the files
# that they read in turn
BLOCK_SETTINGS_ddmc6      = flow/settings_ddmc6.tcl
BLOCK_SETTINGS_ddmc6_140m = flow/settings_ddmc6_140m.tcl
BLOCK_SETTINGS            = $(BLOCK_SETTINGS_$(BLOCK))
SETTINGS_READ_ddmc6_140m  = flow/settings_ddmc6.tcl
BLOCK_SETTINGS_INPUTS     = $(BLOCK_SETTINGS) $(SETTINGS_READ_$(BLOCK))

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC BLOCK_SETTINGS

# The speed grade's core period and flight targets reach the constraints
# through the environment of every stage and check of that block. Other
# blocks get the constraints' own values, even when a make of the grade
# starts them.
SDC_VARS_ddmc6_140m = CORE_PERIOD_NS=7.142 HOLD_UNCERTAINTY_NS=0.06 MAX_TRANSITION_NS=0.9
SDC_VARS            = $(SDC_VARS_$(BLOCK))
ifneq ($(SDC_VARS),)
$(foreach var,$(SDC_VARS),$(eval export $(var)))
else
unexport CORE_PERIOD_NS HOLD_UNCERTAINTY_NS MAX_TRANSITION_NS
endif

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes, not
# its date: the stamp is rewritten only when the hash differs.
define content_stamp
	@mkdir -p $(dir $@) $(LAYOUT_LOGS)
	@{ sha256sum $(1); $(if $(SDC_VARS),echo "SDC_VARS=$(SDC_VARS)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl flow/check_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_NETLIST)
PLACE_INPUTS     = flow/place.tcl flow/port_segment.tcl flow/scan_stitch.tcl flow/signal_trees.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl flow/check_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/floorplan.odb
CTS_INPUTS       = flow/cts.tcl flow/macro_lead.tcl flow/macro_detour.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/placed.odb
ROUTE_INPUTS     = flow/route.tcl flow/macro_lead.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_DIR)/cts.odb
FINISH_INPUTS    = flow/finish.tcl flow/libraries.tcl flow/settings.tcl $(BLOCK_SETTINGS_INPUTS) flow/read_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/routed.odb

.PHONY: floorplan place cts route finish gds placed_image final_image floorplan_check floorplan_check_bad floorplan_fit_bad layout_stamps_force \
        tree_report tree_report_bad tree_report_port_bad congestion_map \
        clock_report clock_report_bad hold_share hold_share_bad
.DELETE_ON_ERROR:

layout_stamps_force:

$(LAYOUT_DIR)/floorplan.stamp: layout_stamps_force $(FLOORPLAN_INPUTS)
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/place.stamp: layout_stamps_force $(PLACE_INPUTS)
	$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/cts.stamp: layout_stamps_force $(CTS_INPUTS)
	$(call content_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/route.stamp: layout_stamps_force $(ROUTE_INPUTS)
	$(call content_stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/finish.stamp: layout_stamps_force $(FINISH_INPUTS)
	$(call content_stamp,$(FINISH_INPUTS))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(call pnr_run,flow/floorplan.tcl,$(LAYOUT_LOGS)/floorplan.log)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/place.stamp
	$(call pnr_run,flow/place.tcl,$(LAYOUT_LOGS)/place.log)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.stamp
	$(call pnr_run,flow/cts.tcl,$(LAYOUT_LOGS)/cts.log)

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/route.stamp
	$(call pnr_run,flow/route.tcl,$(LAYOUT_LOGS)/route.log)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/finish.stamp
	$(call pnr_run,flow/finish.tcl,$(LAYOUT_LOGS)/finish.log)

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/placed.odb ;
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

floorplan: $(LAYOUT_DIR)/floorplan.odb
place:     $(LAYOUT_DIR)/placed.odb
cts:       $(LAYOUT_DIR)/cts.odb
route:     $(LAYOUT_DIR)/routed.odb
finish:    $(LAYOUT_DIR)/final.odb
gds:       $(LAYOUT_DIR)/final.gds

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------
PYTHON_EXE ?= python3

# The finish stage writes the DEF and the netlist with its database, so
# what reads them depends on the database, which has the rule.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --gds $@ > $(LAYOUT_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(LAYOUT_LOGS)/gds.log

# ----------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/placed.def IMAGE_PNG=$(abspath $@) \
	  IMAGE_RESOLUTION=2.0 openroad -no_splash -exit flow/image.tcl > $(LAYOUT_LOGS)/placed_image.log 2>&1

placed_image: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_PNG=$(abspath $@) \
	  IMAGE_RESOLUTION=2.0 openroad -no_splash -exit flow/image.tcl > $(LAYOUT_LOGS)/final_image.log 2>&1

final_image: $(LAYOUT_DIR)/final.png

# Gcells over capacity in the global router's report, over the macros
$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/routed.odb flow/congestion_map.py
	python3 flow/congestion_map.py --def $(LAYOUT_DIR)/floorplan.def --report $(LAYOUT_DIR)/reports/congestion.rpt \
	  --png $@ --scale 0.3

congestion_map: $(LAYOUT_DIR)/congestion.png

FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def

floorplan_check: $(FLOORPLAN_CHECK_DEF)
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) CHECK_SETTINGS=flow/settings.tcl \
	  openroad -no_splash -exit checks/floorplan_check.tcl

# The bad case must fail, and on each rule that it breaks
floorplan_check_bad:
	@mkdir -p $(LAYOUT_LOGS)
	@if BLOCK_SETTINGS= CHECK_DEF=tests/cases/floorplan_bad/bad.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  openroad -no_splash -exit checks/floorplan_check.tcl > $(LAYOUT_LOGS)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep '^CHECK FAIL' $(LAYOUT_LOGS)/floorplan_check_bad.log | sed 's/:.*//' | sort > $(LAYOUT_LOGS)/floorplan_check_bad.seen
	@sort tests/cases/floorplan_bad/expected_failures.txt | diff - $(LAYOUT_LOGS)/floorplan_check_bad.seen
	@echo "floorplan check failed the bad case as expected"

# A netlist that has grown by a quarter no longer fits the frozen outline
floorplan_fit_bad: $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_DIR)/fit_bad
	@if FLOORPLAN_SETTINGS=tests/cases/floorplan_fit_bad/settings.tcl LAYOUT_DIR=$(LAYOUT_DIR)/fit_bad \
	  $(call pnr_run,flow/floorplan.tcl,$(LAYOUT_LOGS)/floorplan_fit_bad.log) > /dev/null 2>&1; then \
	  echo "floorplan passed a netlist that does not fit the outline"; exit 1; fi
	@grep '^FLOORPLAN macro area' $(LAYOUT_LOGS)/floorplan_fit_bad.log
	@grep -q '^FLOORPLAN FAIL: the netlist no longer fits' $(LAYOUT_LOGS)/floorplan_fit_bad.log
	@echo "floorplan stopped on the grown netlist as expected"

# ----------------------------------------------------------------
# Clock and hold checks of the finished layout
# ----------------------------------------------------------------
# CHECK_LAYOUT names the finished layout under check, base or flight
CHECK_LAYOUT ?= $(LAYOUT_DIR)
CHECK_LOGS    = $(CHECK_LAYOUT)/checks

# The speed grade reports its macro clock leads at every corner
CLOCK_CORNERS_ddmc6_140m = slow typ fast
CLOCK_CORNERS            = $(or $(CLOCK_CORNERS_$(BLOCK)),slow fast)
CLOCK_LEAD_BAD_ddmc6_140m = CLOCK_LEAD_MIN=1.2 CLOCK_LEAD_MAX=1.5
CLOCK_LEAD_BAD            = $(or $(CLOCK_LEAD_BAD_$(BLOCK)),CLOCK_LEAD_MIN=0.6 CLOCK_LEAD_MAX=0.8)

clock_report: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$< CLOCK_WORK=$(CHECK_LOGS) \
	    openroad -no_splash -threads $(PNR_THREADS) -exit checks/clock_report.tcl 2>&1 \
	    | tee $(CHECK_LOGS)/clock_report_$$corner.log | grep -v '^\[INFO\|^read\|WARNING STA-1010' || exit 1; \
	done

# A lead bound beyond this layout's leads (0.6 to 0.8 ns for the
# releases, 1.2 to 1.5 ns for the speed grade), so the check must fail
clock_report_bad: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	@if CLOCK_CORNER=slow CLOCK_DEF=$< CLOCK_WORK=$(CHECK_LOGS) $(CLOCK_LEAD_BAD) \
	  openroad -no_splash -threads $(PNR_THREADS) -exit checks/clock_report.tcl > $(CHECK_LOGS)/clock_report_bad.log 2>&1; then \
	  echo "clock report passed a lead bound that the layout cannot meet"; exit 1; fi
	@grep '^CHECK FAIL: .* macro clock pins lead' $(CHECK_LOGS)/clock_report_bad.log
	@echo "clock report failed the bad bound as expected"

hold_share: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; HOLD_DEF=$< openroad -no_splash -exit checks/hold_share.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/hold_share.log | grep -v '^\[INFO\|^read'

# A cap of 0.1 % is below this layout's share, so the check must fail
hold_share_bad: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	@if HOLD_DEF=$< HOLD_CAP_PCT=0.1 openroad -no_splash -exit checks/hold_share.tcl > $(CHECK_LOGS)/hold_share_bad.log 2>&1; then \
	  echo "hold share check passed a cap below the layout's share"; exit 1; fi
	@grep '^CHECK FAIL: hold buffers take' $(CHECK_LOGS)/hold_share_bad.log
	@echo "hold share check failed the low cap as expected"

# ----------------------------------------------------------------
# Reset and scan enable trees of the finished layout
# ----------------------------------------------------------------
tree_report: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; TREE_DEF=$< TREE_WORK=$(CHECK_LOGS) openroad -no_splash -threads $(PNR_THREADS) -exit checks/tree_report.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/tree_report.log | grep '^TREE\|^CHECK\|^[a-z_]* *[a-z_0-9]*  *[0-9]\|^tree'

# An insertion bound of 0.2 ns is below any tree of this size, so the check must fail
tree_report_bad: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	@if TREE_DEF=$< TREE_WORK=$(CHECK_LOGS) TREE_INSERTION_MAX=0.2 \
	  openroad -no_splash -threads $(PNR_THREADS) -exit checks/tree_report.tcl > $(CHECK_LOGS)/tree_report_bad.log 2>&1; then \
	  echo "tree report passed an insertion bound that the layout cannot meet"; exit 1; fi
	@grep '^CHECK FAIL: .* tree limits missed' $(CHECK_LOGS)/tree_report_bad.log
	@echo "tree report failed the low bound as expected"

# The core reset's tree is not driven from rst_dl_n, so the trace to that port must fail
tree_report_port_bad: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(CHECK_LOGS)
	@if TREE_DEF=$< TREE_WORK=$(CHECK_LOGS) TREE_PORTS="u_core_reset rst_dl_n u_dl_reset rst_dl_n scan_en scan_en" \
	  openroad -no_splash -threads $(PNR_THREADS) -exit checks/tree_report.tcl > $(CHECK_LOGS)/tree_report_port_bad.log 2>&1; then \
	  echo "tree report traced the core reset to a port that does not drive it"; exit 1; fi
	@grep '^CHECK FAIL: trace of u_core_reset .* not port rst_dl_n' $(CHECK_LOGS)/tree_report_port_bad.log
	@echo "tree report failed the wrong port as expected"
