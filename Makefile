# Arranmore-ACQ build: synthesis to GDS and the hand-off views, sign-off, and the CI checks

include flow/config.mk

BUILD ?= build/$(DESIGN_NAME)
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDES := $(shell jq -r '.inc[]' $(DESIGN_JSON))
export RTL_FILES RTL_INCLUDES

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
SYNTH = $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN = $(BUILD)/floorplan/$(DESIGN_NAME).odb
SCAN = $(BUILD)/scan/$(DESIGN_NAME).odb
PDN = $(BUILD)/pdn/$(DESIGN_NAME).odb
PLACE = $(BUILD)/place/$(DESIGN_NAME).odb
CTS = $(BUILD)/cts/$(DESIGN_NAME).odb
ROUTE = $(BUILD)/route/$(DESIGN_NAME).odb

.PHONY: synth floorplan scan pdn place cts route ci ci-signoff ci-flow ci-early ci-floorplan test-check-floorplan clean

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)

$(SYNTH): $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/config.mk
	mkdir -p $(@D)
	STAGE_DIR=$(@D) /usr/bin/time -f "synth %e s" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOORPLAN): $(SYNTH) flow/floorplan.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "floorplan %e s" $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

$(SCAN): $(FLOORPLAN) flow/scan.tcl flow/common.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "scan %e s" $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

$(PDN): $(SCAN) flow/pdn.tcl flow/common.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "pdn %e s" $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(PLACE): $(PDN) flow/place.tcl flow/stitch.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< QT_QPA_PLATFORM=offscreen /usr/bin/time -f "place %e s" $(OPENROAD) -log $(@D)/place.log flow/place.tcl

$(CTS): $(PLACE) flow/cts.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "cts %e s" $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl

$(ROUTE): $(CTS) flow/route.tcl flow/common.tcl constraints/$(DESIGN_NAME).sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$< /usr/bin/time -f "route %e s" $(OPENROAD) -log $(@D)/route.log flow/route.tcl

# CI: sources and bench, the flow through placement, early sign-off, floorplan and scan targets
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py
UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|no valid objects)

ci:
	$(MAKE) ci-signoff
	$(MAKE) ci-flow
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	$(MAKE) test-check-floorplan
	@echo "ci: 5 passed, 0 failed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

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
	facing/u_coherent_az.u_mem.u_mem pins/edges scan/connected scan/clk

test-check-floorplan: ci-flow
	mkdir -p $(BUILD)/tests
	INPUT=$(PLACE) OUTPUT=$(BUILD)/tests/faulty.odb $(OPENROAD) -log $(BUILD)/tests/faults.log tests/cases/floorplan_faults.tcl
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/faulty.odb --floorplan $(FLOORPLAN) \
		--settings tests/cases/floorplan_faults.mk > $(BUILD)/tests/check.log 2>&1; then \
		echo "check_floorplan passed a faulty database"; exit 1; fi
	@for item in $(PLANTED); do \
		grep -q "^FAIL $$item:" $(BUILD)/tests/check.log || { echo "check_floorplan missed $$item"; exit 1; }; done
	@echo "check_floorplan found all $(words $(PLANTED)) planted faults"

.PHONY: four-state scan-shift

# Four-state reset simulation of the RTL and the synthesized netlist, and the register
# without reset that it must find
four-state: $(SYNTH)
	python3 scripts/four_state_sim.py --out $(BUILD)/four-state/rtl
	python3 scripts/four_state_sim.py --netlist $(SYNTH) --out $(BUILD)/four-state/synth
	mkdir -p $(BUILD)/four-state
	-python3 scripts/four_state_sim.py --drop-reset u_outputs.dm_valid --out $(BUILD)/four-state/fault \
		> $(BUILD)/four-state/fault.log 2>&1
	@grep -q "^X or Z: dm_valid " $(BUILD)/four-state/fault.log || { echo "four_state_sim missed a register without reset"; exit 1; }
	@echo "four_state_sim found the register without reset"

# Scan shift through every chain of the stitched netlist, and the broken chain that it must find
SCAN_NETLIST = $(BUILD)/place/$(DESIGN_NAME).v

scan-shift: $(PLACE)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/place/scan_chains.tsv \
		--out $(BUILD)/scan-shift/netlist
	mkdir -p $(BUILD)/scan-shift
	-python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/place/scan_chains.tsv \
		--break-chain 3 --out $(BUILD)/scan-shift/fault > $(BUILD)/scan-shift/fault.log 2>&1
	@grep -q "^CHAIN 3 clk length [0-9]*: [1-9][0-9]* of" $(BUILD)/scan-shift/fault.log || \
		{ echo "scan_shift_sim missed a broken chain"; exit 1; }
	@echo "scan_shift_sim found the broken chain"

clean:
	rm -rf $(BUILD)
