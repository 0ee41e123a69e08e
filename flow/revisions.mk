# Engineering-change revisions: patched sources, synthesis, ECO stage and sign-off of base plus A and base plus A and B

ECO_A_BUILD ?= build/eco_a
ECO_AB_BUILD ?= build/eco_ab
ECO_A_SRC = $(ECO_A_BUILD)/src
ECO_AB_SRC = $(ECO_AB_BUILD)/src
ECO_A_SYNTH = $(ECO_A_BUILD)/synth/$(DESIGN_NAME).v
ECO_AB_SYNTH = $(ECO_AB_BUILD)/synth/$(DESIGN_NAME).v
ECO_A_FINAL = $(ECO_A_BUILD)/final/$(DESIGN_NAME).odb
ECO_AB_FINAL = $(ECO_AB_BUILD)/final/$(DESIGN_NAME).odb

# Setup margin of the revision stage's repair, which runs on placement parasitics. In run A20's
# revision A the patch path from u_noncoherent.read_data[25] to u_detector.check_reject read
# +0.29 ns at placement and -0.48 ns once routed and extracted: its small new gates drive wires of
# 100 to 370 um, whose vias and detours the placement estimate leaves out, and the clock skew
# between its ends grew by 0.07 ns.
export ECO_SETUP_MARGIN ?= 0.8

# Longest net driven by a new cell that the revision stage's design repair leaves unbuffered, in um.
# In run A21 the margin above alone left the same path at -0.405 ns: a221oi_1 and nand3b_1 gates of
# the patch drove 0.09 pF over 280 and 170 um.
export ECO_MAX_WIRE_LENGTH ?= 150

# Patches in the order they apply: each letter's RTL, model, then bench
ECO_A_PATCHES = eco/a/rtl.patch eco/a/model.patch eco/a/bench.patch
ECO_AB_PATCHES = $(ECO_A_PATCHES) eco/b/rtl.patch eco/b/model.patch eco/b/bench.patch

# Bench runs that a revision's runs take over. The sign-off allows twelve runs, so sidelobe also
# covers the notfound cases and rounding the calibration cases.
ECO_A_RUNS = "+test=notfound": "+test=sidelobe"
ECO_AB_RUNS = "+test=notfound": "+test=sidelobe", "+test=calibration": "+test=rounding"

BASE_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
ECO_LIMIT ?= 250

.PHONY: eco-a-src eco-a-synth eco-a-count eco-a-layout eco-a-gds eco-a-signoff \
	eco-ab-src eco-ab-synth eco-ab-count eco-ab-layout eco-ab-gds eco-ab-signoff eco-a-check eco-ab-check eco-patches revisions test-eco-count test-eco-fanout

eco-a-src: $(ECO_A_SRC)/design.json
eco-a-synth: $(ECO_A_SYNTH)
eco-ab-src: $(ECO_AB_SRC)/design.json
eco-ab-synth: $(ECO_AB_SYNTH)

# The patches come from eco/generate_patches.py and are committed with it; this rewrites them.
eco-patches:
	python3 eco/generate_patches.py

