# ----------------------------------------------------------------
# views.mk  Hand-off views of the base and flight revisions
# ----------------------------------------------------------------

ECO_DIR         ?= build/$(BLOCK)-eco
SIGNOFF_DIR     ?= $(BUILD)/signoff/$(BLOCK)
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(BLOCK)_eco
VIEW_REVISIONS  ?= base eco

# Layout, sign-off configuration, sign-off report and targets of each revision
VIEW_LAYOUT_base = $(LAYOUT_DIR)
VIEW_CONFIG_base = signoff/$(BLOCK).toml
VIEW_REPORT_base = $(SIGNOFF_DIR)
VIEW_LIMITS_base = signoff/ddmc_base.limits.toml
VIEW_LAYOUT_eco  = $(ECO_DIR)
VIEW_CONFIG_eco  = signoff/$(BLOCK)_eco.toml
VIEW_REPORT_eco  = $(ECO_SIGNOFF_DIR)
VIEW_LIMITS_eco  = signoff/ddmc_eco.limits.toml

# Metal-only noise revisions of the derivative's base and flight layouts
VIEW_LAYOUT_si     = build/$(BLOCK)-si
VIEW_CONFIG_si     = signoff/$(BLOCK)_si.toml
VIEW_REPORT_si     = $(BUILD)/signoff/$(BLOCK)_si
VIEW_LIMITS_si     = signoff/ddmc_base.limits.toml
VIEW_LAYOUT_eco_si = build/$(BLOCK)-eco-si
VIEW_CONFIG_eco_si = signoff/$(BLOCK)_eco_si.toml
VIEW_REPORT_eco_si = $(BUILD)/signoff/$(BLOCK)_eco_si
VIEW_LIMITS_eco_si = signoff/ddmc_eco.limits.toml
# The 140 MHz speed grade: one revision, its closing ECO's layout
VIEW_LAYOUT_grade  = build/ddmc6_140m-eco
VIEW_CONFIG_grade  = signoff/ddmc6_140m.toml
VIEW_REPORT_grade  = $(BUILD)/signoff/ddmc6_140m
VIEW_LIMITS_grade  = signoff/ddmc6_140m.limits.toml
VIEW_ALL_REVISIONS = $(if $(filter ddmc6_140m,$(BLOCK)),grade,base eco $(if $(filter ddmc6,$(BLOCK)),si eco_si))

.PHONY: views views_check views_check_bad $(foreach revision,$(VIEW_ALL_REVISIONS),views-$(revision) views_check-$(revision))

views:       $(addprefix views-,$(VIEW_REVISIONS))
views_check: $(addprefix views_check-,$(VIEW_REVISIONS))

# ----------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------
VIEW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_SRAM      = RM_IHPSG13_2P_512x32_c2_bm_bist
VIEW_CORNERS   = slow typ fast
VIEW_MODES     = func shift

VIEW_LIBS_slow = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_SRAM_KIT)/lib/$(VIEW_SRAM)_slow_1p08V_125C.lib
VIEW_LIBS_typ  = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $(VIEW_SRAM_KIT)/lib/$(VIEW_SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_SRAM_KIT)/lib/$(VIEW_SRAM)_fast_1p32V_m55C.lib

# The platform ships one set of extraction rules, so the slow and fast
# files hold one extraction and the typical corner reads the slow one.
VIEW_SPEF_slow = slow
VIEW_SPEF_typ  = slow
VIEW_SPEF_fast = fast

