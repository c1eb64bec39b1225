# ----------------------------------------------------------------
# noise.mk  Metal-only noise cure of both released revisions
# ----------------------------------------------------------------

# Each revision starts from its released final database. Its nets over
# the noise limit come from the noise check of that database, on the
# parasitics of a timing-only sign-off run, and are rerouted with wider
# spacing. The result is timed on the sign-off's parasitics again.
SI_REVISIONS       = base eco
SI_START_base      = $(LAYOUT_DIR)
SI_START_eco       = $(ECO_DIR)
SI_DIR_base        = build/$(BLOCK)-si
SI_DIR_eco         = build/$(BLOCK)-eco-si
SI_START_CONFIG_base = $(CONFIG)
SI_START_CONFIG_eco  = $(ECO_CONFIG)
SI_CONFIG_base     = signoff/$(BLOCK)_si.toml
SI_CONFIG_eco      = signoff/$(BLOCK)_eco_si.toml
SI_TIMING_VARS_base =
SI_TIMING_VARS_eco  = HOLD_UNCERTAINTY_NS=0.06 MAX_TRANSITION_NS=0.9
SI_CORNER_SPEF_slow = slow_1p08V_125C
SI_CORNER_SPEF_fast = fast_1p32V_m40C
# Release 1.1.1 was cured and judged by the limit of its time, 0.40 of
# the supply on the margins of the sign-off's slow and fast corners. Its
# rebuild keeps that method; the corrected limit is measured on it apart
# (noise-release-1.1.1).
SI_NOISE_METHOD = NOISE_LIMIT=0.40 NOISE_ALLOWANCE=0 \
                  NOISE_MARGIN_ARGS="--margins $(NOISE_MARGINS_CSV) --only-corners ss_1p08V_125C ff_1p32V_m40C"

.PHONY: si si-gds si-before si-changes si-changes-bad si-timing si-after si-image

# $(call si_rules,REVISION)
define si_rules
.PHONY: si-before-$(1) si-changes-$(1) si-timing-$(1) si-after-$(1)

# Noise of the released layout, on the parasitics of a timing-only
# sign-off run. Nets over the limit are expected here: the check's
# verdict is kept in its report and the list goes on to the cure.
si-before-$(1): $$(SI_START_$(1))/final.gds
	signoff run $$(SI_START_CONFIG_$(1)) -j $$(JOBS) --only slack --out $$(BUILD)/signoff-si-start-$(1)-$$(BLOCK)
	-$$(MAKE) noise_check $$(SI_NOISE_METHOD) CHECK_LAYOUT=$$(SI_START_$(1)) NOISE_PARASITICS=$$(BUILD)/signoff-si-start-$(1)-$$(BLOCK)/parasitics
	grep '^CHECK \(PASS\|FAIL\): .* nets over' $$(SI_START_$(1))/checks/noise/noise.rpt

$$(SI_START_$(1))/checks/noise/over.txt:
	$$(MAKE) si-before-$(1)

