# Arranmore-ACQ build: synthesis to GDS and the hand-off views, sign-off, and the CI checks

include flow/config.mk
include flow/revisions.mk
include flow/antenna.mk

BUILD ?= build/$(DESIGN_NAME)
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDES := $(shell jq -r '.inc[]' $(DESIGN_JSON))
export RTL_FILES RTL_INCLUDES

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PLACE = env THREADS=$(PLACE_THREADS) openroad -no_init -no_splash -threads $(PLACE_THREADS) -exit
SYNTH = $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN = $(BUILD)/floorplan/$(DESIGN_NAME).odb
SCAN = $(BUILD)/scan/$(DESIGN_NAME).odb
PDN = $(BUILD)/pdn/$(DESIGN_NAME).odb
PLACE = $(BUILD)/place/$(DESIGN_NAME).odb
CTS = $(BUILD)/cts/$(DESIGN_NAME).odb
ROUTE = $(BUILD)/route/$(DESIGN_NAME).odb
ROUTE_SPEF = $(BUILD)/route/$(DESIGN_NAME).slow.spef
ECO = $(BUILD)/eco/$(DESIGN_NAME).odb
ECO_SPEF = $(BUILD)/eco/$(DESIGN_NAME).slow.spef
ECO_TIMING = $(BUILD)/eco/timing.rpt
ELECTRICAL = $(BUILD)/electrical/$(DESIGN_NAME).odb
ELECTRICAL_SPEF = $(BUILD)/electrical/$(DESIGN_NAME).slow.spef
FINAL = $(BUILD)/final/$(DESIGN_NAME).odb
GDS = $(BUILD)/final/$(DESIGN_NAME).gds
VIEWS_DIR = $(BUILD)/views
VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib

.PHONY: synth floorplan scan pdn place cts route eco finish gds views pictures clock-map signoff signoff-base signoff-revisions ci ci-signoff ci-flow ci-early ci-floorplan test-check-floorplan clean

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO_TIMING)
finish: $(FINAL)
gds: $(GDS)
views: $(VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME)_spares.tsv

$(SYNTH): $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/config.mk
	mkdir -p $(@D)
	STAGE_DIR=$(@D) /usr/bin/time -f "synth %e s" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOORPLAN): $(SYNTH) flow/floorplan.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "floorplan %e s" $(OPENROAD_PLACE) -log $(@D)/floorplan.log flow/floorplan.tcl

$(SCAN): $(FLOORPLAN) flow/scan.tcl flow/common.tcl flow/config.mk
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "scan %e s" $(OPENROAD_PLACE) -log $(@D)/scan.log flow/scan.tcl

$(PDN): $(SCAN) flow/pdn.tcl flow/common.tcl flow/config.mk
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "pdn %e s" $(OPENROAD_PLACE) -log $(@D)/pdn.log flow/pdn.tcl

$(PLACE): $(PDN) flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< QT_QPA_PLATFORM=offscreen /usr/bin/time -f "place %e s" $(OPENROAD_PLACE) -log $(@D)/place.log flow/place.tcl

# Every layout stage reads its settings from flow/config.mk, and the clock-tree and ECO stages the
# clock balance, so a change to either makes the stage again.
$(CTS): $(PLACE) flow/cts.tcl flow/clock_balance.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "cts %e s" $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

$(ROUTE): $(CTS) flow/route.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "route %e s" $(OPENROAD) -log $(@D)/route.log flow/route.tcl

# Parasitics of the routed database for the ECO
$(ROUTE_SPEF): $(ROUTE) flow/extract.tcl flow/common.tcl
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "route extraction %e s" $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(ECO): $(ROUTE) $(ROUTE_SPEF) flow/eco.tcl flow/clock_balance.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< SPEF_DIR=$(BUILD)/route MARKERS=$(BUILD)/route/route_drc.rpt \
		/usr/bin/time -f "eco %e s" $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl

# Slew and capacitance misses that the repaired database's own extraction shows are sized up or
# buffered on it, and their nets routed again; with none, the database passes unchanged.
$(ECO_SPEF): $(ECO) flow/extract.tcl flow/common.tcl
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "eco extraction %e s" $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(ELECTRICAL): $(ECO) $(ECO_SPEF) flow/eco_electrical.tcl flow/common.tcl flow/config.mk constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< SPEF_DIR=$(BUILD)/eco /usr/bin/time -f "electrical eco %e s" $(OPENROAD) \
		-log $(@D)/eco_electrical.log flow/eco_electrical.tcl

$(ELECTRICAL_SPEF): $(ELECTRICAL) flow/extract.tcl flow/common.tcl
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "electrical extraction %e s" $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

