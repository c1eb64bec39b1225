# ----------------------------------------------------------------
# noise_transient.mk  Transient glitch simulation of the worst nets
# ----------------------------------------------------------------

NOISE_TRANSIENT_LAYOUT      ?= $(CHECK_LAYOUT)
NOISE_TRANSIENT_PARASITICS  ?= $(BUILD)/signoff/$(BLOCK)/parasitics
NOISE_TRANSIENT_TABLES      ?= $(NOISE_TRANSIENT_LAYOUT)/checks/noise
NOISE_TRANSIENT_ROUTER_SPEF ?= $(NOISE_TRANSIENT_TABLES)/layout.spef
NOISE_TRANSIENT_OUT         ?= $(NOISE_TRANSIENT_LAYOUT)/checks/noise_transient
NOISE_TRANSIENT_MARGINS     ?= checks/noise_margins.csv
NOISE_TRANSIENT_JOBS        ?= 4

# Victims as NET or NET:LEVEL, where LEVEL is the quiet level held (both
# levels without one). The clock nets are the worst upper net of each
# clock in the layout's noise report.
NOISE_TRANSIENT_VICTIMS     ?= u_core_reset_tree5_net12140 scan_en_tree2_net13544:low \
                               clknet_8_149__f_clk_core:low clknet_1_0_0_clk_dl:low

noise_transient_args = --layout $(NOISE_TRANSIENT_LAYOUT) --parasitics $(NOISE_TRANSIENT_PARASITICS) \
  --tables $(NOISE_TRANSIENT_TABLES) --margins $(NOISE_TRANSIENT_MARGINS) --jobs $(NOISE_TRANSIENT_JOBS)

.PHONY: noise_transient noise_transient_bad

noise_transient:
	python3 checks/noise_transient.py $(noise_transient_args) --router-spef $(NOISE_TRANSIENT_ROUTER_SPEF) \
	  $(addprefix --victim ,$(NOISE_TRANSIENT_VICTIMS)) --out $(NOISE_TRANSIENT_OUT)

# ----------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------
# A victim missing from the router's SPEF, an ngspice run that stops
# without converging and a waveform cut short must each fail. The last
# two run the cheapest case only.
NOISE_TRANSIENT_BAD    = $(NOISE_TRANSIENT_OUT)/bad
NOISE_TRANSIENT_SMALL  = --victim $(lastword $(NOISE_TRANSIENT_VICTIMS)) --corner slow --source signoff \
                         --router-spef $(NOISE_TRANSIENT_ROUTER_SPEF)
NOISE_TRANSIENT_FIRST  = $(firstword $(subst :, ,$(firstword $(NOISE_TRANSIENT_VICTIMS))))

noise_transient_bad:
	@test -s $(NOISE_TRANSIENT_ROUTER_SPEF) || { echo "CHECK FAIL: $(NOISE_TRANSIENT_ROUTER_SPEF) is missing"; exit 1; }
	@rm -rf $(NOISE_TRANSIENT_BAD)
	@mkdir -p $(NOISE_TRANSIENT_BAD)
	@id=$$(grep -m1 " $(NOISE_TRANSIENT_FIRST)$$" $(NOISE_TRANSIENT_ROUTER_SPEF) | cut -d' ' -f1 | tr -d '*'); \
	  test -n "$$id" || { echo "CHECK FAIL: $(NOISE_TRANSIENT_FIRST) is not in $(NOISE_TRANSIENT_ROUTER_SPEF)"; exit 1; }; \
	  sed "s/^\*D_NET \*$$id /*D_NET *0 /" $(NOISE_TRANSIENT_ROUTER_SPEF) > $(NOISE_TRANSIENT_BAD)/missing.spef
	@if python3 checks/noise_transient.py $(noise_transient_args) --router-spef $(NOISE_TRANSIENT_BAD)/missing.spef \
	  --victim $(NOISE_TRANSIENT_FIRST) --out $(NOISE_TRANSIENT_BAD)/missing > $(NOISE_TRANSIENT_BAD)/missing.log; then \
	  echo "transient check passed a victim missing from the SPEF"; exit 1; fi
	@grep '^CHECK FAIL: .* has no D_NET' $(NOISE_TRANSIENT_BAD)/missing.log
	@printf '#!/bin/sh\necho "doAnalyses: TRAN:  Timestep too small; time = 2.5e-09" >&2\nexit 1\n' > $(NOISE_TRANSIENT_BAD)/stuck.sh
	@chmod +x $(NOISE_TRANSIENT_BAD)/stuck.sh
	@if NOISE_TRANSIENT_NGSPICE=$(abspath $(NOISE_TRANSIENT_BAD))/stuck.sh python3 checks/noise_transient.py $(noise_transient_args) \
	  $(NOISE_TRANSIENT_SMALL) --out $(NOISE_TRANSIENT_BAD)/stuck > $(NOISE_TRANSIENT_BAD)/stuck.log; then \
	  echo "transient check passed a run that did not converge"; exit 1; fi
	@grep '^FAULT .*Timestep too small' $(NOISE_TRANSIENT_BAD)/stuck.log
	@printf '#!/bin/sh\nngspice "$$@" || exit $$?\nhead -n 20 wave.txt > cut.txt && mv cut.txt wave.txt\n' > $(NOISE_TRANSIENT_BAD)/cut.sh
	@chmod +x $(NOISE_TRANSIENT_BAD)/cut.sh
	@if NOISE_TRANSIENT_NGSPICE=$(abspath $(NOISE_TRANSIENT_BAD))/cut.sh python3 checks/noise_transient.py $(noise_transient_args) \
	  $(NOISE_TRANSIENT_SMALL) --out $(NOISE_TRANSIENT_BAD)/cut > $(NOISE_TRANSIENT_BAD)/cut.log; then \
	  echo "transient check passed a waveform cut short"; exit 1; fi
	@grep '^FAULT .*waveform .* ends at' $(NOISE_TRANSIENT_BAD)/cut.log
	@rm -f $(NOISE_TRANSIENT_BAD)/missing.spef
	@echo "transient check failed the three bad cases as expected"
