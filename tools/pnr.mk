# ----------------------------------------------------------------
# pnr.mk  Place-and-route tool command line
# ----------------------------------------------------------------

PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG)
pnr_run = laypnr -no_splash -threads $(PNR_THREADS) -log $(2) -exit $(1)

# Router's coupled extraction and its own crosstalk estimate
# $(call noise_layout_run,DEF,SPEF,LOG,TABLE,WHERE)
noise_layout_run = NOISE_DEF=$(1) NOISE_LAYOUT_SPEF=$(2) NOISE_SDC=$(LAYOUT_SDC) \
                   $(call pnr_run,tools/noise_layout.tcl,$(3)) > $(3).out 2>&1 \
                   && python3 tools/noise_warnings.py --log $(3) --where "$(5)" --out $(4)
