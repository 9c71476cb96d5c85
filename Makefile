# ebtrack implementation

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/ebtrack
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
export TMPDIR := /tmp

SETTINGS := flow/settings.tcl flow/libraries.tcl flow/checks.tcl
SDC := constraints/ebtrack_func.sdc constraints/ebtrack_shift.sdc

.PHONY: all synth floorplan scan pdn place stitch repair dpl ci-flow early check-floorplan check-bad-case image clean

all: dpl

# Stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
repair: $(BUILD)/repair.odb
dpl: $(BUILD)/dpl.odb

$(LOGS):
	mkdir -p $@

$(BUILD)/synth.v: flow/synth.tcl flow/settings.tcl $(RTL_FILES) design.json | $(LOGS)
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log
	@cat $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/stitch.odb: $(BUILD)/place.odb flow/stitch.tcl flow/scan_trace.tcl $(SETTINGS)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

$(BUILD)/repair.odb: $(BUILD)/stitch.odb flow/repair.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/repair.log

$(BUILD)/dpl.odb: $(BUILD)/repair.odb flow/dpl.tcl flow/report.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/dpl.tcl 2>&1 | tee $(LOGS)/dpl.log

# Continuous integration
ci-flow: $(BUILD)/stitch.odb check-floorplan

early: $(BUILD)/stitch.odb
	signoff run signoff/ebtrack.toml --early $(BUILD)/stitch.odb

check-floorplan: $(BUILD)/stitch.odb scripts/check_floorplan.tcl scripts/check_chains.tcl
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must refuse the deliberately bad floorplan.
check-bad-case: $(BUILD)/stitch.odb tests/cases/bad_floorplan.tcl
	@if CHECK_CASE=tests/cases/bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_bad_case.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_bad_case.log

# Layout picture for the README
image: $(BUILD)/dpl.odb scripts/layout_image.tcl
	IMAGE_DB=$(BUILD)/dpl.odb IMAGE_PNG=doc/images/ebtrack_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)
