# ebtrack implementation

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Configuration
# CONFIG names one of flow/configs.tcl: ebtrack, the base, or ebtrack_compact, the compact derivative. The
# stages read its settings through FLOW_CONFIG, and its build folder comes from the same table.
CONFIG ?= ebtrack
export FLOW_CONFIG := $(CONFIG)
BUILD := $(shell tclsh flow/configs.tcl $(CONFIG) build_dir)
ifeq ($(BUILD),)
$(error no build folder for the configuration $(CONFIG) in flow/configs.tcl)
endif
BASE_BUILD := $(shell tclsh flow/configs.tcl ebtrack build_dir)
SIGNOFF_CONFIG := $(shell tclsh flow/configs.tcl $(CONFIG) signoff_config)
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
export TMPDIR := /tmp

SETTINGS := flow/settings.tcl flow/configs.tcl flow/libraries.tcl flow/checks.tcl flow/rc.tcl flow/repair_cells.tcl
SDC := constraints/ebtrack_func.sdc constraints/ebtrack_shift.sdc

# Content stamps
# A stage depends on a stamp of each source file, rewritten only when the file's content changes, so a fresh
# checkout with new dates reuses the databases kept in build/ and a changed script reruns its stage onwards.
STAMPS := $(BUILD)/stamps
sources = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan scan pdn place spares stitch repair dpl ci-flow early check-floorplan check-bad-case image clean

all: dpl

# Stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
spares: $(BUILD)/spares.odb
stitch: $(BUILD)/stitch.odb
repair: $(BUILD)/repair.odb
dpl: $(BUILD)/dpl.odb

$(LOGS):
	mkdir -p $@

ifeq ($(BUILD),$(BASE_BUILD))
$(BUILD)/synth.v: $(call sources,flow/synth.tcl flow/settings.tcl $(RTL_FILES)) | $(LOGS)
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log
	@cat $(BUILD)/synth_cells.txt
else
# A derivative takes the base's netlist: the same RTL, synthesized once.
$(BUILD)/synth.v: | $(LOGS)
	$(MAKE) CONFIG=ebtrack $(BASE_BUILD)/synth.v
	@cmp -s $(BASE_BUILD)/synth.v $@ || cp $(BASE_BUILD)/synth.v $@
	@cp $(BASE_BUILD)/synth_cells.txt $(BASE_BUILD)/synth_stat.txt $(BUILD)/
