# ----------------------------------------------------------------------------
# Makefile  Kite-DMA build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
CONFIG := signoff/kite_dma.toml
export TMPDIR := /tmp

.PHONY: all test ci lint bench cases model synth floorplan place cts route finish \
        eco-hold eco-vt eco-slew eco-swap eco-skew views ci-place signoff signoff-run signoff-function checks clean \
        eco-kit signoff-frozen signoff-eco signoff-eco-run checks-eco views-frozen views-eco \
        synth-lp floorplan-lp place-lp cts-lp route-lp finish-lp eco-swap-lp eco-skew-lp eco-patch-lp eco-resize-lp eco-lp eco-gate-lp views-lp checks-lp signoff-lp signoff-lp-run

all: views

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
lint:
	bash scripts/lint.sh

bench:
	$(MAKE) -f tb/bench.mk bench

cases:
	$(MAKE) -f tests/cases/cases.mk cases

model:
	$(MAKE) -f model/model.mk model

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth floorplan place cts route finish eco-hold eco-vt eco-slew eco-swap eco-skew ci-place:
	$(MAKE) -f flow/flow.mk $@ NUM_CORES=8

# Hand-off views of both blocks: the frozen block (base_skew) and the
# kit-update ECO block (eco_setup), each in build/views/<variant>
views: views-frozen views-eco

views-frozen:
	$(MAKE) -f flow/flow.mk views NUM_CORES=8

views-eco: eco-kit
	$(MAKE) -f flow/flow.mk views VIEW_VARIANT=eco_setup NUM_CORES=8

# ----------------------------------------------------------------------------
# Sign-off: the routed block, its views, the sign-off run and own checks
# ----------------------------------------------------------------------------
checks:
	mkdir -p build/checks
	status=0; \
	$(MAKE) -f checks/rtl.mk checks-rtl || status=1; \
	$(MAKE) -f checks/layout.mk checks-layout || status=1; \
	cat $$(ls build/checks/*.txt | grep -v '/summary.txt$$') > build/checks/summary.tmp; \
	mv build/checks/summary.tmp build/checks/summary.txt; \
	cat build/checks/summary.txt; \
	exit $$status

# Every level from a clean checkout: release 1.0's frozen block, its
# kit-update ECO block and release 1.1's clock-gated block, each built, then
# given its whole signoff run and its own checks side by side (-k lets each
# finish when the other fails). A block that fails does not stop the next
# one, except that the ECO block is not built on a frozen block that failed
# to build; make fails if any step did.
signoff:
	@status=0; \
	if $(MAKE) --no-print-directory views-frozen eco-skew; then \
	  $(MAKE) --no-print-directory signoff-frozen || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	else \
	  status=1; echo "signoff: the frozen block did not build, so neither it nor its kit-update ECO block is signed off"; \
	fi; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	exit $$status

signoff-frozen: views-frozen eco-skew
	$(MAKE) --no-print-directory -k -j 2 signoff-run checks

# Neither sign-off run records: each compares its figures with the released
# ones in runs/signoff.csv (signoff's record group), so that a rebuild from a
# clean checkout shows that it reproduces them.
signoff-run:
	signoff run $(CONFIG) -j 8

# ----------------------------------------------------------------------------
# Kit-update ECO on the frozen block, its acceptance and its sign-off
# ----------------------------------------------------------------------------

eco-kit: eco-skew
	$(MAKE) -f eco/eco.mk eco eco-setup eco-acceptance NUM_CORES=8

# The layout checks (scan shift on the ECO netlist, utilization, SLVT share,
# clock skew and insertion with the raised extraction, floorplan, endpoints) on the ECO
# block, reported in build/checks_eco. The RTL checks are the frozen block's,
# since the ECO changes no RTL.
ECO_RESULTS = build/flow/results/asap7/kite_dma/eco_setup

checks-eco: eco-kit
	mkdir -p build/checks_eco
	status=0; \
	$(MAKE) -f checks/layout.mk checks-layout RESULTS=$(ECO_RESULTS) WORK=build/checks_layout_eco \
	    REPORTS=build/checks_eco || status=1; \
	cat build/checks_eco/scan_shift.txt build/checks_eco/layout_targets.txt build/checks_eco/floorplan.txt \
	    build/checks_eco/endpoints.txt \
	    > build/checks_eco/summary.txt || status=1; \
	cat build/checks_eco/summary.txt; \
	exit $$status

signoff-eco: views-eco
	$(MAKE) --no-print-directory -k -j 2 signoff-eco-run checks-eco

signoff-eco-run:
	signoff run signoff/kite_dma_eco.toml -j 8 --out build/signoff/kite_dma_eco

# ----------------------------------------------------------------------------
# Release 1.1: the clock-gated block on the updated kit
# ----------------------------------------------------------------------------

# Built from synthesis in the variant lp by flow/lp.mk, with no stage of the
# release 1.0 chain, then closed on the routed database with every wire kept:
# threshold-voltage swaps for setup and hold, then for clock skew, then metal
# patches for the deck's markers, then clock gates one size up in place for
# the clock slew (variant lp_resize, which the views, the own checks and the
# sign-off judge); each stage resumes from the last one saved.
synth-lp floorplan-lp place-lp cts-lp route-lp finish-lp eco-swap-lp eco-skew-lp eco-patch-lp eco-resize-lp eco-lp eco-gate-lp views-lp checks-lp:
	$(MAKE) -f flow/lp.mk $@ NUM_CORES=8

signoff-lp: views-lp
	$(MAKE) --no-print-directory -k -j 2 signoff-lp-run checks-lp

signoff-lp-run:
	signoff run signoff/kite_dma_lp.toml -j 8 --out build/signoff/kite_dma_lp

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/flow build/bench build/model build/signoff build/lint