$$(SI_DIR_$(1))/nets.txt: $$(SI_START_$(1))/checks/noise/over.txt
	@mkdir -p $$(dir $$@)
	{ echo "# nets over the noise limit on $$(SI_START_$(1))/final.def, from its noise check"; cat $$<; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(SI_DIR_$(1))/final.odb: $$(SI_DIR_$(1))/nets.txt eco/noise_cure.tcl $$(SI_START_$(1))/final.odb
	@mkdir -p $$(SI_DIR_$(1))/logs
	CURE_START_DIR=$$(SI_START_$(1)) CURE_DIR=$$(SI_DIR_$(1)) CURE_NETS=$$< \
	  $$(call pnr_run,eco/noise_cure.tcl,$$(SI_DIR_$(1))/logs/cure.log) > $$(SI_DIR_$(1))/logs/cure.out 2>&1 \
	  || { tail -5 $$(SI_DIR_$(1))/logs/cure.out; exit 1; }
	@grep '^CURE' $$(SI_DIR_$(1))/logs/cure.out

$$(SI_DIR_$(1))/final.def $$(SI_DIR_$(1))/final.v: $$(SI_DIR_$(1))/final.odb ;

$$(SI_DIR_$(1))/final.gds: $$(SI_DIR_$(1))/final.odb flow/gds.py
	$$(PYTHON_EXE) flow/gds.py --def $$(SI_DIR_$(1))/final.def --gds $$@ > $$(SI_DIR_$(1))/logs/gds.log 2>&1 \
	  || { tail -20 $$(SI_DIR_$(1))/logs/gds.log; rm -f $$@; exit 1; }
	@grep '^GDS' $$(SI_DIR_$(1))/logs/gds.log

# Nets whose wiring changed, and what else stayed as it was
si-changes-$(1): $$(SI_DIR_$(1))/reports/wiring_changes.rpt

$$(SI_DIR_$(1))/reports/wiring_changes.rpt: $$(SI_DIR_$(1))/final.def eco/wiring_changes.py
	python3 eco/wiring_changes.py $$(SI_START_$(1))/final.def $$< --targets $$(SI_DIR_$(1))/nets.txt --out $$@ \
	  || { rm -f $$@; exit 1; }

# The stage's timer at each corner and mode, one session each, on its
# own extraction and on the sign-off's parasitics of a timing-only run
si-timing-$(1): $$(SI_DIR_$(1))/final.gds
	@set -o pipefail; status=0; signoff run $$(SI_CONFIG_$(1)) -j $$(JOBS) --only slack --out $$(BUILD)/signoff-si-stage-$(1)-$$(BLOCK) \
	  | tee $$(SI_DIR_$(1))/logs/signoff_slack.log || status=1; \
	for corner in slow fast; do for mode in func shift; do for source in layout signoff; do \
	  spef=$$$$([ $$$$source = layout ] && echo layout || echo $$(BUILD)/signoff-si-stage-$(1)-$$(BLOCK)/parasitics/$$$$([ $$$$corner = slow ] && echo $$(SI_CORNER_SPEF_slow) || echo $$(SI_CORNER_SPEF_fast)).spef); \
	  $$(SI_TIMING_VARS_$(1)) TIMING_DEF=$$(SI_DIR_$(1))/final.def TIMING_CORNER=$$$$corner TIMING_MODE=$$$$mode \
	  TIMING_PARASITICS=$$$$spef laypnr -no_splash -threads 2 -exit eco/stage_timing.tcl \
	  > $$(SI_DIR_$(1))/logs/timing_$$$${corner}_$$$${mode}_$$$$source.log 2>&1 & \
	  done; done; done; \
	for job in $$$$(jobs -p); do wait $$$$job || status=1; done; \
	grep -h '^TIMING' $$(SI_DIR_$(1))/logs/timing_*.log | sort > $$(SI_DIR_$(1))/reports/stage_timing.rpt; \
	cat $$(SI_DIR_$(1))/reports/stage_timing.rpt; \
	test $$$$(grep -c '^TIMING [a-z]* *[a-z]* *[a-z]* *setup' $$(SI_DIR_$(1))/reports/stage_timing.rpt) -eq 8 || status=1; \
	if grep -q 'setup *-\|hold *-' $$(SI_DIR_$(1))/reports/stage_timing.rpt; then echo "the stage's timer reads a negative slack"; status=1; fi; \
	exit $$$$status

# Picture of the cured layout with the rerouted nets drawn over it, the
# targets wider and brighter than the neighbours that the router moved
$$(SI_DIR_$(1))/final_noise.png: $$(SI_DIR_$(1))/reports/wiring_changes.rpt flow/image.tcl flow/net_overlay.py
	awk '$$$$2 == "neighbour" {print $$$$1}' $$< > $$(SI_DIR_$(1))/reports/neighbours.txt
	python3 flow/net_overlay.py --def $$(SI_DIR_$(1))/final.def --nets $$(SI_DIR_$(1))/reports/neighbours.txt \
	  --layer TopMetal2 --half_width 2000 --out $$(SI_DIR_$(1))/reports/overlay_neighbours.tcl
	python3 flow/net_overlay.py --def $$(SI_DIR_$(1))/final.def --nets $$(SI_DIR_$(1))/nets.txt \
	  --layer TopMetal1 --half_width 4000 --out $$(SI_DIR_$(1))/reports/overlay_targets.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$(SI_DIR_$(1))/final.def IMAGE_PNG=$$@ IMAGE_RESOLUTION=2.0 \
	  IMAGE_OVERLAY="$$(SI_DIR_$(1))/reports/overlay_neighbours.tcl $$(SI_DIR_$(1))/reports/overlay_targets.tcl" \
	  openroad -no_splash -exit flow/image.tcl > $$(SI_DIR_$(1))/logs/image.log 2>&1 || { tail -5 $$(SI_DIR_$(1))/logs/image.log; exit 1; }

# Noise of the cured layout, on the parasitics of its whole sign-off
si-after-$(1): $$(SI_DIR_$(1))/final.gds
	$$(MAKE) noise_check $$(SI_NOISE_METHOD) CHECK_LAYOUT=$$(SI_DIR_$(1)) \
	  NOISE_PARASITICS=$$(BUILD)/signoff/$$(notdir $$(basename $$(SI_CONFIG_$(1))))/parasitics
	$$(MAKE) noise_check_bad CHECK_LAYOUT=$$(SI_DIR_$(1)) \
	  NOISE_PARASITICS=$$(BUILD)/signoff/$$(notdir $$(basename $$(SI_CONFIG_$(1))))/parasitics
endef

$(foreach revision,$(SI_REVISIONS),$(eval $(call si_rules,$(revision))))

# A cell moved by one site in a copy of the cured layout must fail the
# comparison of wiring changes.
si-changes-bad: $(SI_DIR_base)/final.def
	@mkdir -p $(SI_DIR_base)/bad
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 99999999 /' $< > $(SI_DIR_base)/bad/moved.def
	@if python3 eco/wiring_changes.py $(SI_START_base)/final.def $(SI_DIR_base)/bad/moved.def --targets $(SI_DIR_base)/nets.txt \
	  --out $(SI_DIR_base)/bad/moved.rpt > $(SI_DIR_base)/bad/moved.log; then \
	  echo "wiring comparison passed a moved cell"; exit 1; fi
	@grep '^FAULT COMPONENTS differ' $(SI_DIR_base)/bad/moved.rpt
	@echo "wiring comparison failed the moved cell as expected"

si:         $(foreach revision,$(SI_REVISIONS),$(SI_DIR_$(revision))/final.odb)
si-gds:     $(foreach revision,$(SI_REVISIONS),$(SI_DIR_$(revision))/final.gds)
si-before:  $(foreach revision,$(SI_REVISIONS),si-before-$(revision))
si-changes: $(foreach revision,$(SI_REVISIONS),si-changes-$(revision))
si-timing:  $(foreach revision,$(SI_REVISIONS),si-timing-$(revision))
si-after:   $(foreach revision,$(SI_REVISIONS),si-after-$(revision))
si-image:   $(foreach revision,$(SI_REVISIONS),$(SI_DIR_$(revision))/final_noise.png)

# Both cured revisions of release 1.1.1 at the corrected limit, which
# covers every MOS corner of the kit. The release is not changed, and a
# net over the limit is listed open in its notes, so the verdict is kept
# and printed here and the target fails only if the check cannot run.
.PHONY: noise-release-1.1.1
noise-release-1.1.1:
	@status=0; for revision in base eco; do \
	  layout=$$([ $$revision = base ] && echo $(SI_DIR_base) || echo $(SI_DIR_eco)); \
	  config=$$([ $$revision = base ] && echo $(SI_CONFIG_base) || echo $(SI_CONFIG_eco)); \
	  $(MAKE) noise_check CHECK_LAYOUT=$$layout NOISE_PARASITICS=$(BUILD)/signoff/$$(basename $$config .toml)/parasitics; \
	  grep '^CHECK \(PASS\|FAIL\): .* nets over' $$layout/checks/noise/noise.rpt || status=1; \
	done; exit $$status
