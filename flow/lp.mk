# ------------------------------------------------------------------------------
# lp.mk  Clock-gated block on the updated kit, variant lp
# ------------------------------------------------------------------------------

SHELL := /bin/bash

KITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 8
KIT_DIR    = $(KITE_ROOT)/build/kit

# The release 1.0 list without ICG*, and the cells that the kit update bans
LP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

LP_MAKE = $(MAKE) --no-print-directory -f $(KITE_ROOT)/flow/flow.mk \
          FLOW_VARIANT=lp KITE_CONFIG=$(KITE_ROOT)/flow/config_lp.mk NUM_CORES=$(NUM_CORES) \
          KITE_DONT_USE="$(LP_DONT_USE) $$(tr "\n" " " < $(KIT_DIR)/dont_use.txt)"

.PHONY: kit synth-lp floorplan-lp place-lp cts-lp route-lp finish-lp

kit:
	$(MAKE) --no-print-directory -f $(KITE_ROOT)/eco/eco.mk kit

synth-lp floorplan-lp place-lp cts-lp route-lp finish-lp: kit
	$(LP_MAKE) $(@:-lp=)

# ------------------------------------------------------------------------------
# Trials on the placed block, through global route
# ------------------------------------------------------------------------------

# make -f flow/lp.mk trial-grt TRIAL=lp_hold TRIAL_ENV="KITE_CTS_HOLD=0"
# copies the placed lp block and its stamps into the variant TRIAL and runs
# the tree stage and the global route there with TRIAL_ENV set, for figures
# to compare with lp at global route; it routes nothing in detail.
TRIAL     ?= lp_trial
TRIAL_ENV ?=
WORK_LP    = $(KITE_ROOT)/build/flow

.PHONY: trial-grt
trial-grt: place-lp
	for folder in results logs reports; do \
	  rm -rf $(WORK_LP)/$$folder/asap7/kite_dma/$(TRIAL); \
	  mkdir -p $(WORK_LP)/$$folder/asap7/kite_dma/$(TRIAL); \
	  cp -a $(WORK_LP)/$$folder/asap7/kite_dma/lp/[123]_* $(WORK_LP)/$$folder/asap7/kite_dma/$(TRIAL)/ 2>/dev/null; \
	done; \
	rm -rf $(WORK_LP)/stamps/$(TRIAL); mkdir -p $(WORK_LP)/stamps/$(TRIAL); \
	cp $(WORK_LP)/stamps/lp/{synth,floorplan,place}.sha $(WORK_LP)/stamps/$(TRIAL)/
	env $(TRIAL_ENV) $(LP_MAKE) cts FLOW_VARIANT=$(TRIAL)
	env $(TRIAL_ENV) $(LP_MAKE) grt FLOW_VARIANT=$(TRIAL)

# ------------------------------------------------------------------------------
# CI: flow through global placement
# ------------------------------------------------------------------------------

CI_RESULTS = $(KITE_ROOT)/build/flow/results/asap7/kite_dma/lp_ci

.PHONY: ci-place-lp ci-checks-lp

ci-place-lp: kit
	$(LP_MAKE) ci-place CI_VARIANT=lp_ci

# Gates in place, no banned cell after synthesis and at placement, and the
# planned chain lengths from the stitcher
ci-checks-lp:
	status=0; \
	for stage in 1_2_yosys.v 3_3_place_gp.odb; do \
	  KITE_STAGE=$(CI_RESULTS)/$$stage KIT_DONT_USE=$(KIT_DIR)/dont_use.txt \
	    openroad -no_init -exit $(KITE_ROOT)/scripts/checks/banned_cells.tcl 2>&1 | grep '^banned_cells' \
	    || status=1; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	KITE_ODB=$(CI_RESULTS)/3_3_place_gp.odb openroad -no_init -exit \
	  $(KITE_ROOT)/scripts/checks/clock_gates.tcl 2>&1 | grep '^clock_gates'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 $(KITE_ROOT)/scripts/checks/chain_lengths.py \
	  $(KITE_ROOT)/build/flow/logs/asap7/kite_dma/lp_ci/3_3_place_gp.log || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Views and own checks
# ------------------------------------------------------------------------------

LP_RESULTS = $(KITE_ROOT)/build/flow/results/asap7/kite_dma/lp
LP_FINAL   = $(KITE_ROOT)/build/flow/results/asap7/kite_dma/lp_resize
LP_LOGS    = $(KITE_ROOT)/build/flow/logs/asap7/kite_dma/lp
LP_STAGES  = 1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
LP_REPORTS = $(KITE_ROOT)/build/checks_lp

.PHONY: views-lp checks-lp

views-lp: eco-resize-lp
	$(LP_MAKE) views VIEW_VARIANT=lp_resize