# Shell words NAME=value that a sign-off configuration passes to the
# constraints of one mode, such as the late change's hold uncertainty.
# The last word must be 'ok', so that a file that does not parse stops
# the recipe instead of leaving the base values in force.
# $(call view_mode_vars,CONFIG,MODE)
view_mode_vars = $(call view_parsed,$(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
  print(*[f"{k}={v}" for m in modes if m["name"] == sys.argv[2] for k, v in m.get("vars", {}).items()], "ok")' $(1) $(2)),$(1))

# Setup and hold uncertainty and maximum transition of a limits file
# $(call view_limits,LIMITS)
view_limits = $(call view_parsed,$(shell python3 -c 'import sys, tomllib; \
  timing = tomllib.load(open(sys.argv[1], "rb"))["timing"]; \
  clock = [c for c in timing["clock"] if c["name"] == "*" and "uncertainty_ns" in c][0]; \
  print("VIEWS_HOLD_UNCERTAINTY=%s VIEWS_SETUP_UNCERTAINTY=%s" % tuple(clock["uncertainty_ns"]), \
        "VIEWS_MAX_TRANSITION=%s" % timing["max_slew_ns"], "ok")' $(1)),$(1))

# The DEF that a sign-off configuration names, its variables filled in
# $(call view_signed_def,CONFIG)
view_signed_def = $(call view_parsed,$(shell python3 -c 'import sys, tomllib; \
  config = tomllib.load(open(sys.argv[1], "rb")); path = config["files"]["def"]; \
  [path := path.replace("$$" + k, v) for k, v in config.get("vars", {}).items()]; print(path, "ok")' $(1)),$(1))

view_parsed = $(if $(filter ok,$(lastword $(1))),$(filter-out ok,$(1)),$(error $(2) gives no values))

# ----------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------
# $(1) revision, $(2) layout folder, $(3) views folder, $(4) work folder
define view_revision
VIEW_FILES_$(1) = $(3)/ddmc.gds $(3)/ddmc.lef $(3)/ddmc.v $(3)/ddmc_slow.spef $(3)/ddmc_fast.spef \
                  $(foreach corner,$(VIEW_CORNERS),$(3)/ddmc_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/ddmc_$(mode)_$(corner).sdc)) \
                  $(3)/signoff_report.json $(3)/signoff_summary.txt $(3)/hold_share.rpt \
                  $(if $(filter eco grade,$(1)),$(3)/eco_changes.rpt) \
                  $(if $(filter si eco_si,$(1)),$(3)/wiring_changes.rpt)

views-$(1): $(3)/README.txt

$(3)/ddmc.gds: $(2)/final.gds
	@mkdir -p $(3)
	cp $$< $$@

$(3)/ddmc.v: $(2)/final.v
	@mkdir -p $(3)
	cp $$< $$@

$(3)/ddmc.lef $(3)/ddmc_slow.spef $(3)/ddmc_fast.spef &: $(2)/final.odb flow/views.tcl
	@mkdir -p $(3) $(2)/logs
	VIEW_STEP=abstract VIEW_LAYOUT=$(2) VIEW_DIR=$(3) $$(call pnr_run,flow/views.tcl,$(2)/logs/views_abstract.log)

# Each timing model is written in a session with only its own corner
# loaded, because a session with several corners gives the fast model
# the slow clock-to-output. The models are written from the functional
# constraints without set_driving_cell, which would count the clock
# port's driver into every arc.
$(4)/ddmc_model.sdc: constraints/ddmc_func.sdc
	@mkdir -p $(4)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@if grep -q set_driving_cell $$@; then echo "set_driving_cell is left in $$@"; rm -f $$@; exit 1; fi

$(3)/ddmc_%.lib: $(2)/final.odb flow/views.tcl $(4)/ddmc_model.sdc $(VIEW_CONFIG_$(1))
	@mkdir -p $(3) $(2)/logs
	env $$(call view_mode_vars,$(VIEW_CONFIG_$(1)),func) VIEW_STEP=model VIEW_CORNER=$$* VIEW_LAYOUT=$(2) VIEW_DIR=$(3) \
	  VIEW_SDC=$(4)/ddmc_model.sdc VIEW_LIBS="$$(VIEW_LIBS_$$*)" $$(call pnr_run,flow/views.tcl,$(2)/logs/views_$$*.log)

$(3)/hold_share.rpt: $(2)/final.def checks/hold_share.tcl
	@mkdir -p $(3) $(4)
	set -o pipefail; HOLD_DEF=$(2)/final.def openroad -no_splash -exit checks/hold_share.tcl 2>&1 \
	  | tee $(4)/hold_share.log | grep -v '^\[INFO\|^read' > $$@.new
	mv $$@.new $$@

$(3)/signoff_report.json $(3)/signoff_summary.txt &: $(VIEW_REPORT_$(1))/report.json $(2)/final.def flow/views.tcl \
                                                    $(VIEW_CONFIG_$(1))
	@mkdir -p $(3)
	VIEW_STEP=summary VIEW_LAYOUT=$(2) VIEW_DIR=$(3) VIEW_REPORT=$$< \
	  VIEW_SIGNED_DEF=$$(call view_signed_def,$(VIEW_CONFIG_$(1))) tclsh flow/views.tcl

$(3)/README.txt: $$(VIEW_FILES_$(1)) flow/views.tcl
	VIEW_STEP=manifest VIEW_REVISION=$(1) VIEW_LAYOUT=$(2) VIEW_DIR=$(3) VIEW_CONFIG=$(VIEW_CONFIG_$(1)) \
	  VIEW_FILES="$$(notdir $$(VIEW_FILES_$(1)))" tclsh flow/views.tcl
endef

# $(1) revision, $(2) layout folder, $(3) views folder, $(4) work folder, $(5) mode
define view_constraints
$(3)/ddmc_$(5)_%.sdc: $(2)/final.def $(3)/ddmc_slow.spef $(3)/ddmc_fast.spef flow/handoff_sdc.tcl flow/settings.tcl \
                      constraints/ddmc_$(5).sdc $(VIEW_CONFIG_$(1))
	@mkdir -p $(4)
	env $$(call view_mode_vars,$(VIEW_CONFIG_$(1)),$(5)) HANDOFF_SOURCE=constraints/ddmc_$(5).sdc HANDOFF_SDC=$$@ \
	  HANDOFF_SLACK=$(4)/ddmc_$(5)_$$*.slack HANDOFF_CORNER=$$* HANDOFF_DEF=$(2)/final.def \
	  HANDOFF_SPEF=$(3)/ddmc_$$(VIEW_SPEF_$$*).spef HANDOFF_LIBS="$$(VIEW_LIBS_$$*)" \
	  openroad -no_splash -threads $(PNR_THREADS) -exit flow/handoff_sdc.tcl > $(4)/handoff_$(5)_$$*.log 2>&1 \
	  || { grep -v '^\[INFO' $(4)/handoff_$(5)_$$*.log | tail -20; rm -f $$@; exit 1; }
	@grep '^HANDOFF' $(4)/handoff_$(5)_$$*.log
endef

$(foreach revision,$(VIEW_ALL_REVISIONS),$(eval $(call view_revision,$(revision),$(VIEW_LAYOUT_$(revision)),$(VIEW_LAYOUT_$(revision))/views,$(VIEW_LAYOUT_$(revision))/views_work)))
$(foreach revision,$(VIEW_ALL_REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(revision),$(VIEW_LAYOUT_$(revision)),$(VIEW_LAYOUT_$(revision))/views,$(VIEW_LAYOUT_$(revision))/views_work,$(mode)))))

