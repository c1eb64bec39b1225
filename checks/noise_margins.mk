# ----------------------------------------------------------------
# noise_margins.mk  Noise margins of the quiet nets' receiving pins
# ----------------------------------------------------------------

NOISE_MARGINS_DIR  ?= $(BUILD)/noise_margins
NOISE_MARGINS_JOBS ?= 4
NOISE_MARGINS       = python3 checks/noise_margins.py --jobs $(NOISE_MARGINS_JOBS)

# Bad inputs and the message that each must fail with. At 0.1 V the
# stacked pull-down of the NAND never takes Y below VDD/2.
NOISE_BAD_CASES    = pin cross model
NOISE_BAD_pin      = --pins sg13g2_nand2_1/C
NOISE_EXPECT_pin   = sg13g2_nand2_1 has no input pin C
NOISE_BAD_cross    = --pins sg13g2_nand2_1/B --corner low=0.1,25,mos_tt
NOISE_EXPECT_cross = no bias makes Y cross VDD/2
NOISE_BAD_model    = --pins sg13g2_nand2_1/B --corner slow=1.08,125,mos_xx
NOISE_EXPECT_model = section definition mos_xx not found

.PHONY: noise_margins noise_margins_bad

# ----------------------------------------------------------------
# Table
# ----------------------------------------------------------------
noise_margins:
	$(NOISE_MARGINS) --work $(NOISE_MARGINS_DIR) --out $(NOISE_MARGINS_DIR)/noise_margins.csv
	@diff checks/noise_margins.csv $(NOISE_MARGINS_DIR)/noise_margins.csv || \
	  { echo "NOISE MARGINS FAIL: checks/noise_margins.csv differs from the regenerated table"; exit 1; }
	@echo "NOISE MARGINS PASS: checks/noise_margins.csv matches the regenerated table"

# ----------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------
noise_margins_bad: $(addprefix noise_margins_bad_,$(NOISE_BAD_CASES))
	@echo "noise margin generator failed every bad input as expected"

noise_margins_bad_%:
	rm -rf $(NOISE_MARGINS_DIR)/bad/$*
	mkdir -p $(NOISE_MARGINS_DIR)/bad/$*
	@if $(NOISE_MARGINS) $(NOISE_BAD_$*) --work $(NOISE_MARGINS_DIR)/bad/$* --out $(NOISE_MARGINS_DIR)/bad/$*/noise_margins.csv \
	    > $(NOISE_MARGINS_DIR)/bad/$*/run.log 2>&1; then echo "NOISE MARGINS BAD FAIL: the $* case passed"; exit 1; fi
	@cat $(NOISE_MARGINS_DIR)/bad/$*/run.log
	@grep -q -F '$(NOISE_EXPECT_$*)' $(NOISE_MARGINS_DIR)/bad/$*/run.log || \
	  { echo "NOISE MARGINS BAD FAIL: the $* case failed without its message"; exit 1; }
	@test ! -e $(NOISE_MARGINS_DIR)/bad/$*/noise_margins.csv || \
	  { echo "NOISE MARGINS BAD FAIL: the $* case wrote a table"; exit 1; }
