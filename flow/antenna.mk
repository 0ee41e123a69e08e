# Strict antenna check of a GDS with the kit's antenna deck, and its planted faults

ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_KIT_DECK = $(ANTENNA_DECK_DIR)/antenna.drc
ANTENNA_CELLS_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

ANTENNA_STRICT_GDS ?= $(GDS)
ANTENNA_STRICT_TOP ?= $(DESIGN_NAME)
ANTENNA_STRICT_OUT ?= $(patsubst %/final,%,$(patsubst %/,%,$(dir $(ANTENNA_STRICT_GDS))))/antenna_strict
ANTENNA_TEST ?= build/antenna-test
KLAYOUT ?= klayout
ANTENNA_THREADS ?= $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Highest cumulative ratios that may stand: 220 on metal against the kit's 200 (Ant.b), and on
# vias the kit's own 20 (Ant.d), so that no via item stands
ANTENNA_METAL_STANDING ?= 220
ANTENNA_VIA_STANDING ?= 20

# The kit's deck made strict, written to $(1): a diode or driver counts for a metal layer only once
# that layer or a lower one joins it to the gate, so every gate is held to the limits without a
# diode. The deck reads its rule values beside the kit's copy. Each edit must take exactly once, or
# the copy would quietly be the kit's own deck.
define antenna_strict_deck
	mkdir -p $(dir $(1))
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_KIT_DECK) > $(1)
	@test $$(grep -cF "put('has_diode', 0)" $(1)) -eq 1 && \
		test $$(grep -cF '{ "d" => diode, var =>' $(1)) -eq 1 && \
		test $$(grep -cF 'area(d) > 0.16 ? 0 : area(#{var}) / area' $(1)) -eq 1 && \
		test $$(grep -cF "script_dir = '$(ANTENNA_DECK_DIR)'" $(1)) -eq 1 || \
		{ rm -f $(1); echo "ANTENNA-STRICT FAIL: $(ANTENNA_KIT_DECK) no longer takes the strict edits"; exit 1; }
endef

# KLayout and the summary on one GDS: $(1) GDS, $(2) top cell, $(3) deck, $(4) output folder. The
# summary script's exit status is kept in $(4)/status.
antenna_check = mkdir -p $(4) && rm -f $(4)/antenna.lyrdb $(4)/klayout.log $(4)/summary.txt $(4)/items.tsv $(4)/status; \
	status=0; \
	$(KLAYOUT) -b -r $(3) -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(4))/antenna.lyrdb -rd run_mode=deep \
		-rd threads=$(ANTENNA_THREADS) < /dev/null > $(4)/klayout.log 2>&1 || status=$$?; \
	python3 scripts/antenna_strict.py --report $(4)/antenna.lyrdb --log $(4)/klayout.log --status $$status \
		--gds $(1) --top $(2) --deck $(3) --metal-standing $(ANTENNA_METAL_STANDING) \
		--via-standing $(ANTENNA_VIA_STANDING); \
	result=$$?; echo $$result > $(4)/status; test $$result -eq 0

.PHONY: antenna-strict test-antenna-strict

antenna-strict:
	@test -f $(ANTENNA_STRICT_GDS) || { echo "ANTENNA-STRICT FAIL: $(ANTENNA_STRICT_GDS) not found"; exit 1; }
	$(call antenna_strict_deck,$(ANTENNA_STRICT_OUT)/antenna_strict.drc)
	/usr/bin/time -f "antenna-strict %e s" sh -c '$(call antenna_check,$(ANTENNA_STRICT_GDS),$(ANTENNA_STRICT_TOP),$(ANTENNA_STRICT_OUT)/antenna_strict.drc,$(ANTENNA_STRICT_OUT))'

# Planted faults: an inverter whose input wire breaks the rule without a diode, with a diode on
# Metal1, with a diode that only Metal3 joins, at metal ratios of 210 and 230 and via ratios of
# 21 and 30 against the standing ratios of 220 and 20, and inside a block placed twice. The kit's
# own deck runs on the first three to show what the strict deck adds. A truncated GDS, a report
# without a rule, a report with an item whose ratio is gone and an empty report must each fail as
# a check that could not run.
ANTENNA_DAMAGED = $(ANTENNA_TEST)/damaged
ANTENNA_SCRIPT_ONLY = python3 scripts/antenna_strict.py --log $(ANTENNA_TEST)/long_wire/strict/klayout.log --status 0 \
	--gds $(ANTENNA_TEST)/long_wire.gds --top long_wire --deck $(ANTENNA_TEST_DECK) \
	--metal-standing $(ANTENNA_METAL_STANDING) --via-standing $(ANTENNA_VIA_STANDING)