# The ECO run writes its change report with its database.
$(ECO_DIR)/reports/eco_changes.rpt: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/views/eco_changes.rpt: $(ECO_DIR)/reports/eco_changes.rpt
	@mkdir -p $(dir $@)
	cp $< $@

# The noise revisions carry their list of rerouted nets.
$(foreach revision,si eco_si,$(VIEW_LAYOUT_$(revision))/views/wiring_changes.rpt): %/views/wiring_changes.rpt: %/reports/wiring_changes.rpt
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------
# Each part runs in a fresh session: the abstract against the final
# DEF, the timing models, and the netlist with its parasitics and the
# hand-off constraints at every mode and corner, three corners at once.
# $(call views_check_run,REVISION,VIEWS,DEF,WORK)
views_check_run = \
  status=0; mkdir -p $(4); rm -f $(4)/views_check_*.log $(4)/views_check_*.failed; \
  VIEWS_CHECK_PART=abstract VIEWS_DIR=$(2) VIEWS_DEF=$(3) openroad -no_splash -exit checks/views_check.tcl \
    > $(4)/views_check_abstract.log 2>&1 || status=1; \
  VIEWS_CHECK_PART=models VIEWS_DIR=$(2) VIEWS_LIBS="$(VIEW_LIBS_slow)" sta -no_splash -exit checks/views_check.tcl \
    > $(4)/views_check_models.log 2>&1 || status=1; \
  for mode in $(VIEW_MODES); do \
    for corner in $(VIEW_CORNERS); do \
      case $$corner in slow) libs="$(VIEW_LIBS_slow)"; spef=$(VIEW_SPEF_slow);; \
                       typ)  libs="$(VIEW_LIBS_typ)";  spef=$(VIEW_SPEF_typ);; \
                       fast) libs="$(VIEW_LIBS_fast)"; spef=$(VIEW_SPEF_fast);; esac; \
      { env $(call view_limits,$(VIEW_LIMITS_$(1))) VIEWS_CHECK_PART=timing VIEWS_DIR=$(2) VIEWS_MODE=$$mode \
          VIEWS_CORNER=$$corner VIEWS_SPEF_CORNER=$$spef VIEWS_LIBS="$$libs" VIEWS_SLACK=$(4)/ddmc_$${mode}_$$corner.slack \
          sta -no_splash -exit checks/views_check.tcl > $(4)/views_check_$${mode}_$$corner.log 2>&1 \
          || touch $(4)/views_check_$${mode}_$$corner.failed; } & \
    done; \
    wait; \
  done; \
  grep -h '^CHECK' $(4)/views_check_*.log; \
  if ls $(4)/views_check_*.failed > /dev/null 2>&1; then status=1; fi; \
  exit $$status