# Timing of the repaired database with its own parasitics, one session for each mode and corner.
# The stage fails on any setup, hold, slew, capacitance or fanout miss, and writes its report
# only when there is none.
$(ECO_TIMING): $(ELECTRICAL) $(ELECTRICAL_SPEF) flow/timing_report.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	rm -f $@ $@.part $(@D)/timing_*.rpt
	status=0; \
	for mode in func shift; do \
		for corner in slow typ fast; do \
			STAGE_DIR=$(@D) INPUT=$< SPEF_DIR=$(dir $(ELECTRICAL)) MODE=$$mode CORNER=$$corner \
				$(OPENROAD) -log $(@D)/timing_$${mode}_$${corner}.log flow/timing_report.tcl > /dev/null || status=1; \
			cat $(@D)/timing_$${mode}_$${corner}.rpt >> $@.part || status=1; \
		done; \
	done; \
	cat $@.part; \
	if [ $$status -ne 0 ]; then echo "eco: the repaired database misses its limits"; exit 1; fi; \
	mv $@.part $@

$(FINAL): $(ELECTRICAL) $(ECO_TIMING) flow/finish.tcl flow/common.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< QT_QPA_PLATFORM=offscreen /usr/bin/time -f "finish %e s" $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# GDS from the final DEF, with the kit's cell and SRAM layouts
PYTHON_EXE ?= python3

$(GDS): $(FINAL) flow/stream_gds.py
	/usr/bin/time -f "gds %e s" $(PYTHON_EXE) flow/stream_gds.py --def $(@D)/$(DESIGN_NAME).def --top $(DESIGN_NAME) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_MACROS:%=$(SRAM_DIR)/gds/%.gds) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# Hand-off views: abstract, slow and fast timing models (each in a session of its own),
# netlist, parasitics and constraints. The views' SDC leaves out set_driving_cell. The
# clock-to-output tables are retimed on the database, because write_timing_model leaves out the
# resistance of the output nets.
$(VIEWS_DIR)/$(DESIGN_NAME).slow.spef: $(FINAL) flow/extract.tcl flow/common.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "extraction %e s" $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc: constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL) $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc flow/views.tcl \
		flow/common.tcl flow/model_outputs.py scripts/check_liberty.py
	STAGE_DIR=$(@D) INPUT=$< CORNER=$* SPEF_DIR=$(@D) VIEW_SDC=$(@D)/$(DESIGN_NAME)_views.sdc \
		/usr/bin/time -f "views $* %e s" $(OPENROAD) -log $(@D)/views_$*.log flow/views.tcl
	/usr/bin/time -f "model outputs $* %e s" python3 flow/model_outputs.py --liberty $(@D)/timing_model_$*.lib --corner $* \
		--odb $< --spef $(@D)/$(DESIGN_NAME).$*.spef --sdc $(@D)/$(DESIGN_NAME)_views.sdc --out $@ \
		--work $(@D)/model_outputs_$* --threads $(THREADS) > $(@D)/model_outputs_$*.log || { cat $(@D)/model_outputs_$*.log; exit 1; }
	cat $(@D)/model_outputs_$*.log

# The spare cells of the final database, with their place and whether a change has used them,
# next to the abstract for a later metal change
SPARE_LIST = openroad -python -exit scripts/spare_list.py

$(VIEWS_DIR)/$(DESIGN_NAME)_spares.tsv: $(FINAL) scripts/spare_list.py flow/config.mk
	mkdir -p $(@D)
	$(SPARE_LIST) $< --out $@

# Cells that ECO A and ECO B add to the modules they change, as generic gates and mapped onto the
# spare functions, from which the specification derives the spare mix
SPARE_CONE_MODULES = acq_detector acq_sequencer acq_registers acq_calibration_axis

.PHONY: spare-cones
spare-cones: $(ECO_A_SRC)/design.json $(ECO_AB_SRC)/design.json
	python3 scripts/spare_cones.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--change eco_a design.json $(ECO_A_SRC)/design.json --change eco_b $(ECO_A_SRC)/design.json $(ECO_AB_SRC)/design.json \
		--modules $(SPARE_CONE_MODULES) --out $(BUILD)/spare-cones

# A list and a picture of the spares of any database (SPARE_DATABASE, by default the placed one)
SPARE_DATABASE ?= $(PLACE)

.PHONY: spare-list spare-picture
spare-list:
	mkdir -p $(BUILD)/spares
	$(SPARE_LIST) $(SPARE_DATABASE) --out $(BUILD)/spares/$(DESIGN_NAME)_spares.tsv

spare-picture:
	mkdir -p $(BUILD)/spares
	DATABASE=$(SPARE_DATABASE) OUTPUT=$(BUILD)/spares/$(DESIGN_NAME)_spares.png $(OPENROAD_GUI) -threads 2 \
		-log $(BUILD)/spares/picture.log flow/spare_picture.tcl

# Each timing model against timing of its own database at the same corner
CHECK_LIBERTY = python3 scripts/check_liberty.py --odb $(FINAL) --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc

.PHONY: check-liberty test-check-liberty

check-liberty: $(VIEWS)
	status=0; \
	for corner in slow fast; do \
		$(CHECK_LIBERTY) --corner $$corner --liberty $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib \
			--spef $(VIEWS_DIR)/$(DESIGN_NAME).$$corner.spef --out $(VIEWS_DIR)/check_$$corner || status=1; \
	done; \
	exit $$status

