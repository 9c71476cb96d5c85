# Rev B ECO
# Rev B is the base with the overlapped ready decision. Its RTL is a patch on a copy of rtl/, and its layout
# is an ECO on the base's routed database, so every rev B file lands in build/revb.
.PHONY: revb-rtl revb-bench revb-bench-base revb-synth revb-diff revb-eco signoff-revb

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
revb-bench: $(REVB)/rtl/patched scripts/revb_bench.sh
	bash scripts/revb_bench.sh $(REVB)/rtl $(REVB_DESIGN) $(REVB)/bench 2>&1 | tee $(REVB_LOGS)/bench.log

revb-bench-base: scripts/revb_bench.sh | $(REVB_LOGS)
	@if bash scripts/revb_bench.sh rtl $(REVB_DESIGN) $(REVB)/bench_base > $(REVB_LOGS)/bench_base.log 2>&1; then \
	  cat $(REVB_LOGS)/bench_base.log; echo "revb-bench-base: the base RTL passed the rev B bench"; exit 1; \
	fi
	@cat $(REVB_LOGS)/bench_base.log
