# ----------------------------------------------------------------
# views.mk  Hand-off views of the finished layout
# ----------------------------------------------------------------

.PHONY: views

# ----------------------------------------------------------------
# Each timing model is written in a session with only its own corner
# loaded, because a session with several corners gives the fast model
# the slow clock-to-output. The models are written from a copy of the
# functional constraints without set_driving_cell, which would count
# the clock port's driver into every arc.
VIEW_DIR     = $(LAYOUT_DIR)/views
VIEW_SDC     = $(LAYOUT_DIR)/ddmc_model.sdc
VIEW_CORNERS = slow typ fast
VIEW_FILES   = $(VIEW_DIR)/ddmc.lef $(VIEW_DIR)/ddmc.v $(VIEW_DIR)/ddmc_func.sdc $(VIEW_DIR)/ddmc_shift.sdc \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ddmc_$(corner).lib) \
               $(VIEW_DIR)/ddmc_slow.spef $(VIEW_DIR)/ddmc_fast.spef

views: $(VIEW_FILES)

$(VIEW_DIR)/ddmc_func.sdc: constraints/ddmc_func.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_DIR)/ddmc_shift.sdc: constraints/ddmc_shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_DIR)/ddmc.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_SDC): constraints/ddmc_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; rm -f $@; exit 1; fi

$(VIEW_DIR)/ddmc.lef $(VIEW_DIR)/ddmc_slow.spef $(VIEW_DIR)/ddmc_fast.spef &: $(LAYOUT_DIR)/final.odb flow/views.tcl
	@mkdir -p $(dir $@) $(LAYOUT_LOGS)
	VIEW_STEP=abstract VIEW_DIR=$(VIEW_DIR) $(call pnr_run,flow/views.tcl,$(LAYOUT_LOGS)/views_abstract.log)

$(VIEW_DIR)/ddmc_%.lib: $(LAYOUT_DIR)/final.odb flow/views.tcl $(VIEW_SDC)
	@mkdir -p $(dir $@) $(LAYOUT_LOGS)
	VIEW_STEP=model VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
	  $(call pnr_run,flow/views.tcl,$(LAYOUT_LOGS)/views_$*.log)

