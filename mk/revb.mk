# Rev B ECO
# Rev B is the base with the overlapped ready decision. Its RTL is a patch on a copy of rtl/, and its layout
# is an ECO on the base's routed database, so every rev B file lands in build/revb.
.PHONY: revb-rtl revb-bench revb-bench-base revb-synth revb-diff revb-diff-bad revb-eco signoff-revb

REVB := build/revb
REVB_LOGS := $(REVB)/logs
REVB_DESIGN := eco/ebtrack_revb.json
REVB_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))')

# Content stamps of the rev B sources, kept apart from the base's
REVB_STAMPS := $(REVB)/stamps
revb_sources = $(patsubst %,$(REVB_STAMPS)/%.sha256,$(1))

$(REVB_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# The base's databases are taken as they stand, by content, and rev B never rebuilds them. The base is
# rebuilt by its own targets, which its content stamps decide.
revb_base = $(patsubst %,$(REVB_STAMPS)/base/%.sha256,$(1))

$(REVB_STAMPS)/base/%.sha256: FORCE
	@test -f $(BASE_BUILD)/$* || { echo "rev B: $(BASE_BUILD)/$* is missing, build the base first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(BASE_BUILD)/$* | cmp -s - $@ || sha256sum $(BASE_BUILD)/$* > $@

$(REVB_LOGS):
	mkdir -p $@

# Patched RTL
# A copy of rtl/ takes the patch with no fuzz, and any hunk that does not apply stops the build.
revb-rtl: $(REVB)/rtl/patched

$(REVB)/rtl/patched: $(call revb_sources,eco/revb.patch $(RTL_FILES))
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)/rtl
	cp $(RTL_FILES) $(REVB)/rtl/
	@if ! patch -p2 -d $(REVB)/rtl --fuzz=0 --forward --batch --no-backup-if-mismatch < eco/revb.patch; then \
	  echo "revb-rtl: eco/revb.patch does not apply to rtl/"; rm -rf $(REVB)/rtl; exit 1; \
	fi
	@if ls $(REVB)/rtl/*.rej > /dev/null 2>&1; then echo "revb-rtl: rejected hunks"; rm -rf $(REVB)/rtl; exit 1; fi
	@for file in $(REVB_RTL_FILES); do test -f $$file || { echo "revb-rtl: $$file is missing"; exit 1; }; done
	touch $@

# Bench with +rev=b on the patched RTL, and on the base RTL, which must fail it
revb-bench: $(REVB)/rtl/patched scripts/revb_bench.sh | $(REVB_LOGS)
	bash scripts/revb_bench.sh $(REVB)/rtl signoff/ebtrack_revb.toml $(REVB)/bench 2>&1 | tee $(REVB_LOGS)/bench.log

revb-bench-base: scripts/revb_bench.sh | $(REVB_LOGS)
	@rm -f $(REVB)/bench_base/run.*.log
	@if bash scripts/revb_bench.sh rtl signoff/ebtrack_revb.toml $(REVB)/bench_base > $(REVB_LOGS)/bench_base.log 2>&1; then \
	  cat $(REVB_LOGS)/bench_base.log; echo "revb-bench-base: the base RTL passed the rev B bench"; exit 1; \
	fi
	@cat $(REVB_LOGS)/bench_base.log
	@id_runs=$$(grep -l "ns: ID.*data eb01, expected eb02" $(REVB)/bench_base/run.*.log | wc -l || true); \
	ready_runs=$$(grep -l "ns: snap_ready against the interface rules .*expected 1 seen 0" $(REVB)/bench_base/run.*.log | wc -l || true); \
	echo "revb-bench-base: runs failing on ID 0xEB01 against 0xEB02 $$id_runs, on the rev B ready rule $$ready_runs"; \
	if [ "$$id_runs" -eq 0 ] || [ "$$ready_runs" -eq 0 ]; then \
	  echo "revb-bench-base: the base RTL must fail on both ID and the ready rule"; exit 1; \
	fi

# Synthesis of the patched RTL, with the base's script and settings
revb-synth: $(REVB)/synth.v

$(REVB)/synth.v: $(REVB)/rtl/patched $(call revb_sources,flow/synth.tcl flow/settings.tcl) | $(REVB_LOGS)
	BUILD_DIR=$(REVB) RTL_FILES="$(REVB_RTL_FILES)" yosys -c flow/synth.tcl 2>&1 | tee $(REVB_LOGS)/synth.log
	@cat $(REVB)/synth_cells.txt

# The rev B netlist must equal the base's everywhere but at the inputs of the ready flops and of the two read
# data bits that ID changes, and at the new release flags.
REVB_CHANGED := u_snap_in.ready$$_DFF_PN0_ snap_ready$$_DFF_PN0_ ack_data[0]$$_DFFE_PP_ ack_data[1]$$_DFFE_PP_

revb-diff: $(REVB)/netlist_diff.txt

$(REVB)/netlist_diff.txt: $(call revb_base,synth.v) $(REVB)/synth.v $(call revb_sources,scripts/revb_netlist_diff.py)
	python3 scripts/revb_netlist_diff.py $(BASE_BUILD)/synth.v $(REVB)/synth.v --allow $(foreach name,$(REVB_CHANGED),'$(name)') \
	  --work $(REVB)/netlist_diff --report $@.tmp 2>&1 | tee $(REVB_LOGS)/netlist_diff.log
	mv $@.tmp $@

# The proof must refuse the same netlists with no register allowed to differ, and with an unchanged read data
# bit allowed as well.
revb-diff-bad: $(call revb_base,synth.v) $(REVB)/synth.v scripts/revb_netlist_diff.py | $(REVB_LOGS)
	@if python3 scripts/revb_netlist_diff.py $(BASE_BUILD)/synth.v $(REVB)/synth.v --work $(REVB)/netlist_diff_bad \
	    --report $(REVB)/netlist_diff_bad.txt > $(REVB_LOGS)/netlist_diff_bad.log 2>&1; then \
	  echo "revb_netlist_diff passed with no register allowed to differ"; exit 1; \
	fi
	@grep "^FAIL" $(REVB_LOGS)/netlist_diff_bad.log
	@if python3 scripts/revb_netlist_diff.py $(BASE_BUILD)/synth.v $(REVB)/synth.v \
	    --allow $(foreach name,$(REVB_CHANGED) ack_data[2]$$_DFFE_PP_,'$(name)') --work $(REVB)/netlist_diff_extra \
	    --report $(REVB)/netlist_diff_extra.txt > $(REVB_LOGS)/netlist_diff_extra.log 2>&1; then \
	  echo "revb_netlist_diff passed with an unchanged register allowed"; exit 1; \
	fi
	@grep "^FAIL reaches" $(REVB_LOGS)/netlist_diff_extra.log

# ECO on the routed base
# The changed registers' cones come from the rev B netlist. A gate whose function the base netlist already
# computes from the same inputs is taken from the base, and the ECO copies the rest into the base's final
# database. A second round resizes any driver that the ECO's extraction shows over a limit, as the base's
# second ECO round does. Extraction and timing in both modes follow, and the GDS is streamed only once timing
# is met.
revb-eco: $(REVB)/final.gds

$(REVB)/cones.tcl: $(REVB)/synth.v $(REVB)/netlist_diff.txt $(call revb_base,synth.v) $(call revb_sources,scripts/revb_cones.py)
	python3 scripts/revb_cones.py $(REVB)/synth.v $(REVB)/netlist_diff.txt $@ --base $(BASE_BUILD)/synth.v 2>&1 | tee $(REVB_LOGS)/cones.log

# The cones mapped onto the spare masters alone, with a proof that each register's next value is unchanged
REVB_SPARE_MASTERS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1

$(REVB)/cones_spares.tcl: $(REVB)/cones.tcl $(call revb_sources,scripts/revb_spare_map.py)
	python3 scripts/revb_spare_map.py $(REVB)/cones.tcl $@ --masters $(REVB_SPARE_MASTERS) \
	  --report $(REVB)/spare_map.txt --work $(REVB)/spare_map 2>&1 | tee $(REVB_LOGS)/spare_map.log

# The proof must refuse a mapping with two gate inputs exchanged.
.PHONY: revb-spare-map-bad
revb-spare-map-bad: $(REVB)/cones.tcl scripts/revb_spare_map.py | $(REVB_LOGS)
	@if python3 scripts/revb_spare_map.py $(REVB)/cones.tcl $(REVB)/cones_spares_bad.tcl --masters $(REVB_SPARE_MASTERS) \
	    --bad-case > $(REVB_LOGS)/spare_map_bad.log 2>&1; then \
	  echo "revb_spare_map passed the exchanged inputs"; exit 1; \
	fi
	@grep "^FAIL spare_map" $(REVB_LOGS)/spare_map_bad.log

$(REVB)/eco.odb: $(REVB)/cones_spares.tcl $(call revb_base,final.odb eco2.spef scan_chains.txt) \
    $(call revb_sources,flow/eco_revb.tcl $(SETTINGS) $(SDC))
	BUILD_DIR=$(REVB) $(OPENROAD) flow/eco_revb.tcl 2>&1 | tee $(REVB_LOGS)/eco.log

$(REVB)/eco.spef: $(REVB)/eco.odb $(call revb_sources,flow/extract.tcl $(SETTINGS) $(SDC))
	BUILD_DIR=$(REVB) EXTRACT_DB=$(REVB)/eco.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(REVB_LOGS)/extract_eco.log

$(REVB)/final.odb: $(REVB)/eco.odb $(REVB)/eco.spef $(call revb_sources,flow/eco_revb_repair.tcl $(SETTINGS) $(SDC))
	BUILD_DIR=$(REVB) $(OPENROAD) flow/eco_revb_repair.tcl 2>&1 | tee $(REVB_LOGS)/eco_repair.log

$(REVB)/final.spef: $(REVB)/final.odb $(call revb_sources,flow/extract.tcl $(SETTINGS) $(SDC))
	BUILD_DIR=$(REVB) EXTRACT_DB=$(REVB)/final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(REVB_LOGS)/extract.log

$(eval $(call timing_rules,$(REVB),$(REVB)/final.spef,$(call revb_sources,flow/timing.tcl $(SETTINGS) $(SDC))))

$(REVB)/final.gds: $(REVB)/final.odb $(REVB)/timing.txt $(call revb_sources,flow/gds.py)
	python3 flow/gds.py $(REVB)/final.def $@ 2>&1 | tee $(REVB_LOGS)/gds.log

# Sign-off of rev B
# The project's own checks run on the rev B layout, then the sign-off command. Every check runs, and any failure
# fails the target. The reset simulation runs on the patched RTL and on the rev B netlist.
.PHONY: revb-check-scan revb-check-xstate revb-check-xstate-rtl revb-check-insertion revb-check-tm2 revb-mask-diff revb-mask-diff-bad
REVB_OWN_CHECKS := revb-check-scan revb-check-xstate revb-check-xstate-rtl revb-check-insertion revb-check-tm2 \
  revb-mask-diff revb-mask-diff-bad

# Masks that a rev B respin changes: the two GDS files may differ only on the metal and via layers up to Metal5.
REVB_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

revb-mask-diff: $(REVB)/final.gds $(BASE_BUILD)/final.gds scripts/mask_diff.py | $(REVB_LOGS)
	python3 scripts/mask_diff.py $(BASE_BUILD)/final.gds $(REVB)/final.gds --allow $(REVB_MASKS) \
	  --report $(REVB)/mask_diff.txt 2>&1 | tee $(REVB_LOGS)/mask_diff.log

# The check must refuse the same pair with Metal2 to Metal5 left out of the allowed layers.
revb-mask-diff-bad: $(REVB)/final.gds $(BASE_BUILD)/final.gds scripts/mask_diff.py | $(REVB_LOGS)
	@if python3 scripts/mask_diff.py $(BASE_BUILD)/final.gds $(REVB)/final.gds --allow Metal1 Via1 \
	    > $(REVB_LOGS)/mask_diff_bad.log 2>&1; then \
	  echo "mask_diff passed with only Metal1 and Via1 allowed"; exit 1; \
	fi
	@grep "^FAIL mask_diff" $(REVB_LOGS)/mask_diff_bad.log

revb-check-scan: $(REVB)/final.odb scripts/scan_flush.py scripts/scan_flush_tb.sv | $(REVB_LOGS)
	python3 scripts/scan_flush.py $(REVB)/final.odb $(REVB)/scan_chains.txt --work $(REVB)/scan_flush \
	  2>&1 | tee $(REVB_LOGS)/check_scan.log

revb-check-xstate: $(REVB)/synth.v tb/ebtrack_xcheck_tb.sv scripts/reset_xcheck.sh | $(REVB_LOGS)
	NETLIST=$(REVB)/synth.v XCHECK_BUILD=$(abspath $(REVB))/xcheck bash scripts/reset_xcheck.sh gate \
	  2>&1 | tee $(REVB_LOGS)/check_xstate_gate.log

revb-check-xstate-rtl: $(REVB)/rtl/patched tb/ebtrack_xcheck_tb.sv scripts/reset_xcheck.sh | $(REVB_LOGS)
	DESIGN_JSON=$(REVB_DESIGN) XCHECK_BUILD=$(abspath $(REVB))/xcheck bash scripts/reset_xcheck.sh rtl \
	  2>&1 | tee $(REVB_LOGS)/check_xstate_rtl.log

revb-check-insertion: $(REVB)/final.spef scripts/check_insertion.tcl | $(REVB_LOGS)
	CHECK_DB=$(REVB)/final.odb CHECK_SPEF=$(REVB)/final.spef $(OPENROAD) scripts/check_insertion.tcl \
	  2>&1 | tee $(REVB_LOGS)/check_insertion.log

revb-check-tm2: $(REVB)/final.gds scripts/check_tm2.py | $(REVB_LOGS)
	python3 scripts/check_tm2.py $(REVB)/final.gds 2>&1 | tee $(REVB_LOGS)/check_tm2.log

signoff-revb: $(REVB)/final.gds
	@status=0; \
	$(MAKE) -k revb-bench revb-bench-base revb-diff revb-diff-bad revb-spare-map-bad $(REVB_OWN_CHECKS) || status=1; \
	signoff run signoff/ebtrack_revb.toml --out build/signoff/ebtrack_revb -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(REVB_LOGS)/signoff.log || status=1; \
	exit $$status