# Source tree: a copy of the base with the patches applied, built aside and moved into place only
# when every patch has applied. A bench patch that does not exist yet is reported and skipped. The
# bench opens its cases relative to the project root, where sign-off runs it, so the copy is pointed
# at the revision's own cases.
define revision_sources
	rm -rf $(1) $(1).partial
	mkdir -p $(1).partial
	cp -r rtl tb model tests design.json $(1).partial/
	rm -rf $(1).partial/model/__pycache__
	for patch in $(2); do \
		if [ ! -f $$patch ]; then \
			case $$patch in \
				*/bench.patch) echo "$$patch is absent: the bench runs as patched so far"; continue;; \
				*) echo "$$patch is missing"; exit 1;; \
			esac; \
		fi; \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s -d $(1).partial < $$patch \
			|| { echo "$$patch does not apply to $(1)"; exit 1; }; \
	done
	grep -q '"tests/cases/' $(1).partial/tb/acq_tb.sv || { echo "the bench names no tests/cases/ file"; exit 1; }
	sed -i 's|"tests/cases/|"$(1)/tests/cases/|g' $(1).partial/tb/*.sv
	jq --arg src "$(1)" --argjson runs '{$(3)}' \
		'def here: map($$src + "/" + .); .files |= here | .inc |= here | .bench.files |= here | .bench.inc |= here \
		| .bench.data |= here | .model = $$src + "/" + .model | .bench.plusargs |= map($$runs[.] // .)' \
		$(1).partial/design.json > $(1).partial/revision.json
	mv $(1).partial/revision.json $(1).partial/design.json
	mv $(1).partial $(1)
endef

$(ECO_A_SRC)/design.json: $(BASE_SOURCES) $(wildcard $(ECO_A_PATCHES)) flow/revisions.mk
	$(call revision_sources,$(ECO_A_SRC),$(ECO_A_PATCHES),$(ECO_A_RUNS))

$(ECO_AB_SRC)/design.json: $(BASE_SOURCES) $(wildcard $(ECO_AB_PATCHES)) flow/revisions.mk
	$(call revision_sources,$(ECO_AB_SRC),$(ECO_AB_PATCHES),$(ECO_AB_RUNS))

# Synthesis with the base's script and settings
define revision_synthesis
	mkdir -p $(dir $(2))
	RTL_FILES="$$(jq -r '.files[]' $(1))" RTL_INCLUDES="$$(jq -r '.inc[]' $(1))" STAGE_DIR=$(dir $(2)) \
		/usr/bin/time -f "synth %e s" yosys -q -l $(dir $(2))synth.log -c flow/synth.tcl
endef

$(ECO_A_SYNTH): $(ECO_A_SRC)/design.json flow/synth.tcl flow/config.mk
	$(call revision_synthesis,$<,$@)

$(ECO_AB_SYNTH): $(ECO_AB_SRC)/design.json flow/synth.tcl flow/config.mk
	$(call revision_synthesis,$<,$@)

# Cells each ECO adds to the previous revision's netlist, held to the limit before layout
eco-a-count: $(ECO_A_SYNTH) $(SYNTH)
	python3 eco/compare_netlists.py --previous $(dir $(SYNTH)) --revision $(dir $(ECO_A_SYNTH)) --limit $(ECO_LIMIT)

eco-ab-count: $(ECO_AB_SYNTH) $(ECO_A_SYNTH)
	python3 eco/compare_netlists.py --previous $(dir $(ECO_A_SYNTH)) --revision $(dir $(ECO_AB_SYNTH)) --limit $(ECO_LIMIT)

# The count must refuse ECO A under a limit of 10 cells, and a revision without its unit counts.
test-eco-count: $(ECO_A_SYNTH) $(SYNTH)
	mkdir -p $(ECO_A_BUILD)/tests/synth
	cp $(ECO_A_SYNTH) $(ECO_A_BUILD)/tests/synth/
	@if python3 eco/compare_netlists.py --previous $(dir $(SYNTH)) --revision $(dir $(ECO_A_SYNTH)) --limit 10 \
		> $(ECO_A_BUILD)/tests/limit.log 2>&1; then echo "compare_netlists passed ECO A under a limit of 10"; exit 1; fi
	@grep -q "^FAIL the units grow by" $(ECO_A_BUILD)/tests/limit.log || { echo "compare_netlists did not say why"; exit 1; }
	@if python3 eco/compare_netlists.py --previous $(dir $(SYNTH)) --revision $(ECO_A_BUILD)/tests/synth \
		> $(ECO_A_BUILD)/tests/missing.log 2>&1; then echo "compare_netlists passed a revision without unit counts"; exit 1; fi
	@echo "compare_netlists refused both faulty inputs"

# The metal-only stage's fanout repair must mend a full net by a join and by a spare buffer, and
# refuse a full net without a spare buffer left and a tie net over the limit.
test-eco-fanout:
	python3 tests/cases/eco_fanout_faults.py $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ECO stage: the revision's netlist applied to the previous revision's final database
eco-a-layout: $(ECO_A_FINAL)
eco-ab-layout: $(ECO_AB_FINAL)

# Revision A is either the full-layer ECO stage on the base (ECO_A_STAGE=full) or the metal-only
# stage on the base's spare cells (ECO_A_STAGE=metal). Each has its own sign-off configuration.
ECO_A_STAGE ?= full
ifeq ($(ECO_A_STAGE),metal)
ECO_A_SIGNOFF = signoff/$(DESIGN_NAME)_eco_a_metal.toml
else ifeq ($(ECO_A_STAGE),full)
ECO_A_SIGNOFF = signoff/$(DESIGN_NAME)_eco_a.toml
else
$(error ECO_A_STAGE is full or metal, not $(ECO_A_STAGE))
endif

# The GDS and views below are made with the final database marked old (-o), so a new layout first
# removes those of the last one, which would otherwise stay (run S1).
ifeq ($(ECO_A_STAGE),metal)
$(ECO_A_FINAL): $(FINAL) $(ECO_A_SYNTH) $(SYNTH) flow/eco_metal.tcl scripts/eco_spares.py scripts/eco_patch.py flow/common.tcl \
		flow/revision_code.tcl constraints/$(DESIGN_NAME).sdc
	rm -rf $(@D)/$(DESIGN_NAME).gds $(ECO_A_BUILD)/views
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(FINAL) NETLIST=$(ECO_A_SYNTH) BASE_NETLIST=$(SYNTH) QT_QPA_PLATFORM=offscreen \
		/usr/bin/time -f "eco_a metal layout %e s" $(OPENROAD) -log $(@D)/eco_metal.log flow/eco_metal.tcl
else
$(ECO_A_FINAL): $(FINAL) $(ECO_A_SYNTH) $(SYNTH) flow/eco_revision.tcl flow/revision_code.tcl scripts/eco_patch.py flow/common.tcl \
		constraints/$(DESIGN_NAME).sdc
	rm -rf $(@D)/$(DESIGN_NAME).gds $(ECO_A_BUILD)/views
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(FINAL) NETLIST=$(ECO_A_SYNTH) BASE_NETLIST=$(SYNTH) QT_QPA_PLATFORM=offscreen \
		/usr/bin/time -f "eco_a layout %e s" $(OPENROAD) -log $(@D)/eco_revision.log flow/eco_revision.tcl
endif

$(ECO_AB_FINAL): $(ECO_A_FINAL) $(ECO_AB_SYNTH) $(ECO_A_SYNTH) flow/eco_revision.tcl flow/revision_code.tcl scripts/eco_patch.py \
		flow/common.tcl constraints/$(DESIGN_NAME).sdc
	rm -rf $(@D)/$(DESIGN_NAME).gds $(ECO_AB_BUILD)/views
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(ECO_A_FINAL) NETLIST=$(ECO_AB_SYNTH) BASE_NETLIST=$(ECO_A_SYNTH) QT_QPA_PLATFORM=offscreen \
		/usr/bin/time -f "eco_ab layout %e s" $(OPENROAD) -log $(@D)/eco_revision.log flow/eco_revision.tcl

# GDS and hand-off views of a revision, by the base's rules on the revision's final database
eco-a-gds: $(ECO_A_FINAL)
	$(MAKE) BUILD=$(ECO_A_BUILD) -o $(ECO_A_FINAL) gds views

eco-ab-gds: $(ECO_AB_FINAL)
	$(MAKE) BUILD=$(ECO_AB_BUILD) -o $(ECO_AB_FINAL) gds views

# Sign-off of a revision: the command, then the check of its timing models against its database
eco-a-signoff: eco-a-gds
	$(MAKE) eco-a-check

eco-ab-signoff: eco-ab-gds
	$(MAKE) eco-ab-check

eco-a-check:
	status=0; \
	signoff run $(ECO_A_SIGNOFF) -D build=$(ECO_A_BUILD) -D previous=$(BUILD) $(SIGNOFF_FLAGS) \
		-j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) BUILD=$(ECO_A_BUILD) -o $(ECO_A_FINAL) check-liberty || status=1; \
	$(MAKE) eco-a-own || status=1; \
	$(MAKE) test-eco-fanout || status=1; \
	$(MAKE) BUILD=$(ECO_A_BUILD) -o $(ECO_A_FINAL) clock-power SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_eco_a \
		CLOCK_POWER_LIMIT=$(CLOCK_POWER_TARGET) || status=1; \
	exit $$status

eco-ab-check:
	status=0; \
	signoff run signoff/acq_top_eco_ab.toml -D build=$(ECO_AB_BUILD) -D previous=$(ECO_A_BUILD) $(SIGNOFF_FLAGS) \
		-j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) BUILD=$(ECO_AB_BUILD) -o $(ECO_AB_FINAL) check-liberty || status=1; \
	$(MAKE) eco-ab-own || status=1; \
	$(MAKE) BUILD=$(ECO_AB_BUILD) -o $(ECO_AB_FINAL) clock-power SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_eco_ab \
		CLOCK_POWER_LIMIT=$(CLOCK_POWER_TARGET) || status=1; \
	exit $$status

# The project's own scripts on a revision, as on the base: four-state reset simulation of its RTL and
# netlists, scan shift through its chains with its delays, kept registers, reset crossings of its RTL,
# revision-code pairs, clock report and strict antenna check
ECO_A_REVISION_CODE = 0x11
ECO_AB_REVISION_CODE = 0x20

.PHONY: eco-a-own eco-ab-own
eco-a-own:
	$(MAKE) BUILD=$(ECO_A_BUILD) SCAN_CHAINS=$(ECO_A_BUILD)/final/scan_chains.tsv FOUR_STATE_DESIGN=$(ECO_A_SRC)/design.json \
		REVISION_CODE=$(ECO_A_REVISION_CODE) RESET_CROSSINGS_ROOT=$(ECO_A_SRC) -o $(ECO_A_FINAL) -o $(ECO_A_SYNTH) \
		four-state scan-shift kept-registers reset-crossings revision-pairs clock-report
	$(MAKE) antenna-strict ANTENNA_STRICT_GDS=$(ECO_A_BUILD)/final/$(DESIGN_NAME).gds

eco-ab-own:
	$(MAKE) BUILD=$(ECO_AB_BUILD) SCAN_CHAINS=$(ECO_AB_BUILD)/final/scan_chains.tsv FOUR_STATE_DESIGN=$(ECO_AB_SRC)/design.json \
		REVISION_CODE=$(ECO_AB_REVISION_CODE) RESET_CROSSINGS_ROOT=$(ECO_AB_SRC) -o $(ECO_AB_FINAL) -o $(ECO_AB_SYNTH) \
		four-state scan-shift kept-registers reset-crossings revision-pairs clock-report
	$(MAKE) antenna-strict ANTENNA_STRICT_GDS=$(ECO_AB_BUILD)/final/$(DESIGN_NAME).gds

revisions: eco-a-count eco-ab-count eco-a-gds eco-ab-gds

# Distance of each register that ECO A adds to the clock buffer that drives it
.PHONY: eco-a-leaf-distance
eco-a-leaf-distance: $(ECO_A_FINAL)
	openroad -python -exit scripts/eco_leaf_distance.py $(ECO_A_FINAL) $(ECO_A_BUILD)/final/edits.tsv

# Pictures of each ECO region, before and after, with the added cells highlighted
.PHONY: eco-a-picture eco-ab-picture
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash

define eco_pictures
	DATABASE=$(2) PICTURE=after ADDED=$(dir $(2))added.txt REGION=$(dir $(2))eco_region.txt \
		OUTPUT=$(dir $(2))eco_after.png $(OPENROAD_GUI) -log $(dir $(2))eco_picture.log flow/eco_picture.tcl
	DATABASE=$(1) PICTURE=before REGION=$(dir $(2))eco_region.txt \
		OUTPUT=$(dir $(2))eco_before.png $(OPENROAD_GUI) -log $(dir $(2))eco_picture_before.log flow/eco_picture.tcl
endef

eco-a-picture: $(ECO_A_FINAL)
	$(call eco_pictures,$(FINAL),$(ECO_A_FINAL))

eco-ab-picture: $(ECO_AB_FINAL)
	$(call eco_pictures,$(ECO_A_FINAL),$(ECO_AB_FINAL))
