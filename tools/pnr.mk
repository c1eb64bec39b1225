# ----------------------------------------------------------------
# pnr.mk  Place-and-route tool command line
# ----------------------------------------------------------------

PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG)
pnr_run = laypnr -no_splash -threads $(PNR_THREADS) -log $(2) -exit $(1)