# A copy of the slow model with one constraint and one clock-to-output table moved and the arcs
# of dm_ready renamed away, which the comparison must refuse. It reads the database's paths from
# the check-liberty run.
DAMAGED = $(VIEWS_DIR)/damaged

test-check-liberty: $(VIEWS)
	@test -f $(VIEWS_DIR)/check_slow/paths.txt || { echo "run make check-liberty first"; exit 1; }
	mkdir -p $(DAMAGED)
	sed -e '0,/rise_constraint(scalar)/{n;s/values("[^"]*")/values("9.87654")/}' -e 's/pin("dm_ready")/pin("dm_ready_renamed")/' \
		$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib | sed -e '/cell_rise(template_1)/{n;n;s/[-0-9.]\+/9.87654/g;:a;n;ba}' \
		> $(DAMAGED)/$(DESIGN_NAME)_slow.lib
	@if $(CHECK_LIBERTY) --corner slow --liberty $(DAMAGED)/$(DESIGN_NAME)_slow.lib --spef $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef \
		--out $(DAMAGED) --paths $(VIEWS_DIR)/check_slow/paths.txt > $(DAMAGED)/check.log 2>&1; then \
		echo "check_liberty passed a damaged model"; exit 1; fi
	@grep -q "^FAIL .*: Liberty 9.8765 ns, " $(DAMAGED)/check.log || { echo "check_liberty missed the moved constraint"; exit 1; }
	@grep -q "^FAIL delay .*: Liberty 9.8765 ns (table at " $(DAMAGED)/check.log || \
		{ echo "check_liberty missed the moved clock-to-output table"; exit 1; }
	@grep -q "^FAIL .* dm_ready .*missing from the Liberty" $(DAMAGED)/check.log || \
		{ echo "check_liberty missed the arcs of dm_ready"; exit 1; }
	@echo "check_liberty refused the damaged model"

# Sign-off from a clean checkout: the whole flow to GDS and the views, then the base's checks beside
# the revisions' layouts. The base's checks are the comparison of the timing models with their
# database, the sign-off command, the project's own scan shift and four-state simulations and the
# clock report. Revision A is signed off while revision AB is laid out on it. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv and SIGNOFF_FLAGS=--release applies the release bars, which compare every
# figure with that file. Sign-off refuses the two in one run. SIGNOFF_JOBS sets the cores of each
# sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) clean
	$(MAKE) gds views
	$(MAKE) -j 2 -k signoff-base signoff-revisions

# Sign-off's default output folder for the base, whose power table the clock-tree power reads, and
# the plan's bound on that power in mW
SIGNOFF_BASE_OUT = build/signoff/$(DESIGN_NAME)
CLOCK_POWER_TARGET = 26

signoff-base:
	status=0; \
	$(MAKE) check-liberty || status=1; \
	$(MAKE) test-check-liberty || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) kept-registers || status=1; \
	$(MAKE) reset-crossings || status=1; \
	$(MAKE) revision-pairs || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) clock-power SIGNOFF_OUT=$(SIGNOFF_BASE_OUT) CLOCK_POWER_LIMIT=$(CLOCK_POWER_TARGET) || status=1; \
	$(MAKE) test-check-clock-power SIGNOFF_OUT=$(SIGNOFF_BASE_OUT) || status=1; \
	$(MAKE) antenna-strict || status=1; \
	$(MAKE) test-antenna-strict || status=1; \
	exit $$status

# A failing check of revision A leaves revision AB to be built and checked all the same.
signoff-revisions:
	$(MAKE) eco-a-gds
	status=0; \
	$(MAKE) -j 2 -k eco-a-check eco-ab-gds || status=1; \
	$(MAKE) eco-ab-check || status=1; \
	exit $$status

# CI: sources and bench, the flow through placement, early sign-off, floorplan and scan targets
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py
UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

ci:
	$(MAKE) ci-signoff
	$(MAKE) ci-flow
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) mutant-proofs
	$(MAKE) reset-crossings
	$(MAKE) test-reset-crossings
	$(MAKE) test-antenna-strict
	@echo "ci: 9 passed, 0 failed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench -j $(THREADS)

