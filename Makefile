# ----------------------------------------------------------------
# Makefile  Build, check and hand-off targets of ddmc
# ----------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
# BLOCK=ddmc6 selects the six-channel derivative, BLOCK=ddmc6_140m its
# 140 MHz speed grade
BLOCK   ?= ddmc
CONFIG  := signoff/$(BLOCK).toml
JOBS    ?= 8

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/views.mk
include checks/scan.mk
include checks/noise.mk
include checks/noise_margins.mk
include checks/noise_transient.mk
include checks/rule_spacing.mk
include eco/eco.mk
include eco/noise.mk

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
	signoff run $(CONFIG) -j $(JOBS) --early $(SYNTH_DIR)/ddmc.v --out $(BUILD)/signoff-early-synth-$(BLOCK)

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
# The function checks, the flow through global placement with its
# stops, the proof of the placed netlist and the early sign-off of the
# placed design.
ci:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff-ci
	signoff run signoff/ddmc6_140m.toml -j $(JOBS) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff-ci-140m
	$(MAKE) place floorplan_check floorplan_check_bad floorplan_fit_bad
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/placed.v EQUIV_DIR=$(LAYOUT_DIR)/equiv-placed
	signoff run $(CONFIG) -j $(JOBS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff-early

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------
# What the sign-off command does not measure, on each finished layout,
# each check with the bad case that it must fail
OWN_CHECKS = floorplan_check floorplan_check_bad floorplan_fit_bad scan_shift scan_shift_bad xcheck \
             clock_report clock_report_bad hold_share hold_share_bad $(OWN_CHECKS_$(BLOCK))

# The derivative's planned reset and scan enable trees, and for the
# speed grade also the coupling noise of its quiet nets and the spacing
# of every net under a routing rule
OWN_CHECKS_ddmc6      = tree_report tree_report_bad tree_report_port_bad
OWN_CHECKS_ddmc6_140m = tree_report tree_report_bad tree_report_port_bad noise_check noise_check_bad \
                        rule_spacing rule_spacing_bad

# $(call own_checks,LAYOUT)
own_checks = $(MAKE) $(OWN_CHECKS) CHECK_LAYOUT=$(1) FLOORPLAN_CHECK_DEF=$(1)/final.def \
               SCAN_NETLIST=$(1)/final.v SCAN_DIR=$(1)/scan XCHECK_NETLIST=$(1)/final.v SIM_DIR=$(1)/sim

.PHONY: own-checks own-checks-base own-checks-eco
own-checks: own-checks-base own-checks-eco

own-checks-base: gds
	$(call own_checks,$(LAYOUT_DIR))

own-checks-eco: eco-gds
	$(call own_checks,$(ECO_DIR))

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
# Both revisions from synthesis to GDS, one whole sign-off at a time,
# then the own checks and the equivalence proof of each final netlist.
# Every step runs, and the target fails if any of them fails.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS   = $(BUILD)/signoff-logs

# $(call signoff_run,CONFIG,NAME)
signoff_run = mkdir -p $(SIGNOFF_LOGS); set -o pipefail; \
              signoff run $(1) -j $(JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$(2).log

signoff:
	status=0; \
	$(MAKE) gds || status=1; \
	{ $(call signoff_run,$(CONFIG),$(BLOCK)); } || status=1; \
	$(MAKE) own-checks-base || status=1; \
	$(MAKE) equiv-final equiv-bad || status=1; \
	$(MAKE) eco-gds || status=1; \
	$(if $(ECO_EXCEPT_$(BLOCK)),$(MAKE) $(ECO_EXCEPT_$(BLOCK)) || status=1;) \
	{ $(call signoff_run,$(ECO_CONFIG),$(BLOCK)_eco); } || status=1; \
	$(MAKE) eco-report || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) views views_check views_check_bad || status=1; \
	exit $$status

# The same, with both sign-off runs recorded
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# Both revisions of the six-channel derivative
.PHONY: signoff-ddmc6 record-ddmc6
signoff-ddmc6:
	$(MAKE) signoff BLOCK=ddmc6

record-ddmc6:
	$(MAKE) signoff BLOCK=ddmc6 SIGNOFF_FLAGS=--record

signoff-quick: gds
	signoff run $(CONFIG) -j $(JOBS) --only slack,electrical --out $(BUILD)/signoff-quick

# ----------------------------------------------------------------
# Metal-only noise revisions of the derivative
# ----------------------------------------------------------------
# Both layouts of release 1.1 are rebuilt and compared with the released
# ones (hashes of run r13's final DEF and netlists, written by
# sha256sum). Each is then measured, its nets over the noise limit are
# rerouted, and both cured revisions are signed off whole, one at a
# time, with the own checks, the noise check after the cure, the proof
# of each final netlist, the worst paths and the hand-off views.
SI_RELEASED = runs/release-1.1-layouts.sha256
SI_BLOCK    = BLOCK=ddmc6

.PHONY: si-released signoff-si record-si worst-paths-si
si-released:
	$(MAKE) gds eco-gds $(SI_BLOCK)
	sha256sum --check $(SI_RELEASED)

# $(call si_revision_checks,LAYOUT,REVISION)
si_revision_checks = $(MAKE) $(OWN_CHECKS) $(OWN_CHECKS_ddmc6) $(SI_BLOCK) CHECK_LAYOUT=$(1) FLOORPLAN_CHECK_DEF=$(1)/final.def \
                       SCAN_NETLIST=$(1)/final.v SCAN_DIR=$(1)/scan XCHECK_NETLIST=$(1)/final.v SIM_DIR=$(1)/sim || status=1; \
                     $(MAKE) si-after-$(2) $(SI_BLOCK) || status=1; \
                     $(MAKE) equiv $(SI_BLOCK) EQUIV_NETLIST=$(1)/final.v EQUIV_DIR=$(1)/equiv || status=1;

signoff-si:
	status=0; \
	$(MAKE) si-released || status=1; \
	$(MAKE) si-before si-gds si-changes si-changes-bad si-timing $(SI_BLOCK) || status=1; \
	{ $(call signoff_run,signoff/ddmc6_si.toml,ddmc6_si); } || status=1; \
	$(call si_revision_checks,build/ddmc6-si,base) \
	{ $(call signoff_run,signoff/ddmc6_eco_si.toml,ddmc6_eco_si); } || status=1; \
	$(call si_revision_checks,build/ddmc6-eco-si,eco) \
	$(MAKE) worst-paths-si || status=1; \
	$(MAKE) views-si views-eco_si views_check-si views_check-eco_si $(SI_BLOCK) || status=1; \
	exit $$status

record-si:
	$(MAKE) signoff-si SIGNOFF_FLAGS=--record

# The same noise check on both revisions of release 1.0, which is not
# changed: its layouts are rebuilt and compared with run r07's, and each
# is measured on the parasitics of a timing-only sign-off run.
SI_RELEASED_1_0 = runs/release-1.0-layouts.sha256

.PHONY: noise-release-1.0
noise-release-1.0:
	status=0; \
	$(MAKE) gds eco-gds BLOCK=ddmc || status=1; \
	sha256sum --check $(SI_RELEASED_1_0) || status=1; \
	for revision in ddmc ddmc_eco; do \
	  layout=build/$$(echo $$revision | tr _ -); \
	  signoff run signoff/$$revision.toml -j $(JOBS) --only slack --out $(BUILD)/signoff-noise-$$revision || status=1; \
	  $(MAKE) noise_check BLOCK=ddmc CHECK_LAYOUT=$$layout NOISE_PARASITICS=$(BUILD)/signoff-noise-$$revision/parasitics; \
	  grep '^CHECK \(PASS\|FAIL\): .* nets over' $$layout/checks/noise/noise.rpt || status=1; \
	done; \
	exit $$status

worst-paths-si:
	mkdir -p $(BUILD)/worst-paths
	python3 runs/worst_paths.py --self-test tests/cases/worst_paths_bad
	python3 runs/worst_paths.py $(BUILD)/signoff/ddmc6_si --out $(BUILD)/worst-paths/ddmc6_si-worst-paths.txt
	python3 runs/worst_paths.py $(BUILD)/signoff/ddmc6_eco_si --out $(BUILD)/worst-paths/ddmc6_eco_si-worst-paths.txt

# ----------------------------------------------------------------
# Worst paths of both revisions
# ----------------------------------------------------------------
.PHONY: worst-paths
worst-paths:
	mkdir -p $(BUILD)/worst-paths
	python3 runs/worst_paths.py --self-test tests/cases/worst_paths_bad
	python3 runs/worst_paths.py $(BUILD)/signoff/$(BLOCK) --out $(BUILD)/worst-paths/$(BLOCK)-worst-paths.txt
	python3 runs/worst_paths.py $(BUILD)/signoff/$(BLOCK)_eco --out $(BUILD)/worst-paths/$(BLOCK)_eco-worst-paths.txt

# ----------------------------------------------------------------
# 140 MHz speed grade
# ----------------------------------------------------------------
# Release 1.1's layouts come first: the grade keeps the die and pins of
# its base layout, and both must still equal run r13's. The grade is
# then laid out from its own synthesis with its closing ECO, signed off
# whole, and given every own check (each one runs whatever another
# gives), the proof of its final netlist, its worst paths and its
# hand-off views.
GRADE       = BLOCK=ddmc6_140m
GRADE_DIR   = build/ddmc6_140m-eco
GRADE_CHECK = $(GRADE) CHECK_LAYOUT=$(GRADE_DIR) FLOORPLAN_CHECK_DEF=$(GRADE_DIR)/final.def \
              SCAN_NETLIST=$(GRADE_DIR)/final.v SCAN_DIR=$(GRADE_DIR)/scan XCHECK_NETLIST=$(GRADE_DIR)/final.v \
              SIM_DIR=$(GRADE_DIR)/sim NOISE_PARASITICS=$(BUILD)/signoff/ddmc6_140m/parasitics

.PHONY: signoff-140m record-140m worst-paths-140m
signoff-140m:
	status=0; \
	$(MAKE) si-released || status=1; \
	$(MAKE) eco-gds $(GRADE) || status=1; \
	{ $(call signoff_run,signoff/ddmc6_140m.toml,ddmc6_140m); } || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_CHECKS_ddmc6_140m) $(GRADE_CHECK) || status=1; \
	$(MAKE) equiv $(GRADE) EQUIV_NETLIST=$(GRADE_DIR)/final.v EQUIV_DIR=$(GRADE_DIR)/equiv || status=1; \
	$(MAKE) worst-paths-140m || status=1; \
	$(MAKE) views-grade views_check-grade $(GRADE) || status=1; \
	exit $$status

