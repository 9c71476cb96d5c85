# Hand-off views, loop timing and pin tables
.PHONY: views views-revb views-check-bad loop-report pin-tables pin-tables-bad
.PHONY: views-sta views-sta-revb views-sta-bad pin-timing pin-timing-bad

REVB_BUILD := build/revb
VIEW_CORNERS := slow typ fast
VIEW_SOURCES = $(call sources,flow/views.tcl flow/settings.tcl flow/checks.tcl)

# The flow's last timing report
# Each mode at each corner in a session of its own, as sign-off reads them: $(1) is the build folder, $(2) its
# extraction of final.odb and $(3) the stamps of the scripts. Eight worst paths and two ready decisions.
TIMING_SESSIONS := func:slow func:fast shift:slow shift:fast

define timing_rules
$(1)/timing.txt: $(2) $(3)
	@mkdir -p $(1)/logs
	@status=0; \
	for session in $$(TIMING_SESSIONS); do \
	  mode=$$$${session%:*}; corner=$$$${session#*:}; \
	  TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner TIMING_DB=$(1)/final.odb TIMING_SPEF=$(2) \
	    $$(OPENROAD) flow/timing.tcl > $(1)/logs/timing_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
	  grep -h "^TIMING\|^PASS timing\|^FAIL timing" $(1)/logs/timing_$$$${mode}_$$$$corner.log; \
	done > $$@.tmp; \
	cat $$@.tmp; \
	if [ $$$$status -ne 0 ] || grep -q "^FAIL" $$@.tmp || [ $$$$(grep -c "timing" $$@.tmp) -ne 8 ] || \
	    [ $$$$(grep -c "ready_decision" $$@.tmp) -ne 4 ]; then \
	  echo "timing: $(1) missed or the report is incomplete"; exit 1; \
	fi; \
	mv $$@.tmp $$@
endef

# Views of one build folder
# $(1) is the folder and $(2) the target that builds all of its views. Each step reruns only when its
# database or a stamp of its scripts and constraints changes.
define view_rules
$(2): $(1)/views/ebtrack.gds $(1)/views/ebtrack.lef $(1)/views/ebtrack.v \
  $(foreach corner,$(VIEW_CORNERS),$(1)/views/ebtrack_$(corner).lib $(1)/views/ebtrack_$(corner).spef) \
  $(1)/views/ebtrack_func.sdc $(1)/views/ebtrack_shift.sdc $(1)/handoff/arcs.txt \
  $(foreach corner,$(VIEW_CORNERS),$(1)/handoff/clocks_$(corner).txt)

$(1)/views/ebtrack.gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/ebtrack.lef $(1)/views/ebtrack.v &: $(1)/final.odb $$(VIEW_SOURCES)
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) VIEW_STEP=physical $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_physical.log

# One extraction serves every corner's SPEF and model, and the loop report.
$(1)/handoff/ebtrack.spef: $(1)/final.odb $$(call sources,flow/extract.tcl $$(SETTINGS) $$(SDC))
	@mkdir -p $$(@D) $(1)/logs
	BUILD_DIR=$(1) EXTRACT_DB=$(1)/final.odb EXTRACT_SPEF=$$@ $$(OPENROAD) flow/extract.tcl 2>&1 | tee $(1)/logs/views_extract.log

$(1)/views/ebtrack_%.lib $(1)/views/ebtrack_%.spef $(1)/handoff/clocks_%.txt: $(1)/final.odb $(1)/handoff/ebtrack.spef $$(VIEW_SOURCES) $$(call sources,$$(SDC))
	BUILD_DIR=$(1) VIEW_STEP=model VIEW_CORNER=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$*.log

$(1)/views/ebtrack_func.sdc: $(1)/final.odb $(1)/handoff/ebtrack.spef $$(VIEW_SOURCES) $$(call sources,$$(SETTINGS) $$(SDC))
	BUILD_DIR=$(1) VIEW_STEP=constraints VIEW_MODE=func $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_func.log