# The place stage itself stops on an unconstrained endpoint, an illegal SRAM or an open
# supply pin; a constraint that matches nothing shows only as a warning in the logs.
ci-flow: $(PLACE)
	@if grep -E '$(UNMATCHED)' $(BUILD)/*/*.log; then echo "a constraint matches nothing"; exit 1; fi

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE) --out $(BUILD)/signoff-early

ci-floorplan: ci-flow
	$(CHECK_FLOORPLAN) $(PLACE) --floorplan $(FLOORPLAN)

# The floorplan check must find each fault planted in a copy of the placed database.
PLANTED = settings/CORE_ASPECT settings/MACRO_HALO settings/MAX_ROUTING_LAYER halo/u_code.u_mem.u_mem \
	facing/u_coherent_az.u_mem.u_mem pins/edges scan/connected scan/clk rows/u_coherent_el.u_mem.u_mem \
	outline/frozen spares/keep-out spares/flops revision/pairs

test-check-floorplan: ci-flow
	mkdir -p $(BUILD)/tests
	INPUT=$(PLACE) OUTPUT=$(BUILD)/tests/faulty.odb $(OPENROAD) -log $(BUILD)/tests/faults.log tests/cases/floorplan_faults.tcl
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/faulty.odb --floorplan $(FLOORPLAN) \
		--settings tests/cases/floorplan_faults.mk > $(BUILD)/tests/check.log 2>&1; then \
		echo "check_floorplan passed a faulty database"; exit 1; fi
	@for item in $(PLANTED); do \
		grep -q "^FAIL $$item:" $(BUILD)/tests/check.log || { echo "check_floorplan missed $$item"; exit 1; }; done
	@echo "check_floorplan found all $(words $(PLANTED)) planted faults"

.PHONY: four-state scan-shift kept-registers clock-report

# Four-state reset simulation of the RTL, the synthesized netlist and the final netlist, and
# the register without reset that it must find
FOUR_STATE_DESIGN ?= design.json

four-state: $(SYNTH) $(FINAL)
	python3 scripts/four_state_sim.py --design $(FOUR_STATE_DESIGN) --out $(BUILD)/four-state/rtl
	python3 scripts/four_state_sim.py --netlist $(SYNTH) --out $(BUILD)/four-state/synth
	python3 scripts/four_state_sim.py --netlist $(BUILD)/final/$(DESIGN_NAME).v --out $(BUILD)/four-state/final
	mkdir -p $(BUILD)/four-state
	-python3 scripts/four_state_sim.py --drop-reset u_outputs.dm_valid --out $(BUILD)/four-state/fault \
		> $(BUILD)/four-state/fault.log 2>&1
	@grep -q "^X or Z: dm_valid " $(BUILD)/four-state/fault.log || { echo "four_state_sim missed a register without reset"; exit 1; }
	@echo "four_state_sim found the register without reset"

# Delays of the final database at one corner, for the scan shift simulation
SDF_DIR = $(BUILD)/sdf

$(SDF_DIR)/$(DESIGN_NAME).%.sdf: $(FINAL) $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef flow/sdf.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< CORNER=$* SPEF_DIR=$(VIEWS_DIR) /usr/bin/time -f "sdf $* %e s" \
		$(OPENROAD) -log $(@D)/sdf_$*.log flow/sdf.tcl

# Scan shift through every chain of the final netlist with its delays at both corners, and
# the broken chain that it must find
SCAN_NETLIST = $(BUILD)/final/$(DESIGN_NAME).v
SCAN_CHAINS = $(BUILD)/place/scan_chains.tsv

scan-shift: $(FINAL) $(SDF_DIR)/$(DESIGN_NAME).slow.sdf $(SDF_DIR)/$(DESIGN_NAME).fast.sdf
	status=0; \
	for corner in slow fast; do \
		python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
			--sdf $(SDF_DIR)/$(DESIGN_NAME).$$corner.sdf --out $(BUILD)/scan-shift/$$corner || status=1; \
	done; \
	exit $$status
	mkdir -p $(BUILD)/scan-shift
	-python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--sdf $(SDF_DIR)/$(DESIGN_NAME).slow.sdf --break-chain 3 --out $(BUILD)/scan-shift/fault \
		> $(BUILD)/scan-shift/fault.log 2>&1
	@grep -q "^CHAIN 3 clk length [0-9]*: [1-9][0-9]* of" $(BUILD)/scan-shift/fault.log || \
		{ echo "scan_shift_sim missed a broken chain"; exit 1; }
	@echo "scan_shift_sim found the broken chain"

# Clock skew and insertion delay by group at three corners against the specification's
# budgets, with the figures that signoff/pending lists as misses. It must first refuse a copy of
# the database whose SRAM clock pins have lost their lead, a database that cannot be read, a
# pending row whose figure is met, an insertion later than its row lists and a row keyed with a
# colon, which marks a sign-off check.
ifeq ($(CLOCK_TREE),planned)
CLOCK_BUDGETS = Planned clock tree budgets
else
CLOCK_BUDGETS = Clock tree budgets
endif
CLOCK_REPORT = python3 scripts/clock_report.py --threads $(THREADS) --budgets "$(CLOCK_BUDGETS)"
# A revision's report is compared with the base's.
ifneq ($(BUILD),build/$(DESIGN_NAME))
CLOCK_BASE_REPORT ?= build/$(DESIGN_NAME)/clock-report/final/clock_report.tsv
endif
CLOCK_FAULTS = $(BUILD)/clock-report/faults

clock-report: $(FINAL) $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef
	mkdir -p $(CLOCK_FAULTS)
	INPUT=$(FINAL) OUTPUT=$(CLOCK_FAULTS)/no_lead.odb $(OPENROAD) -log $(CLOCK_FAULTS)/no_lead.log tests/cases/clock_faults.tcl
	-$(CLOCK_REPORT) --database $(CLOCK_FAULTS)/no_lead.odb --spef-dir $(VIEWS_DIR) --corners slow \
		--out $(CLOCK_FAULTS)/no_lead > $(CLOCK_FAULTS)/no_lead_report.log 2>&1
	@grep -q "^MISS slow corner: SRAM clock pins lead .* below" $(CLOCK_FAULTS)/no_lead_report.log || \
		{ echo "clock_report missed the SRAM clock pins without their lead"; exit 1; }
	head -c 1000000 $(FINAL) > $(CLOCK_FAULTS)/truncated.odb
	-$(CLOCK_REPORT) --database $(CLOCK_FAULTS)/truncated.odb --corners slow \
		--out $(CLOCK_FAULTS)/truncated > $(CLOCK_FAULTS)/truncated_report.log 2>&1
	@grep -q "^CLOCK-REPORT FAIL: OpenROAD could not report" $(CLOCK_FAULTS)/truncated_report.log || \
		{ echo "clock_report passed a database that cannot be read"; exit 1; }
	@echo "clock_report refused both faulty databases"
	{ cat signoff/pending; echo "clock-report-pclk-registers-skew   0.100 ns at the slow corner, planted row"; } > $(CLOCK_FAULTS)/pending
	-$(CLOCK_REPORT) --database $(FINAL) --spef-dir $(VIEWS_DIR) --corners slow --pending $(CLOCK_FAULTS)/pending \
		--out $(CLOCK_FAULTS)/pending_row > $(CLOCK_FAULTS)/pending_report.log 2>&1
	@grep -q "^MISS signoff/pending lists clock-report-pclk-registers-skew, which meets its budgets" \
		$(CLOCK_FAULTS)/pending_report.log || { echo "clock_report passed a pending row whose figure is met"; exit 1; }
	@echo "clock_report refused a pending row whose figure is met"
	sed -E 's/^(clock-report-clk-registers-insertion +)[0-9.]+ ns/\11.000 ns/' signoff/pending > $(CLOCK_FAULTS)/low_pending
	-$(CLOCK_REPORT) --database $(FINAL) --spef-dir $(VIEWS_DIR) --corners slow --pending $(CLOCK_FAULTS)/low_pending \
		--out $(CLOCK_FAULTS)/low_row > $(CLOCK_FAULTS)/low_report.log 2>&1
	@grep -q "^MISS slow corner: clk registers insertion .* is above the figure that signoff/pending lists, 1.000 ns" \
		$(CLOCK_FAULTS)/low_report.log || { echo "clock_report passed an insertion past its listed figure"; exit 1; }
	@echo "clock_report refused an insertion past its listed figure"
	sed 's/^clock-report-/clock-report:/' signoff/pending > $(CLOCK_FAULTS)/colon_pending
	-$(CLOCK_REPORT) --database $(FINAL) --spef-dir $(VIEWS_DIR) --corners slow --pending $(CLOCK_FAULTS)/colon_pending \
		--out $(CLOCK_FAULTS)/colon_row > $(CLOCK_FAULTS)/colon_report.log 2>&1
	@grep -q "^CLOCK-REPORT FAIL: pending row clock-report:.* has a colon" $(CLOCK_FAULTS)/colon_report.log || \
		{ echo "clock_report passed a pending row keyed with a colon"; exit 1; }
	@echo "clock_report refused a pending row keyed with a colon"
ifneq ($(CLOCK_BASE_REPORT),)
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$8 = $$8 - 0.1 } { print }' $(CLOCK_BASE_REPORT) > $(CLOCK_FAULTS)/fast_base.tsv
	-$(CLOCK_REPORT) --database $(FINAL) --spef-dir $(VIEWS_DIR) --corners slow --pending signoff/pending \
		--base-report $(CLOCK_FAULTS)/fast_base.tsv --out $(CLOCK_FAULTS)/fast_base > $(CLOCK_FAULTS)/fast_base_report.log 2>&1
	@grep -q "^MISS slow corner: clk registers slew .* over the base's" $(CLOCK_FAULTS)/fast_base_report.log || \
		{ echo "clock_report passed clock pins 0.1 ns slower than a base's"; exit 1; }
	@echo "clock_report refused clock pins slower than the base's"
endif
	$(CLOCK_REPORT) --database $(FINAL) --spef-dir $(VIEWS_DIR) --pending signoff/pending \
		$(if $(CLOCK_BASE_REPORT),--base-report $(CLOCK_BASE_REPORT)) --out $(BUILD)/clock-report/final

# Power of the clock-tree buffers and their nets in sign-off's power table, by level, cell and
# kind. SIGNOFF_OUT is the output folder of a sign-off run on this build, whose power check ran the
# workload at the typical corner, so the wires come from the typical SPEF. CLOCK_POWER_LIMIT in mW,
# when given, fails a larger figure.
CLOCK_POWER = python3 scripts/clock_power.py --threads $(THREADS)
CLOCK_POWER_SPEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).typ.spef
CLOCK_POWER_OUT = $(BUILD)/clock-power
CLOCK_POWER_LIMIT ?=

.PHONY: clock-power test-check-clock-power

clock-power: $(FINAL) $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef
	@test -n "$(SIGNOFF_OUT)" || { echo "set SIGNOFF_OUT to the output folder of a sign-off run"; exit 1; }
	$(CLOCK_POWER) --database $(FINAL) --spef $(CLOCK_POWER_SPEF) --power-table $(SIGNOFF_OUT)/power/instances.tsv \
		$(if $(CLOCK_POWER_LIMIT),--limit-mw $(CLOCK_POWER_LIMIT)) --out $(CLOCK_POWER_OUT)/final

# Copies of the power table without the first clock-tree buffer, with line 100 cut short and
# without the switching column, which the script must refuse, and the true table against a
# limit of 1 mW, which it must fail.
CLOCK_POWER_FAULTS = $(CLOCK_POWER_OUT)/faults
CLOCK_POWER_TABLE = $(SIGNOFF_OUT)/power/instances.tsv

test-check-clock-power: $(FINAL) $(VIEWS_DIR)/$(DESIGN_NAME).slow.spef
	@test -f $(CLOCK_POWER_OUT)/final/clock_buffers.tsv || { echo "run make clock-power first"; exit 1; }
	mkdir -p $(CLOCK_POWER_FAULTS)
	buffer=$$(sed -n 2p $(CLOCK_POWER_OUT)/final/clock_buffers.tsv | cut -f1); \
	awk -F '\t' -v name="$$buffer" '$$1 != name' $(CLOCK_POWER_TABLE) > $(CLOCK_POWER_FAULTS)/removed.tsv; \
	if $(CLOCK_POWER) --database $(FINAL) --spef $(CLOCK_POWER_SPEF) --power-table $(CLOCK_POWER_FAULTS)/removed.tsv \
		--out $(CLOCK_POWER_FAULTS)/removed > $(CLOCK_POWER_FAULTS)/removed.log 2>&1; then \
		echo "clock_power passed a power table without $$buffer"; exit 1; fi; \
	grep -qF "CLOCK-POWER FAIL: clock-tree instance $$buffer is missing" $(CLOCK_POWER_FAULTS)/removed.log || \
		{ echo "clock_power missed the removed $$buffer"; exit 1; }
	sed '100s/\t[^\t]*$$//' $(CLOCK_POWER_TABLE) > $(CLOCK_POWER_FAULTS)/short.tsv
	@if $(CLOCK_POWER) --database $(FINAL) --spef $(CLOCK_POWER_SPEF) --power-table $(CLOCK_POWER_FAULTS)/short.tsv \
		--out $(CLOCK_POWER_FAULTS)/short > $(CLOCK_POWER_FAULTS)/short.log 2>&1; then \
		echo "clock_power passed a power table with a short line"; exit 1; fi
	@grep -q "^CLOCK-POWER FAIL: .* line 100 cannot be read" $(CLOCK_POWER_FAULTS)/short.log || \
		{ echo "clock_power missed the short line"; exit 1; }
	sed '1s/switching_w/switching/' $(CLOCK_POWER_TABLE) > $(CLOCK_POWER_FAULTS)/column.tsv
	@if $(CLOCK_POWER) --database $(FINAL) --spef $(CLOCK_POWER_SPEF) --power-table $(CLOCK_POWER_FAULTS)/column.tsv \
		--out $(CLOCK_POWER_FAULTS)/column > $(CLOCK_POWER_FAULTS)/column.log 2>&1; then \
		echo "clock_power passed a power table without switching_w"; exit 1; fi
	@grep -q "^CLOCK-POWER FAIL: .* has no column switching_w" $(CLOCK_POWER_FAULTS)/column.log || \
		{ echo "clock_power missed the missing column"; exit 1; }
	@if $(CLOCK_POWER) --database $(FINAL) --spef $(CLOCK_POWER_SPEF) --power-table $(CLOCK_POWER_TABLE) \
		--limit-mw 1 --out $(CLOCK_POWER_FAULTS)/limit > $(CLOCK_POWER_FAULTS)/limit.log 2>&1; then \
		echo "clock_power passed a tree above a limit of 1 mW"; exit 1; fi
	@grep -q "^CLOCK-POWER FAIL (.*above the limit of 1.0 mW" $(CLOCK_POWER_FAULTS)/limit.log || \
		{ echo "clock_power missed the limit"; exit 1; }
	@echo "clock_power refused all three faulty power tables and the figure above its limit"

# Clock arrivals and clock-tree power of a database before routing (DATABASE, by default the clock-tree
# stage's), from placement parasitics: the slow corner without derates, as the clock report times the
# final database, and the typical corner's power with the default activity, for comparing trees.
DATABASE ?= $(CTS)

.PHONY: clock-estimate
clock-estimate:
	mkdir -p $(BUILD)/clock-estimate
	for corner in slow typ; do \
		STAGE_DIR=$(BUILD)/clock-estimate INPUT=$(DATABASE) CORNER=$$corner \
			$(OPENROAD) -log $(BUILD)/clock-estimate/$$corner.log scripts/clock_estimate.tcl > /dev/null || exit 1; \
		grep -E '^(clk|pclk) registers|^SRAM clock pins|^clock pin slew|^clock-tree buffers' $(BUILD)/clock-estimate/$$corner.log; \
	done

# The kit's extra DRC rules, which a release leaves out above 10,000 cells, in a sign-off run of
# their own on a copy of the configuration that turns them on. SIGNOFF_DEFINES points a revision's
# configuration at its builds.
DRC_EXTRA = $(BUILD)/drc-extra
SIGNOFF_DEFINES ?=

.PHONY: drc-extra
drc-extra: $(GDS)
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG))
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG)) || \
		{ echo "$(SIGNOFF_CONFIG) has no line 'extra_rules = false' to turn on"; exit 1; }
	signoff run $(DRC_EXTRA)/$(notdir $(SIGNOFF_CONFIG)) --only drc $(SIGNOFF_DEFINES) --out $(DRC_EXTRA)/signoff

clean:
	rm -rf $(BUILD)

# Survivors of sign-off's mutant draw that no input can reveal, each proved on its own module, and a
# near miss of the first that the proof must refuse
PROVE_EQUIVALENT = tests/mutants/prove_equivalent.sh

.PHONY: mutant-proofs
mutant-proofs:
	$(PROVE_EQUIVALENT) rtl/acq_log_ratio.sv acq_log_ratio "(cn0_wide > 10'd255)" "(cn0_wide > 10'd254)" \
		$(BUILD)/mutant-proofs/cn0_saturation
	@if $(PROVE_EQUIVALENT) rtl/acq_log_ratio.sv acq_log_ratio "(cn0_wide > 10'd255)" "(cn0_wide > 10'd253)" \
		$(BUILD)/mutant-proofs/near_miss > $(BUILD)/mutant-proofs/near_miss.log 2>&1; then \
		echo "prove_equivalent passed a mutation that changes cn0"; exit 1; fi
	@grep -q "proof did fail" $(BUILD)/mutant-proofs/near_miss/prove.log || \
		{ echo "prove_equivalent did not find the counterexample"; exit 1; }
	@echo "prove_equivalent refused the mutation that changes cn0"

# The calibration fraction registers that ECO B rounds from, in the synthesized and final netlists,
# and a netlist without one of them, which the check must refuse
FINAL_NETLIST = $(BUILD)/final/$(DESIGN_NAME).v

kept-registers: $(SYNTH)
	python3 scripts/check_kept_registers.py $(SYNTH)
	if [ -f $(FINAL_NETLIST) ]; then python3 scripts/check_kept_registers.py $(FINAL_NETLIST); fi
	@if python3 scripts/check_kept_registers.py $(SYNTH) --drop "u_azimuth.sum_q_fraction[3]"; then \
		echo "check_kept_registers passed a netlist without a kept register"; exit 1; fi
	@echo "check_kept_registers refused the netlist without a kept register"

# Reset-domain crossings of the RTL: no storage that keeps its value across a reset may load from a
# flop that this reset clears between clock edges, apart from the reloaded registers of
# constraints/reset_crossings.tsv. The planted faults give owed its asynchronous clear back and the
# code memory's address register its reset, which the check must refuse.
RESET_CROSSINGS_ROOT ?= .
RESET_CROSSINGS_CHECK = python3 scripts/check_reset_crossings.py --allowed constraints/reset_crossings.tsv \
	--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_MACROS:%=--liberty $(SRAM_DIR)/lib/%_slow_1p08V_125C.lib) --memory 'RM_IHPSG13_*' \
	--clock-gate 'sg13g2_slgcp_*' --kept-cell 'sg13g2_tie*' --constant test_mode=0 --constant scan_en=0
RESET_CROSSING_FAULTS = $(BUILD)/tests/reset-crossings
RESET_CROSSING_PLANTED = "FAIL presetn u_apb.request_address " "FAIL presetn u_apb.request_data " \
	"FAIL rst_n u_code.u_mem.u_mem.A_ADDR " "FAIL rst_n u_code.memory_address: a row"

.PHONY: reset-crossings test-reset-crossings
reset-crossings:
	$(RESET_CROSSINGS_CHECK) --root $(RESET_CROSSINGS_ROOT) --out $(BUILD)/reset-crossings

test-reset-crossings:
	rm -rf $(RESET_CROSSING_FAULTS)
	mkdir -p $(RESET_CROSSING_FAULTS)/rtl
	cp rtl/acq_apb_bridge_pclk.sv rtl/acq_code.sv $(RESET_CROSSING_FAULTS)/rtl/
	patch -p1 --batch --fuzz=0 -s -d $(RESET_CROSSING_FAULTS) < tests/cases/reset_crossing_faults.patch
	@if $(RESET_CROSSINGS_CHECK) --out $(RESET_CROSSING_FAULTS)/check \
		--replace rtl/acq_apb_bridge_pclk.sv=$(RESET_CROSSING_FAULTS)/rtl/acq_apb_bridge_pclk.sv \
		--replace rtl/acq_code.sv=$(RESET_CROSSING_FAULTS)/rtl/acq_code.sv > $(RESET_CROSSING_FAULTS)/check.log 2>&1; then \
		echo "check_reset_crossings passed the planted faults"; exit 1; fi
	@for item in $(RESET_CROSSING_PLANTED); do \
		grep -q "^$$item" $(RESET_CROSSING_FAULTS)/check.log || { echo "check_reset_crossings missed $$item"; exit 1; }; done
	@echo "check_reset_crossings found the planted faults"

# The revision-code pairs of the final database: all eight side by side, fixed, kept and beside the
# read multiplexer, and the code that their outputs give against the revision's. A copy with bit 2's
# u_low moved 20 um away, and the database against a code with bit 0 flipped, must both fail.
REVISION_CODE ?= 0x10
CHECK_REVISION_PAIRS = openroad -python -exit scripts/check_revision_pairs.py
REVISION_PAIR_FAULTS = $(BUILD)/revision-pairs

.PHONY: revision-pairs
revision-pairs: $(FINAL)
	mkdir -p $(REVISION_PAIR_FAULTS)
	INPUT=$(FINAL) OUTPUT=$(REVISION_PAIR_FAULTS)/apart.odb $(OPENROAD) -log $(REVISION_PAIR_FAULTS)/apart.log \
		tests/cases/revision_pair_faults.tcl
	@if $(CHECK_REVISION_PAIRS) $(REVISION_PAIR_FAULTS)/apart.odb --code $(REVISION_CODE) \
		> $(REVISION_PAIR_FAULTS)/apart_check.log 2>&1; then echo "check_revision_pairs passed a pair moved apart"; exit 1; fi
	@grep -q "^FAIL pair/2/side_by_side: apart" $(REVISION_PAIR_FAULTS)/apart_check.log || \
		{ echo "check_revision_pairs missed the pair moved apart"; exit 1; }
	@if $(CHECK_REVISION_PAIRS) $(FINAL) --code $$(( $(REVISION_CODE) ^ 1 )) > $(REVISION_PAIR_FAULTS)/code_check.log 2>&1; then \
		echo "check_revision_pairs passed a code with bit 0 flipped"; exit 1; fi
	@grep -q "^FAIL code: " $(REVISION_PAIR_FAULTS)/code_check.log || { echo "check_revision_pairs missed the wrong code"; exit 1; }
	@echo "check_revision_pairs refused the pair moved apart and the wrong code"
	$(CHECK_REVISION_PAIRS) $(FINAL) --code $(REVISION_CODE)

# Layout pictures for runs/: the whole routed block and the lower left corner of one SRAM, cut to
# 64 colours (ImageMagick) to keep them small
PICTURE_MACRO ?= u_coherent_sum.u_mem.u_mem
PICTURES = $(BUILD)/final/pictures

pictures: $(FINAL)
	mkdir -p $(PICTURES)
	DATABASE=$< MACRO=$(PICTURE_MACRO) OUTPUT_BLOCK=$(PICTURES)/block.png OUTPUT_EDGE=$(PICTURES)/edge.png \
		$(OPENROAD_GUI) -threads 2 -log $(PICTURES)/pictures.log flow/layout_picture.tcl
	convert $(PICTURES)/block.png -colors 64 PNG8:$(PICTURES)/$(DESIGN_NAME)_final.png
	convert $(PICTURES)/edge.png -colors 64 PNG8:$(PICTURES)/$(DESIGN_NAME)_sram_edge.png
	python3 scripts/clock_picture.py --def $(BUILD)/final/$(DESIGN_NAME).def --lef $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--out $(PICTURES)/$(DESIGN_NAME)_clock.png

# The clock report's slow-corner register arrivals drawn over the die, 40 ps a colour band from
# 1.45 ns (blue) to 1.77 ns (red), and the same arrivals by tile in a table
clock-map: $(FINAL)
	@test -f $(BUILD)/clock-report/final/arrivals_slow.tsv || { echo "run make clock-report first"; exit 1; }
	mkdir -p $(PICTURES)
	python3 scripts/clock_arrival_map.py --def $(BUILD)/final/$(DESIGN_NAME).def --lef $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--arrivals $(BUILD)/clock-report/final/arrivals_slow.tsv --scale 1.45 1.77 \
		--out $(PICTURES)/$(DESIGN_NAME)_clock_arrivals.png --table $(PICTURES)/clock_arrivals_slow.tsv