# Scan shift, layout targets, floorplan and constrained endpoints of the routed block after its
# closing stages (lp_resize), with the chains checked against the clock-tree stage
# that restitched them; then no banned cell at any stage, the ECO's included,
# and the gates on scan_en
checks-lp:
	@mkdir -p $(LP_REPORTS)
	status=0; \
	KITE_UTILIZATION_MIN=0 $(MAKE) --no-print-directory -f $(KITE_ROOT)/checks/layout.mk checks-layout RESULTS=$(LP_FINAL) \
	  WORK=$(KITE_ROOT)/build/checks_layout_lp REPORTS=$(LP_REPORTS) \
	  STITCHED_ODB=$(LP_RESULTS)/4_1_cts.odb STITCH_LOG=$(LP_LOGS)/4_1_cts.log || status=1; \
	for stage in $(addprefix $(LP_RESULTS)/,$(LP_STAGES)) $(LP_FINAL)/6_final.odb; do \
	  KITE_STAGE=$$stage KIT_DONT_USE=$(KIT_DIR)/dont_use.txt \
	    openroad -no_init -exit $(KITE_ROOT)/scripts/checks/banned_cells.tcl 2>&1 | grep '^banned_cells'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done > $(LP_REPORTS)/banned_cells.txt; \
	KITE_ODB=$(LP_FINAL)/6_final.odb openroad -no_init -exit \
	  $(KITE_ROOT)/scripts/checks/clock_gates.tcl 2>&1 | grep '^clock_gates' > $(LP_REPORTS)/clock_gates.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	cat $(LP_REPORTS)/scan_shift.txt $(LP_REPORTS)/layout_targets.txt $(LP_REPORTS)/floorplan.txt \
	  $(LP_REPORTS)/endpoints.txt $(LP_REPORTS)/banned_cells.txt $(LP_REPORTS)/clock_gates.txt > $(LP_REPORTS)/summary.txt || status=1; \
	cat $(LP_REPORTS)/summary.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Closing ECO on the routed block
# ------------------------------------------------------------------------------

# Four stages on lp's routed database, each keeping every wire of the one
# before it: setup and hold by threshold-voltage swaps
# (flow/scripts/eco_swap.tcl, variant lp_swap); dma_clk skew by
# threshold-voltage swaps of clock leaf buffers, each kept only with setup
# of at least 12 ps at SS (flow/scripts/eco_skew.tcl, variant lp_skew); the
# metal patches of flow/patches/lp_skew.txt for the deck's markers
# (flow/scripts/eco_patch.py, variant lp_skew_patch); and the clock gates of
# flow/resizes/lp_skew_patch.txt one size up in place for the clock slew
# (flow/scripts/eco_resize.py, variant lp_resize), which the views, the own
# checks and signoff/kite_dma_lp.toml judge.
.PHONY: eco-swap-lp eco-skew-lp eco-patch-lp eco-resize-lp
eco-swap-lp: kit
	$(LP_MAKE) eco-swap

eco-skew-lp: eco-swap-lp
	$(LP_MAKE) eco-skew SKEW_VARIANT=lp_skew KITE_SKEW_SETUP=12 KITE_SKEW_RULE=spread

eco-patch-lp: eco-skew-lp
	$(LP_MAKE) eco-patch PATCH_BASE=lp_skew

eco-resize-lp: eco-patch-lp
	$(LP_MAKE) eco-resize RESIZE_BASE=lp_skew_patch RESIZE_VARIANT=lp_resize

# The three targets below closed the block of the RTL before the repairs of
# commit 698d8ae (runs/lp_eco1.rst, release 1.1 at commit 1ecbc5c). They are
# not part of make signoff-lp. Slew with both test inputs free and setup by
# threshold-voltage swaps and sizing, every signal net routed again, in the
# variant lp_eco (flow/scripts/eco_close.tcl):
.PHONY: eco-lp
eco-lp: kit
	$(LP_MAKE) eco-close

# The clock pin that the whole sign-off run of lp_eco read at 60.017 ps at
# TT against 60 ps (entry_request[14] of u_tx_path/u_tracker, a pattern
# here, since make would read the dollar sign of its name), and the leaf
# buffer swaps that would lower it, in the variant lp_eco_clk
# (flow/scripts/eco_clkslew.tcl). On this block the pin's leaf is driven by
# a clock gate, and the stage stops with no swap kept (runs/lp_eco1.rst,
# section 7); it is not part of make signoff-lp.
LP_CLKSLEW_PINS = u_tx_path/u_tracker/entry_request?14?*/CLK

.PHONY: eco-clk-lp
eco-clk-lp: kit
	$(LP_MAKE) eco-clkslew KITE_CLKSLEW_PINS='$(LP_CLKSLEW_PINS)'

# Third attempt at that pin: the clock gates that drive register clock pins
# of 75 ps or more at SS take a larger size, and every signal net is routed
# again (flow/scripts/eco_clkgate.tcl), in the variant lp_eco_gate
.PHONY: eco-gate-lp
eco-gate-lp: kit
	$(LP_MAKE) eco-clkgate
