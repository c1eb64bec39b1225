# ----------------------------------------------------------------
# flow.mk  Layout stages from floorplan to routing
# ----------------------------------------------------------------

LAYOUT_DIR     ?= build/ddmc
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth/ddmc.v
LAYOUT_SDC     ?= constraints/ddmc_func.sdc
LAYOUT_LOGS     = $(LAYOUT_DIR)/logs

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes, not
# its date: the stamp is rewritten only when the hash differs.
define content_stamp
	@mkdir -p $(dir $@) $(LAYOUT_LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl flow/settings.tcl flow/read_constraints.tcl flow/check_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_NETLIST)
PLACE_INPUTS     = flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl flow/settings.tcl flow/read_constraints.tcl flow/check_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/floorplan.odb
CTS_INPUTS       = flow/cts.tcl flow/libraries.tcl flow/settings.tcl flow/read_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/placed.odb
ROUTE_INPUTS     = flow/route.tcl flow/libraries.tcl flow/settings.tcl flow/read_constraints.tcl \
                   $(LAYOUT_SDC) $(LAYOUT_DIR)/cts.odb

.PHONY: floorplan place cts route placed_image floorplan_check floorplan_check_bad layout_stamps_force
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

floorplan: $(LAYOUT_DIR)/floorplan.odb
place:     $(LAYOUT_DIR)/placed.odb
cts:       $(LAYOUT_DIR)/cts.odb
route:     $(LAYOUT_DIR)/routed.odb

# ----------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/placed.def IMAGE_PNG=$(abspath $@) \
	  IMAGE_RESOLUTION=2.0 openroad -no_splash -exit flow/image.tcl > $(LAYOUT_LOGS)/placed_image.log 2>&1

placed_image: $(LAYOUT_DIR)/placed.png

floorplan_check: $(LAYOUT_DIR)/placed.odb
	CHECK_DEF=$(LAYOUT_DIR)/placed.def CHECK_SETTINGS=flow/settings.tcl \
	  openroad -no_splash -exit checks/floorplan_check.tcl

# The bad case must fail, and on each rule that it breaks
floorplan_check_bad:
	@mkdir -p $(LAYOUT_LOGS)
	@if CHECK_DEF=tests/cases/floorplan_bad/bad.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  openroad -no_splash -exit checks/floorplan_check.tcl > $(LAYOUT_LOGS)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep '^CHECK FAIL' $(LAYOUT_LOGS)/floorplan_check_bad.log | sed 's/:.*//' | sort > $(LAYOUT_LOGS)/floorplan_check_bad.seen
	@sort tests/cases/floorplan_bad/expected_failures.txt | diff - $(LAYOUT_LOGS)/floorplan_check_bad.seen
	@echo "floorplan check failed the bad case as expected"
