# ----------------------------------------------------------------
# rule_spacing.mk  Spacing of nets under non-default rules
# ----------------------------------------------------------------

CHECK_LOGS         ?= $(CHECK_LAYOUT)/checks
RULE_SPACING_WORK   = $(CHECK_LOGS)/rule_spacing
RULE_SPACING_BAD    = $(RULE_SPACING_WORK)/bad
RULE_SPACING_LEF   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RULE_SPACING        = python3 checks/rule_spacing.py --lef $(RULE_SPACING_LEF)
# Rule of the net that the moved neighbour of the first bad case goes to:
# the noise cure's rule, or the quiet nets' rule of the speed grade
RULE_SPACING_MOVE_ddmc6_140m = quiet_space
RULE_SPACING_MOVE  ?= $(or $(RULE_SPACING_MOVE_$(BLOCK)),noise_space)

.PHONY: rule_spacing rule_spacing_bad

rule_spacing: $(CHECK_LAYOUT)/final.def
	@mkdir -p $(RULE_SPACING_WORK)
	@$(RULE_SPACING) --def $< --out $(RULE_SPACING_WORK)/rule_spacing.rpt > $(RULE_SPACING_WORK)/rule_spacing.log 2>&1; \
	  status=$$?; sed -n '/^Least spacing by rule/,$$p' $(RULE_SPACING_WORK)/rule_spacing.log; \
	  grep -q '^CHECK \(PASS\|FAIL\)' $(RULE_SPACING_WORK)/rule_spacing.log || tail -5 $(RULE_SPACING_WORK)/rule_spacing.log; \
	  exit $$status

# $(call rule_spacing_fails,CASE,WHAT,PATTERN)
rule_spacing_fails = if $(RULE_SPACING) --def $(RULE_SPACING_BAD)/$(1).def > $(RULE_SPACING_BAD)/$(1).log 2>&1; then \
                       echo "rule spacing check passed $(2)"; exit 1; fi; \
                     grep '$(3)' $(RULE_SPACING_BAD)/$(1).log || { echo "rule spacing check did not fail on $(2)"; exit 1; }; \
                     grep '^CHECK FAIL' $(RULE_SPACING_BAD)/$(1).log; rm $(RULE_SPACING_BAD)/$(1).def

# Each copy of the layout must fail with its own fault: a neighbour wire
# moved inside a rule's spacing but outside the LEF spacing, a net that
# names an undefined rule, a garbled route line, no NONDEFAULTRULES
# section, a rule net without wires and no net under a rule. The copies
# are removed once they have failed as expected.
rule_spacing_bad: $(CHECK_LAYOUT)/final.def
	@rm -rf $(RULE_SPACING_BAD)
	@mkdir -p $(RULE_SPACING_BAD)
	@$(RULE_SPACING) --def $< --move-neighbour $(RULE_SPACING_BAD)/near.def --expect $(RULE_SPACING_BAD)/near.expect \
	  --move-rule $(RULE_SPACING_MOVE)
	@if $(RULE_SPACING) --def $(RULE_SPACING_BAD)/near.def > $(RULE_SPACING_BAD)/near.log 2>&1; then \
	  echo "rule spacing check passed a neighbour inside a rule's spacing"; exit 1; fi; \
	grep -F -f $(RULE_SPACING_BAD)/near.expect $(RULE_SPACING_BAD)/near.log || { echo "rule spacing check missed the moved neighbour"; exit 1; }; \
	grep '^CHECK FAIL' $(RULE_SPACING_BAD)/near.log; rm $(RULE_SPACING_BAD)/near.def

	@sed -E '0,/\+ NONDEFAULTRULE [^ ]+/s//+ NONDEFAULTRULE undefined_rule/' $< > $(RULE_SPACING_BAD)/rule.def
	@grep -q 'NONDEFAULTRULE undefined_rule' $(RULE_SPACING_BAD)/rule.def || { echo "CHECK FAIL: no net of $< names a rule"; exit 1; }
	@$(call rule_spacing_fails,rule,a net under an undefined rule,^FAULT rule: net .* names rule undefined_rule)

	@awk '/^NETS /{nets = 1} nets && !done && /^ *NEW Metal[0-9] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \) *$$/ {sub(/ \) *$$/, ""); done = 1} {print}' \
	  $< > $(RULE_SPACING_BAD)/garbled.def
	@cmp -s $< $(RULE_SPACING_BAD)/garbled.def && { echo "CHECK FAIL: no plain route line in $<"; exit 1; } || true
	@$(call rule_spacing_fails,garbled,a garbled route line,^FAULT parse: line [0-9]* of NETS not read)

	@sed '/^NONDEFAULTRULES /,/^END NONDEFAULTRULES/d' $< > $(RULE_SPACING_BAD)/no_rules.def
	@$(call rule_spacing_fails,no_rules,a DEF without its NONDEFAULTRULES section,^FAULT rule: [0-9]* nets name a rule.* no NONDEFAULTRULES)

	@awk '/^NETS /{nets = 1} nets && !done && /\+ NONDEFAULTRULE / {print $$0 " ;"; skip = 1; done = 1; next} \
	  skip {if (/; *$$/) skip = 0; next} {print}' $< > $(RULE_SPACING_BAD)/no_wire.def
	@$(call rule_spacing_fails,no_wire,a rule net without wires,^FAULT wire: net .* has no wire outside the taper)

	@sed -E 's/ \+ NONDEFAULTRULE [^ ]+//' $< > $(RULE_SPACING_BAD)/no_net.def
	@$(call rule_spacing_fails,no_net,a layout with no net under a rule,^FAULT rule: no net names a non-default rule)
	@echo "rule spacing check failed the six bad cases as expected"
