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
include checks/scan.mk

.PHONY: all ci bench mutants early early-synth equiv-placed signoff signoff-quick record layout

all: route

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
layout: route floorplan_check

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
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff-ci
	$(MAKE) place floorplan_check floorplan_check_bad
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/placed.v EQUIV_DIR=$(LAYOUT_DIR)/equiv-placed
	signoff run $(CONFIG) -j $(JOBS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff-early

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
signoff: route
	signoff run $(CONFIG) -j $(JOBS)

signoff-quick: route
	signoff run $(CONFIG) -j $(JOBS) --only slack,electrical --out $(BUILD)/signoff-quick

record: route
	signoff run $(CONFIG) -j $(JOBS) --record