record-140m:
	$(MAKE) signoff-140m SIGNOFF_FLAGS=--record

worst-paths-140m:
	mkdir -p $(BUILD)/worst-paths
	python3 runs/worst_paths.py --self-test tests/cases/worst_paths_bad
	python3 runs/worst_paths.py $(BUILD)/signoff/ddmc6_140m --out $(BUILD)/worst-paths/ddmc6_140m-worst-paths.txt

# Routed picture of the grade with its clock nets above the leaves drawn
# over it, and the quiet nets under a rule wider and brighter, and the
# global router's congestion map of its routing stage
GRADE_WORK = $(GRADE_DIR)/reports

.PHONY: images-140m
images-140m: $(GRADE_DIR)/final.def
	mkdir -p $(GRADE_WORK)
	awk '/^NETS /{nets = 1} nets && /^ *- / {name = $$2} nets && /NONDEFAULTRULE clock_space/ {print name}' $< \
	  | sort -u > $(GRADE_WORK)/clock_rule_nets.txt
	awk '/^NETS /{nets = 1} nets && /^ *- / {name = $$2} nets && /NONDEFAULTRULE quiet_(space|wide)/ {print name}' $< \
	  | sort -u > $(GRADE_WORK)/quiet_rule_nets.txt
	test -s $(GRADE_WORK)/clock_rule_nets.txt && test -s $(GRADE_WORK)/quiet_rule_nets.txt
	python3 flow/net_overlay.py --def $< --nets $(GRADE_WORK)/clock_rule_nets.txt \
	  --layer TopMetal2 --half_width 2000 --out $(GRADE_WORK)/overlay_clock.tcl
	python3 flow/net_overlay.py --def $< --nets $(GRADE_WORK)/quiet_rule_nets.txt \
	  --layer TopMetal1 --half_width 4000 --out $(GRADE_WORK)/overlay_quiet.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(abspath $(GRADE_WORK))/final_rules.png IMAGE_RESOLUTION=2.0 \
	  IMAGE_OVERLAY="$(GRADE_WORK)/overlay_clock.tcl $(GRADE_WORK)/overlay_quiet.tcl" \
	  openroad -no_splash -exit flow/image.tcl > $(GRADE_WORK)/image.log 2>&1 || { tail -5 $(GRADE_WORK)/image.log; exit 1; }
	$(MAKE) congestion_map $(GRADE)