views_check-base: views-base
	@$(call views_check_run,base,$(VIEW_LAYOUT_base)/views,$(VIEW_LAYOUT_base)/final.def,$(VIEW_LAYOUT_base)/views_work)

views_check-eco: views-eco
	@$(call views_check_run,eco,$(VIEW_LAYOUT_eco)/views,$(VIEW_LAYOUT_eco)/final.def,$(VIEW_LAYOUT_eco)/views_work)

views_check-si: views-si
	@$(call views_check_run,si,$(VIEW_LAYOUT_si)/views,$(VIEW_LAYOUT_si)/final.def,$(VIEW_LAYOUT_si)/views_work)

views_check-eco_si: views-eco_si
	@$(call views_check_run,eco_si,$(VIEW_LAYOUT_eco_si)/views,$(VIEW_LAYOUT_eco_si)/final.def,$(VIEW_LAYOUT_eco_si)/views_work)

views_check-grade: views-grade
	@$(call views_check_run,grade,$(VIEW_LAYOUT_grade)/views,$(VIEW_LAYOUT_grade)/final.def,$(VIEW_LAYOUT_grade)/views_work)

# Each listed fault is put into a copy of the flight views, and the
# check must fail on it with the expected message.
VIEWS_BAD = tests/cases/views_bad

views_check_bad: views-eco
	@status=0; work=$(VIEW_LAYOUT_eco)/views_bad; rm -rf $$work; mkdir -p $$work; \
	while read -r fault part pattern; do \
	  case $$fault in ''|'#'*) continue;; esac; \
	  python3 $(VIEWS_BAD)/make_bad.py $$fault $(VIEW_LAYOUT_eco)/views $$work/$$fault || { status=1; continue; }; \
	  log=$$work/$$fault.log; \
	  if [ $$part = abstract ]; then \
	    VIEWS_CHECK_PART=abstract VIEWS_DIR=$$work/$$fault VIEWS_DEF=$(VIEW_LAYOUT_eco)/final.def \
	      openroad -no_splash -exit checks/views_check.tcl > $$log 2>&1; result=$$?; \
	  elif [ $$part = models ]; then \
	    VIEWS_CHECK_PART=models VIEWS_DIR=$$work/$$fault VIEWS_LIBS="$(VIEW_LIBS_slow)" sta -no_splash -exit checks/views_check.tcl > $$log 2>&1; result=$$?; \
	  else \
	    env $(call view_limits,$(VIEW_LIMITS_eco)) VIEWS_CHECK_PART=timing VIEWS_DIR=$$work/$$fault VIEWS_MODE=func \
	      VIEWS_CORNER=slow VIEWS_SPEF_CORNER=$(VIEW_SPEF_slow) VIEWS_LIBS="$(VIEW_LIBS_slow)" \
	      VIEWS_SLACK=$(VIEW_LAYOUT_eco)/views_work/ddmc_func_slow.slack \
	      sta -no_splash -exit checks/views_check.tcl > $$log 2>&1; result=$$?; \
	  fi; \
	  if [ $$result -eq 0 ]; then echo "views check passed the bad case $$fault"; status=1; \
	  elif grep -q "^CHECK FAIL: .*$$pattern" $$log; then echo "views check failed $$fault as expected: $$(grep -m1 "^CHECK FAIL: .*$$pattern" $$log)"; \
	  else echo "views check failed $$fault without the expected message '$$pattern'"; status=1; fi; \
	done < $(VIEWS_BAD)/faults.txt; \
	if [ $$status -eq 0 ]; then echo "views check failed every listed fault as expected"; fi; \
	exit $$status