$(1)/views/ebtrack_shift.sdc: $(1)/final.odb $(1)/handoff/ebtrack.spef $$(VIEW_SOURCES) $$(call sources,$$(SETTINGS) $$(SDC))
	BUILD_DIR=$(1) VIEW_STEP=constraints VIEW_MODE=shift $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_shift.log

$(1)/handoff/arcs.txt: $(foreach corner,$(VIEW_CORNERS),$(1)/views/ebtrack_$(corner).lib) $$(VIEW_SOURCES)
	BUILD_DIR=$(1) VIEW_STEP=check $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_check.log
endef

$(eval $(call view_rules,$(BUILD),views))
$(eval $(call view_rules,$(REVB_BUILD),views-revb))
$(eval $(call timing_rules,$(BUILD),$(BUILD)/handoff/ebtrack.spef,$(call sources,flow/timing.tcl $(SETTINGS) $(SDC))))

# The arc check must refuse a fast view written in a session that also had the slow corner loaded.
BAD_VIEWS := $(BUILD)/handoff/bad_views

views-check-bad: $(BUILD)/views/ebtrack_slow.lib $(BUILD)/views/ebtrack_typ.lib $(BUILD)/handoff/ebtrack.spef $(VIEW_SOURCES)
	@mkdir -p $(BAD_VIEWS)
	cp $(BUILD)/views/ebtrack_slow.lib $(BUILD)/views/ebtrack_typ.lib $(BAD_VIEWS)/
	VIEW_DIR=$(BAD_VIEWS) VIEW_STEP=model VIEW_CORNER=fast VIEW_LOAD="slow fast" $(OPENROAD) flow/views.tcl \
	  > $(LOGS)/views_bad_model.log 2>&1
	@if VIEW_DIR=$(BAD_VIEWS) VIEW_STEP=check $(OPENROAD) flow/views.tcl > $(LOGS)/views_check_bad.log 2>&1; then \
	  echo "the arc check passed a fast view written with the slow corner loaded"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/views_check_bad.log

# Accumulator loop timing
# LOOP_BUILD names the build folder, build/revb for rev B. Setup is reported at slow and hold at fast,
# each in a session with only that corner loaded.
LOOP_BUILD ?= $(BUILD)

loop-report: $(LOOP_BUILD)/handoff/loop_timing.txt

$(LOOP_BUILD)/handoff/loop_timing.txt: $(LOOP_BUILD)/final.odb $(LOOP_BUILD)/handoff/ebtrack.spef \
    $(call sources,scripts/loop_report.tcl $(SETTINGS) $(SDC))
	@mkdir -p $(LOOP_BUILD)/logs
	for corner in slow fast; do \
	  LOOP_CORNER=$$corner LOOP_DB=$(LOOP_BUILD)/final.odb LOOP_SPEF=$(LOOP_BUILD)/handoff/ebtrack.spef \
	    LOOP_REPORT=$(LOOP_BUILD)/handoff/loop_$$corner.txt $(OPENROAD) scripts/loop_report.tcl \
	    2>&1 | tee $(LOOP_BUILD)/logs/loop_$$corner.log; \
	done
	cat $(LOOP_BUILD)/handoff/loop_slow.txt $(LOOP_BUILD)/handoff/loop_fast.txt > $@

# Pin order tables for the integration notes
# PIN_BUILD names the database's build folder. The script refuses a database whose edges differ from the
# port lists of the floorplan.
PIN_BUILD ?= $(BUILD)

PIN_TABLE_RST := $(if $(filter $(BASE_BUILD),$(BUILD)),doc/pins_generated.rst,doc/pins_compact_generated.rst)

pin-tables: $(PIN_BUILD)/final.odb $(call sources,scripts/pin_table.tcl flow/pins.tcl)
	PIN_DB=$(PIN_BUILD)/final.odb PIN_RST=$(PIN_TABLE_RST) $(OPENROAD) scripts/pin_table.tcl 2>&1 \
	  | tee $(LOGS)/pin_tables.log

