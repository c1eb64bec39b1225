# ----------------------------------------------------------------
# Makefile  Build, check and hand-off targets of ddmc
# ----------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
DESIGN  := ddmc
CONFIG  := signoff/$(DESIGN).toml
JOBS    ?= 8

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/views.mk
include checks/scan.mk
include eco/eco.mk

.PHONY: all ci bench mutants early-synth signoff signoff-quick record layout

all: gds views

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
layout: gds floorplan_check

# ----------------------------------------------------------------
# Checks before layout
# ----------------------------------------------------------------
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff-mutants

early-synth: synth
	signoff run $(CONFIG) -j $(JOBS) --early $(SYNTH_DIR)/ddmc.v --out $(BUILD)/signoff-early-synth

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
# The function checks, the flow through global placement with its
# stops, the proof of the placed netlist and the early sign-off of the
# placed design.
ci:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) place floorplan_check floorplan_check_bad
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/placed.v EQUIV_DIR=$(LAYOUT_DIR)/equiv-placed
	signoff run $(CONFIG) -j $(JOBS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff-early

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
# The project's own checks of what the sign-off command does not
# measure, each with the bad case that it must fail
OWN_CHECKS = floorplan_check floorplan_check_bad scan_shift scan_shift_bad xcheck \
             clock_report clock_report_bad hold_share hold_share_bad

.PHONY: own-checks
own-checks: gds
	$(MAKE) $(OWN_CHECKS)

# Both revisions, one whole sign-off at a time
signoff: gds views
	status=0; signoff run $(CONFIG) -j $(JOBS) || status=1; $(MAKE) own-checks || status=1; \
	  $(MAKE) eco-signoff || status=1; exit $$status

signoff-quick: gds
	signoff run $(CONFIG) -j $(JOBS) --only slack,electrical --out $(BUILD)/signoff-quick

record: gds views
	status=0; signoff run $(CONFIG) -j $(JOBS) --record || status=1; $(MAKE) own-checks || status=1; exit $$status