$(BUILD)/synth.v: FORCE
endif

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(call sources,flow/floorplan.tcl flow/pins.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(call sources,flow/scan.tcl $(SETTINGS))
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(call sources,flow/pdn.tcl $(SETTINGS))
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(call sources,flow/place.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/spares.odb: $(BUILD)/place.odb $(call sources,flow/spares.tcl flow/spare_plan.tcl $(SETTINGS))
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/spares.log

$(BUILD)/stitch.odb: $(BUILD)/spares.odb $(call sources,flow/stitch.tcl flow/scan_trace.tcl $(SETTINGS))
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

$(BUILD)/repair.odb: $(BUILD)/stitch.odb $(call sources,flow/repair.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/repair.log

$(BUILD)/dpl.odb: $(BUILD)/repair.odb $(call sources,flow/dpl.tcl flow/report.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/dpl.tcl 2>&1 | tee $(LOGS)/dpl.log

# Continuous integration
ci-flow: $(BUILD)/stitch.odb check-floorplan

early: $(BUILD)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch.odb --out build/signoff/early_$(CONFIG)

check-floorplan: $(BUILD)/stitch.odb scripts/check_floorplan.tcl scripts/check_chains.tcl
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must refuse the deliberately bad floorplan, and spares away from their plan.
check-bad-case: $(BUILD)/stitch.odb tests/cases/bad_floorplan.tcl tests/cases/bad_spares.tcl
	@if CHECK_CASE=tests/cases/bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_bad_case.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_bad_case.log
	@if CHECK_CASE=tests/cases/bad_spares.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_bad_spares.log 2>&1; then \
	  echo "check_floorplan passed the bad spares"; exit 1; \
	fi
	@grep "^FAIL spare_cells" $(LOGS)/check_bad_spares.log

# Trial fixes through the grid spares, measured against the grid pitch's detour estimate
.PHONY: trial-fix
trial-fix: $(BUILD)/final.odb $(BUILD)/views/ebtrack_slow.spef \
    $(call sources,scripts/trial_fix.sh scripts/trial_fix.tcl scripts/trial_fix_report.py)
	scripts/trial_fix.sh $(BUILD)/trial_fix

# Feed points of the static drop analysis, from the power grid
# The file is committed with the sign-off configuration, so it is written on request only.
.PHONY: power-file
power-file: $(BUILD)/pdn.odb scripts/power_sources.tcl
	$(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log

# Layout picture for the README
image: $(BUILD)/final.odb scripts/layout_image.tcl
	IMAGE_DB=$(BUILD)/final.odb IMAGE_PNG=doc/images/$(CONFIG)_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)

# Clock tree, routing and layout
.PHONY: cts grt route eco final gds views check-insertion check-insertion-final check-insertion-bad check-tm2 check-tm2-bad check-scan check-scan-bad signoff

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco2.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/tree.odb: $(BUILD)/dpl.odb $(call sources,flow/cts.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/cts.odb: $(BUILD)/tree.odb $(call sources,flow/cts_repair.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/cts_repair.log

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(call sources,flow/grt.tcl $(SETTINGS) $(SDC))
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

$(BUILD)/route.odb: $(BUILD)/grt.odb $(call sources,flow/drt.tcl $(SETTINGS))
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOGS)/drt.log

$(BUILD)/route.spef: $(BUILD)/route.odb $(call sources,flow/extract.tcl $(SETTINGS) $(SDC))
	EXTRACT_DB=$(BUILD)/route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_route.log

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.spef $(call sources,flow/eco.tcl $(SETTINGS) $(SDC))
	ECO_FROM=route ECO_TO=eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(BUILD)/eco.spef: $(BUILD)/eco.odb $(call sources,flow/extract.tcl $(SETTINGS) $(SDC))
	EXTRACT_DB=$(BUILD)/eco.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_eco.log

# Second ECO round
# The first round repairs its new and rerouted nets on estimates. In run 15 they left it 0.062 ns short once
# extracted, so a second round repairs on their extracted parasitics.
$(BUILD)/eco2.odb: $(BUILD)/eco.odb $(BUILD)/eco.spef $(call sources,flow/eco.tcl $(SETTINGS) $(SDC))
	ECO_FROM=eco ECO_TO=eco2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco2.log

$(BUILD)/eco2.spef: $(BUILD)/eco2.odb $(call sources,flow/extract.tcl $(SETTINGS) $(SDC))
	EXTRACT_DB=$(BUILD)/eco2.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_eco2.log

$(BUILD)/final.odb: $(BUILD)/eco2.odb $(BUILD)/eco2.spef $(call sources,flow/final.tcl $(SETTINGS))
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(BUILD)/final.gds: $(BUILD)/final.odb $(call sources,flow/gds.py)
	python3 flow/gds.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/gds.log

# Clock and layout checks
check-insertion: $(BUILD)/cts.odb scripts/check_insertion.tcl
	$(OPENROAD) scripts/check_insertion.tcl 2>&1 | tee $(LOGS)/check_insertion.log

# The same on the final layout, with the parasitics extracted after the ECO
check-insertion-final: $(BUILD)/final.odb $(BUILD)/eco2.spef scripts/check_insertion.tcl
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/eco2.spef $(OPENROAD) scripts/check_insertion.tcl 2>&1 | tee $(LOGS)/check_insertion_final.log

# The insertion check must refuse a limit that no tree meets.
check-insertion-bad: $(BUILD)/cts.odb scripts/check_insertion.tcl
	@if INSERTION_LIMIT=0.5 $(OPENROAD) scripts/check_insertion.tcl > $(LOGS)/check_insertion_bad.log 2>&1; then \
	  echo "check_insertion passed a 0.5 ns limit"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_insertion_bad.log

check-tm2: $(BUILD)/final.gds scripts/check_tm2.py
	python3 scripts/check_tm2.py $(BUILD)/final.gds 2>&1 | tee $(LOGS)/check_tm2.log

# The TopMetal2 check must refuse two wide lines 3 um apart.
check-tm2-bad: scripts/check_tm2.py | $(LOGS)
	python3 scripts/check_tm2.py $(BUILD)/tm2_bad_case.gds --write-bad-case
	@if python3 scripts/check_tm2.py $(BUILD)/tm2_bad_case.gds > $(LOGS)/check_tm2_bad.log 2>&1; then \
	  echo "check_tm2 passed the bad case"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_tm2_bad.log

# Scan shift simulation of the final netlist
check-scan: $(BUILD)/final.odb scripts/scan_flush.py scripts/scan_flush_tb.sv
	python3 scripts/scan_flush.py $(BUILD)/final.odb $(BUILD)/scan_chains.txt --work $(BUILD)/scan_flush 2>&1 \
	  | tee $(LOGS)/check_scan.log

# The shift simulation must refuse two exchanged flops and an open link.
check-scan-bad: $(BUILD)/final.odb scripts/scan_flush.py scripts/scan_flush_tb.sv
	@for fault in reorder cut; do \
	  if python3 scripts/scan_flush.py $(BUILD)/final.odb $(BUILD)/scan_chains.txt --bad-case $$fault \
	      --work $(BUILD)/scan_flush_$$fault > $(LOGS)/check_scan_$$fault.log 2>&1; then \
	    echo "scan_flush passed the $$fault case"; exit 1; \
	  fi; \
	  grep "^FAIL scan_shift" $(LOGS)/check_scan_$$fault.log; \
	done

# Sign-off
# The command and the project's own checks run on the final layout. Every check runs, and any failure fails the target.
OWN_CHECKS := check-floorplan check-bad-case check-insertion-final check-insertion-bad check-tm2 check-tm2-bad \
  check-scan check-scan-bad check-xstate check-xstate-gate check-xstate-bad check-reset-edges check-reset-edges-bad \
  views-check-bad pin-tables-bad

# SIGNOFF_FLAGS passes --release and --record to every configuration. The base's checks, the rev B ECO with
# its checks and the compact derivative's flow and checks run side by side once the base's netlist is there,
# since rev B needs only the base's final database and the derivative only its netlist. The pin timing of the
# notes reads the views of all three, so it and its bad cases run once every side is done.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
COMPACT_BUILD := $(shell tclsh flow/configs.tcl ebtrack_compact build_dir)

signoff:
	@status=0; \
	$(MAKE) $(BASE_BUILD)/synth.v || status=1; \
	$(MAKE) -k -j 3 signoff-base signoff-revb-all signoff-compact || status=1; \
	$(MAKE) -k $(HANDOFF_CHECKS) || status=1; \
	exit $$status

# The derivative skips the four-state reset simulations, which read the RTL and the netlist that it shares
# with the base.
LAYOUT_CHECKS := check-floorplan check-bad-case check-insertion-final check-insertion-bad check-tm2 check-tm2-bad \
  check-scan check-scan-bad views-check-bad pin-tables-bad
CONFIG_CHECKS := $(if $(filter $(BASE_BUILD),$(BUILD)),$(OWN_CHECKS),$(LAYOUT_CHECKS))

.PHONY: signoff-base signoff-revb-all signoff-compact signoff-config timing-agreement timing-agreement-bad
signoff-base: signoff-config

signoff-compact:
	$(MAKE) CONFIG=ebtrack_compact signoff-config

signoff-config: $(BUILD)/final.odb $(BUILD)/final.gds views
	@status=0; \
	$(MAKE) -k $(CONFIG_CHECKS) loop-report $(BUILD)/timing.txt || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) -k timing-agreement timing-agreement-bad || status=1; \
	exit $$status

signoff-revb-all: $(BUILD)/final.odb
	@status=0; \
	$(MAKE) -k signoff-revb views-revb || status=1; \
	$(MAKE) loop-report LOOP_BUILD=build/revb || status=1; \
	$(MAKE) timing-agreement TIMING_BUILD=build/revb TIMING_SIGNOFF=build/signoff/ebtrack_revb || status=1; \
	exit $$status

# The flow's last timing report against sign-off's timing of the same layout
TIMING_BUILD ?= $(BUILD)
TIMING_SIGNOFF ?= build/signoff/$(CONFIG)

timing-agreement: scripts/timing_agreement.py | $(LOGS)
	python3 scripts/timing_agreement.py $(TIMING_BUILD)/timing.txt $(TIMING_SIGNOFF) 2>&1 \
	  | tee $(TIMING_BUILD)/logs/timing_agreement.log

# The comparison must refuse a report whose snap_ready flop reads 20 ps more slack than sign-off's.
timing-agreement-bad: scripts/timing_agreement.py | $(LOGS)
	awk '/ready_endpoint snap_ready/ { $$6 = sprintf("%.4f", $$6 + 0.020) } { print }' $(BUILD)/timing.txt \
	  > $(BUILD)/timing_bad.txt
	! cmp -s $(BUILD)/timing.txt $(BUILD)/timing_bad.txt
	@if python3 scripts/timing_agreement.py $(BUILD)/timing_bad.txt $(TIMING_SIGNOFF) \
	    > $(LOGS)/timing_agreement_bad.log 2>&1; then \
	  echo "timing_agreement passed a bad report"; exit 1; \
	fi
	@grep "^FAIL timing_agreement  setup into snap_ready" $(LOGS)/timing_agreement_bad.log

# Four-state reset simulation
.PHONY: check-xstate check-xstate-gate check-xstate-bad

XCHECK_BUILD := /var/cache/ebtrack-xcheck

check-xstate: tb/ebtrack_xcheck_tb.sv scripts/reset_xcheck.sh $(RTL_FILES)
	bash scripts/reset_xcheck.sh rtl

check-xstate-gate: $(BUILD)/synth.v tb/ebtrack_xcheck_tb.sv scripts/reset_xcheck.sh
	bash scripts/reset_xcheck.sh gate

# The check must refuse the RTL with the ring slice's waiting flag left unreset.
check-xstate-bad: tb/ebtrack_xcheck_tb.sv scripts/reset_xcheck.sh $(RTL_FILES)
	@mkdir -p $(XCHECK_BUILD)
	@if bash scripts/reset_xcheck.sh bad > $(XCHECK_BUILD)/check_xstate_bad.log 2>&1; then \
	  echo "reset_xcheck passed the bad case"; exit 1; \
	fi
	@grep "^ring_out_valid unknown" $(XCHECK_BUILD)/check_xstate_bad.log

# Reset edges
# The resets that the ring slice and the register block read must change only at an edge of their clock.
.PHONY: check-reset-edges check-reset-edges-bad

RESET_EDGES_BUILD := /var/cache/ebtrack-reset-edges

check-reset-edges: tb/ebtrack_reset_edge_tb.sv scripts/reset_edges.sh $(RTL_FILES)
	bash scripts/reset_edges.sh rtl

# The check must refuse the RTL with every reset synchronizer asserted at once.
check-reset-edges-bad: tb/ebtrack_reset_edge_tb.sv scripts/reset_edges.sh $(RTL_FILES)
	@mkdir -p $(RESET_EDGES_BUILD)
	@if RESET_EDGES_BUILD=$(RESET_EDGES_BUILD) bash scripts/reset_edges.sh bad > $(RESET_EDGES_BUILD)/check_reset_edges_bad.log 2>&1; then \
	  echo "reset_edges passed the bad case"; exit 1; \
	fi
	@grep "^RESET EDGES FAIL: [1-9][0-9]* of [0-9]* transitions away from an edge" $(RESET_EDGES_BUILD)/check_reset_edges_bad.log

# Hand-off views and the rev B ECO
include mk/handoff.mk mk/revb.mk
