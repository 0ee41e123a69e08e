# Arranmore-ACQ build: synthesis through placement, and the CI checks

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

.PHONY: synth floorplan scan pdn place ci ci-flow ci-signoff ci-early ci-floorplan test-check-floorplan clean

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACE)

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

clean:
	rm -rf $(BUILD)