# The pin table must refuse a port list in which two west pins trade places.
pin-tables-bad: $(BUILD)/final.odb scripts/pin_table.tcl
	@mkdir -p $(BUILD)/handoff
	printf '%s\n' 'source flow/pins.tcl' \
	  'set west_pins [lreplace $$west_pins 3 4 [lindex $$west_pins 4] [lindex $$west_pins 3]]' \
	  > $(BUILD)/handoff/pins_swapped.tcl
	@if PIN_DB=$(BUILD)/final.odb PIN_ORDER=$(BUILD)/handoff/pins_swapped.tcl PIN_RST=$(BUILD)/handoff/pins_bad.rst \
	    $(OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_tables_bad.log 2>&1; then \
	  echo "pin_table passed a swapped port list"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/pin_tables_bad.log

# Hand-off views in OpenSTA alone
# Worst setup at slow in mode func and worst hold at fast in both modes, each in a session of its own with the
# kit's Liberty. The sessions always run, since the views' own rules would rebuild the database behind them.
STA := sta -no_init -threads 4 -exit
STA_SESSIONS := slow:func fast:func fast:shift

define view_sta_rules
$(2): scripts/views_sta.tcl flow/settings.tcl
	@mkdir -p $(1)/handoff $(1)/logs
	@status=0; \
	for session in $$(STA_SESSIONS); do \
	  corner=$$$${session%:*}; mode=$$$${session#*:}; \
	  STA_VIEWS=$(1)/views STA_CORNER=$$$$corner STA_MODE=$$$$mode STA_RESULT=$(1)/handoff/sta_$$$${corner}_$$$$mode.txt \
	    $$(STA) scripts/views_sta.tcl 2>&1 | tee $(1)/logs/views_sta_$$$${corner}_$$$$mode.log || status=1; \
	done; \
	exit $$$$status
endef

$(eval $(call view_sta_rules,$(BUILD),views-sta))
$(eval $(call view_sta_rules,$(REVB_BUILD),views-sta-revb))

# The session must refuse an SDC view that names a port the netlist lacks, and a SPEF without one net.
STA_BAD := $(BUILD)/handoff/sta_bad

views-sta-bad: scripts/views_sta.tcl | $(LOGS)
	@rm -rf $(STA_BAD)
	@mkdir -p $(STA_BAD)/sdc $(STA_BAD)/spef
	ln -s $(abspath $(BUILD)/views/ebtrack.v) $(abspath $(BUILD)/views/ebtrack_slow.spef) $(STA_BAD)/sdc/
	sed '0,/get_ports {snap_valid}/s//get_ports {snap_vaild}/' $(BUILD)/views/ebtrack_func.sdc > $(STA_BAD)/sdc/ebtrack_func.sdc
	! cmp -s $(BUILD)/views/ebtrack_func.sdc $(STA_BAD)/sdc/ebtrack_func.sdc
	ln -s $(abspath $(BUILD)/views/ebtrack.v) $(abspath $(BUILD)/views/ebtrack_func.sdc) $(STA_BAD)/spef/
	awk '!done && /^\*D_NET/ { skip = 1 } skip { done = 1; if (/^\*END/) skip = 0; next } { print }' \
	  $(BUILD)/views/ebtrack_slow.spef > $(STA_BAD)/spef/ebtrack_slow.spef
	! cmp -s $(BUILD)/views/ebtrack_slow.spef $(STA_BAD)/spef/ebtrack_slow.spef
	@for fault in sdc spef; do \
	  if STA_VIEWS=$(STA_BAD)/$$fault STA_CORNER=slow STA_MODE=func STA_RESULT=$(STA_BAD)/$$fault/result.txt \
	      $(STA) scripts/views_sta.tcl > $(LOGS)/views_sta_bad_$$fault.log 2>&1; then \
	    echo "views_sta passed the $$fault case"; exit 1; \
	  fi; \
	done
	@grep "^FAIL views_sta  constraints" $(LOGS)/views_sta_bad_sdc.log
	@grep "^FAIL views_sta .* connected drivers unannotated" $(LOGS)/views_sta_bad_spef.log
	@rm -f $(STA_BAD)/spef/ebtrack_slow.spef

# Pin timing of both revisions for the integration notes
# RUN_LABEL names the run in the generated file, by default the commit of the checkout.
RUN_LABEL ?= $(if $(CHECKOUT),checkout $(CHECKOUT))
CHECKOUT = $(shell git describe --always --dirty 2>/dev/null)
PIN_TIMING_BUILDS := base $(BUILD) revb $(REVB_BUILD) compact $(COMPACT_BUILD)

.PHONY: views-sta-compact
views-sta-compact:
	$(MAKE) CONFIG=ebtrack_compact views-sta

pin-timing: views-sta views-sta-revb views-sta-compact scripts/pin_timing.tcl flow/pins.tcl | $(LOGS)
	PIN_TIMING_BUILDS="$(PIN_TIMING_BUILDS)" RUN_LABEL="$(RUN_LABEL)" $(STA) scripts/pin_timing.tcl 2>&1 \
	  | tee $(LOGS)/pin_timing.log

# The pin timing must refuse a typical view with the arcs of snap_data[37] taken out.
TIMING_BAD := $(BUILD)/handoff/pin_timing_bad

pin-timing-bad: views-sta scripts/pin_timing.tcl tests/cases/strip_port_arcs.tcl | $(LOGS)
	@rm -rf $(TIMING_BAD)
	@mkdir -p $(TIMING_BAD)/views $(TIMING_BAD)/handoff
	ln -s $(abspath $(BUILD))/views/* $(TIMING_BAD)/views/
	ln -s $(abspath $(BUILD))/handoff/arcs.txt $(abspath $(BUILD))/handoff/sta_*.txt $(TIMING_BAD)/handoff/
	rm $(TIMING_BAD)/views/ebtrack_typ.lib
	tclsh tests/cases/strip_port_arcs.tcl $(BUILD)/views/ebtrack_typ.lib $(TIMING_BAD)/views/ebtrack_typ.lib 'snap_data[37]'
	@if PIN_TIMING_BUILDS="base $(TIMING_BAD)" RUN_LABEL="the bad case" PIN_TIMING_RST=$(TIMING_BAD)/pin_timing.rst \
	    $(STA) scripts/pin_timing.tcl > $(LOGS)/pin_timing_bad.log 2>&1; then \
	  echo "pin_timing passed a view without the arcs of snap_data[37]"; exit 1; \
	fi
	@grep "^FAIL.*snap_data\[37\]" $(LOGS)/pin_timing_bad.log

# Workload power by unit and by class, from each revision's sign-off power report and activity
.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py | $(LOGS)
	@mkdir -p $(BUILD)/handoff $(REVB_BUILD)/handoff $(COMPACT_BUILD)/handoff
	python3 scripts/power_breakdown.py --netlist $(BUILD)/views/ebtrack.v \
	  --power build/signoff/ebtrack/power/instances.tsv --activity build/signoff/ebtrack/activity/activity.tcl \
	  --label "base, $(RUN_LABEL)" > $(BUILD)/handoff/power_breakdown.txt
	python3 scripts/power_breakdown.py --netlist $(REVB_BUILD)/views/ebtrack.v \
	  --power build/signoff/ebtrack_revb/power/instances.tsv --activity build/signoff/ebtrack_revb/activity/activity.tcl \
	  --label "rev B, $(RUN_LABEL)" > $(REVB_BUILD)/handoff/power_breakdown.txt
	python3 scripts/power_breakdown.py --netlist $(COMPACT_BUILD)/views/ebtrack.v \
	  --power build/signoff/ebtrack_compact/power/instances.tsv \
	  --activity build/signoff/ebtrack_compact/activity/activity.tcl \
	  --label "compact derivative, $(RUN_LABEL)" > $(COMPACT_BUILD)/handoff/power_breakdown.txt
	@cat $(BUILD)/handoff/power_breakdown.txt $(REVB_BUILD)/handoff/power_breakdown.txt \
	  $(COMPACT_BUILD)/handoff/power_breakdown.txt

HANDOFF_CHECKS := pin-timing pin-timing-bad views-sta-bad power-breakdown