ANTENNA_TEST_DECK = $(ANTENNA_TEST)/antenna_strict.drc

test-antenna-strict:
	rm -rf $(ANTENNA_TEST)
	$(call antenna_strict_deck,$(ANTENNA_TEST_DECK))
	$(PYTHON_EXE) scripts/antenna_test_layout.py build --cells $(ANTENNA_CELLS_GDS) --out $(ANTENNA_TEST)
	tail -n +2 $(ANTENNA_TEST)/cases.tsv | while read name deck rest; do \
		if [ $$deck = kit ]; then drc=$(ANTENNA_KIT_DECK); else drc=$(ANTENNA_TEST_DECK); fi; \
		echo "== $$name, $$deck deck"; \
		$(call antenna_check,$(ANTENNA_TEST)/$$name.gds,$$name,$$drc,$(ANTENNA_TEST)/$$name/$$deck) || true; \
	done
	$(PYTHON_EXE) scripts/antenna_test_layout.py verify --out $(ANTENNA_TEST)

	mkdir -p $(ANTENNA_DAMAGED)/truncated $(ANTENNA_DAMAGED)/no_rule $(ANTENNA_DAMAGED)/no_ratio $(ANTENNA_DAMAGED)/empty
	head -c 2000 $(ANTENNA_TEST)/long_wire.gds > $(ANTENNA_DAMAGED)/truncated.gds
	-($(call antenna_check,$(ANTENNA_DAMAGED)/truncated.gds,long_wire,$(ANTENNA_TEST_DECK),$(ANTENNA_DAMAGED)/truncated)) \
		> $(ANTENNA_DAMAGED)/truncated.log 2>&1
	@grep -q "^ANTENNA-STRICT FAIL: the check could not run: KLayout exited with status [1-9]" \
		$(ANTENNA_DAMAGED)/truncated.log || { echo "antenna_strict passed a truncated GDS"; exit 1; }
	perl -0pe 's{<category>\s*<name>Ant\.i</name>.*?</category>}{}s' $(ANTENNA_TEST)/long_wire/strict/antenna.lyrdb \
		> $(ANTENNA_DAMAGED)/no_rule/antenna.lyrdb
	-$(ANTENNA_SCRIPT_ONLY) --report $(ANTENNA_DAMAGED)/no_rule/antenna.lyrdb > $(ANTENNA_DAMAGED)/no_rule.log 2>&1
	@grep -q "^ANTENNA-STRICT FAIL: the check could not run: the report lacks the rules Ant.i," \
		$(ANTENNA_DAMAGED)/no_rule.log || { echo "antenna_strict passed a report without Ant.i"; exit 1; }
	sed '0,/\[#sum_m1_m2\]/{/\[#sum_m1_m2\]/d}' $(ANTENNA_TEST)/long_wire/strict/antenna.lyrdb \
		> $(ANTENNA_DAMAGED)/no_ratio/antenna.lyrdb
	-$(ANTENNA_SCRIPT_ONLY) --report $(ANTENNA_DAMAGED)/no_ratio/antenna.lyrdb > $(ANTENNA_DAMAGED)/no_ratio.log 2>&1
	@grep -q "^ANTENNA-STRICT FAIL: the check could not run: item 1 of .* cannot be read: no cumulative ratio" \
		$(ANTENNA_DAMAGED)/no_ratio.log || { echo "antenna_strict passed an item without its ratio"; exit 1; }
	: > $(ANTENNA_DAMAGED)/empty/antenna.lyrdb
	-$(ANTENNA_SCRIPT_ONLY) --report $(ANTENNA_DAMAGED)/empty/antenna.lyrdb > $(ANTENNA_DAMAGED)/empty.log 2>&1
	@grep -q "^ANTENNA-STRICT FAIL: the check could not run: cannot read the report" \
		$(ANTENNA_DAMAGED)/empty.log || { echo "antenna_strict passed an empty report"; exit 1; }
	@echo "antenna_strict refused the truncated GDS, the report without a rule, the item without its ratio and the empty report"
