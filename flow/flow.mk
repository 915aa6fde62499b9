# ------------------------------------------------------------------------------
# flow.mk  Kite-DMA flow targets through placement
# ------------------------------------------------------------------------------

KITE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THIS_MAKE    := $(lastword $(MAKEFILE_LIST))
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 6
FLOW_VARIANT ?= base
KITE_WORK    ?= $(KITE_ROOT)/build/flow

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, so plain flops map to DFFHQN and become SDFH.
KITE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
KITE_CONFIG   ?= $(KITE_ROOT)/flow/config.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(KITE_CONFIG) \
       WORK_HOME=$(KITE_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(KITE_DONT_USE)' \
       $(if $(KITE_RTL_FILES),KITE_RTL_FILES='$(KITE_RTL_FILES)')

RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route finish views ci-place place-report place-images \
        final-report final-images pins check-floorplan check-stages

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage first cleans itself and every later stage when the content of
# its inputs changed, and otherwise dates the kept results in stage order, so
# ORFS never reruns a stage for a file date alone.
STAMPS = KITE_DONT_USE='$(KITE_DONT_USE)' python3 $(KITE_ROOT)/flow/scripts/stage_stamps.py
define stage
	for target in $$($(STAMPS) prepare $(FLOW_VARIANT) $(1)); do $(ORFS) $$target || exit 1; done
	$(2)
	$(ORFS) $(1)
	$(STAMPS) record $(FLOW_VARIANT) $(1)
endef

synth:
	$(call stage,synth)

floorplan: synth
	$(call stage,floorplan)

# The placement report and images are made again only when the stage wrote
# another 3_place.odb: the hash of the database they were made from is kept
# beside it (stage_stamps.py dates kept results anew at every call).
place: floorplan
	$(call stage,place)
	@hash=$$(sha1sum < $(RESULTS)/3_place.odb | cut -c1-40); \
	if [ -f $(RESULTS)/3_place.report.stamp ] && [ "$$hash" = "$$(cat $(RESULTS)/3_place.report.stamp)" ]; then \
	  echo "place: report and images of this 3_place.odb kept"; \
	else $(MAKE) -f $(THIS_MAKE) place-report place-images KITE_ODB=3_place.odb && \
	  echo "$$hash" > $(RESULTS)/3_place.report.stamp; fi

cts: place
	$(call stage,cts)

# Detailed routing needs more memory than the machine's 47 GB: check memory
# and swap before it starts, not when the kernel stops it.
route: cts
	$(call stage,route,[ -f $(RESULTS)/5_2_route.odb ] || $(KITE_ROOT)/flow/scripts/check_memory.sh)

# Global route alone, for trials (flow/lp.mk trial-grt); not stamped
grt: cts
	$(ORFS) grt

# Fill, final report with extraction, netlist and the merged GDS. The
# project's final report and images are made again only when the stage wrote
# another 6_final.odb, as for placement.
finish: route
	$(call stage,finish)
	@hash=$$(sha1sum < $(RESULTS)/6_final.odb | cut -c1-40); \
	if [ -f $(RESULTS)/6_final.report.stamp ] && [ "$$hash" = "$$(cat $(RESULTS)/6_final.report.stamp)" ]; then \
	  echo "finish: final report and images of this 6_final.odb kept"; \
	else $(MAKE) -f $(THIS_MAKE) final-report final-images && \
	  echo "$$hash" > $(RESULTS)/6_final.report.stamp; fi

# ------------------------------------------------------------------------------
# Hold ECO on the routed block, in a variant of its own
# ------------------------------------------------------------------------------

# The last misses are repaired on the routed, filled database of
# FLOW_VARIANT with its extracted parasitics (flow/scripts/eco_hold.tcl),
# written to FLOW_VARIANT_hold, and given ORFS's final report and GDS there.
# The ECO reruns only when the content of its inputs changed: the routed
# database, the script and the margin. Since the closing repairs moved to
# global routing (grt_post.tcl), the frozen block is FLOW_VARIANT after the
# threshold-voltage ECO below, and this ECO is not part of 'make signoff'; it
# routes every signal net again, about two hours on this block.
ECO_VARIANT      = $(FLOW_VARIANT)_hold
ECO_RESULTS      = $(KITE_WORK)/results/asap7/kite_dma/$(ECO_VARIANT)
KITE_HOLD_MARGIN ?= 8
# The kit update's raised M2 to M5 capacitance cost 18.4 ps of setup on the
# routed place-base5 (-38.9 to -57.3 ps at SS), so the frozen block keeps 20.
KITE_SETUP_MARGIN ?= 20
ECO_STAMP        = $(ECO_RESULTS)/eco_hold.stamp
ECO_INPUTS_HASH  = cat $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc \
                   $(KITE_ROOT)/flow/scripts/eco_hold.tcl \
                   $(KITE_ROOT)/flow/scripts/drt_retry.tcl $(KITE_ROOT)/flow/scripts/drt_gcells.tcl \
                   $(KITE_ROOT)/flow/scripts/skew_balance.tcl \
                   $(KITE_ROOT)/flow/scripts/eco_route.tcl | sha1sum | cut -c1-40; \
                   echo margin=$(KITE_HOLD_MARGIN) setup=$(KITE_SETUP_MARGIN)

.PHONY: eco-hold
eco-hold: finish
	@mkdir -p $(ECO_RESULTS)
	@hash="$$($(ECO_INPUTS_HASH))"; \
	if [ -f $(ECO_STAMP) ] && [ -f $(ECO_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(ECO_STAMP))" ]; then \
	  echo "eco-hold: inputs unchanged, $(ECO_VARIANT) kept"; exit 0; fi; \
	rm -f $(ECO_STAMP) $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_4_eco_grt.odb; \
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_route.odb && \
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_hold.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_hold KITE_BASE_RESULTS=$(RESULTS) \
	    KITE_HOLD_MARGIN=$(KITE_HOLD_MARGIN) KITE_SETUP_MARGIN=$(KITE_SETUP_MARGIN) && \
	[ -f $(ECO_RESULTS)/5_4_eco_grt.odb ] && \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_route && \
	[ -f $(ECO_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(ECO_VARIANT) && \
	echo "$$hash" > $(ECO_STAMP)

# ------------------------------------------------------------------------------
# Closing setup ECO by threshold-voltage swaps, in a variant of its own
# ------------------------------------------------------------------------------

# The last setup misses of the routed FLOW_VARIANT are repaired by swapping
# cells to a faster flavour of the same footprint (flow/scripts/eco_vt.tcl),
# which changes no placement but leaves the nets of the swapped cells without
# wires; the slew ECO below routes them again. The result, FLOW_VARIANT_vt,
# gets ORFS's final report, extraction and GDS, and reruns only when the
# content of its inputs changed; comment lines of the script do not count.
# A SPEF's content without its *DATE line, which changes with every
# extraction of the same block
SPEF_CONTENT = grep -v '^\*DATE'

VT_VARIANT = $(FLOW_VARIANT)_vt
VT_RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(VT_VARIANT)
VT_STAMP   = $(VT_RESULTS)/eco_vt.stamp
VT_INPUTS_HASH = { cat $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc; \
                   $(SPEF_CONTENT) $(RESULTS)/6_final.spef; \
                   grep -v '^ *\#' $(KITE_ROOT)/flow/scripts/eco_vt.tcl; } | sha1sum | cut -c1-40; \
                 echo setup=$(KITE_SETUP_MARGIN)

.PHONY: eco-vt
eco-vt: finish
	@mkdir -p $(VT_RESULTS)
	@hash="$$($(VT_INPUTS_HASH))"; \
	if [ -f $(VT_STAMP) ] && [ -f $(VT_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(VT_STAMP))" ]; then \
	  echo "eco-vt: inputs unchanged, $(VT_VARIANT) kept"; exit 0; fi; \
	rm -f $(VT_STAMP) $(VT_RESULTS)/6_*; \
	cp $(RESULTS)/6_1_fill.odb $(VT_RESULTS)/5_route.odb && \
	cp $(RESULTS)/6_1_fill.sdc $(VT_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_vt KITE_BASE_RESULTS=$(RESULTS) \
	    KITE_SETUP_MARGIN=$(KITE_SETUP_MARGIN) && \
	[ -f $(VT_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(VT_VARIANT) && \
	echo "$$hash" > $(VT_STAMP)

# ------------------------------------------------------------------------------
# Closing slew ECO on the threshold-voltage variant, in a variant of its own
# ------------------------------------------------------------------------------

# The last slew misses of FLOW_VARIANT_vt are repaired with its extracted
# parasitics (flow/scripts/eco_slew.tcl): new buffers split the long nets,
# only new and resized cells move, and only their nets and those of cells
# beside them are routed again (eco_route.tcl keeps the other wires). The
# result is FLOW_VARIANT_slew. It reruns only when the content of its inputs
# changed.
SLEW_VARIANT     = $(FLOW_VARIANT)_slew
SLEW_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(SLEW_VARIANT)
SLEW_STAMP       = $(SLEW_RESULTS)/eco_slew.stamp
KITE_SLEW_MARGIN ?= 20
SLEW_INPUTS_HASH = { cat $(VT_RESULTS)/6_1_fill.odb $(VT_RESULTS)/6_1_fill.sdc; \
                   $(SPEF_CONTENT) $(VT_RESULTS)/6_final.spef; \
                   cat $(KITE_ROOT)/flow/scripts/eco_slew.tcl $(KITE_ROOT)/eco/eco_common.tcl \
                   $(KITE_ROOT)/flow/scripts/tunnel_clear.tcl $(KITE_ROOT)/flow/scripts/drt_retry.tcl $(KITE_ROOT)/flow/scripts/drt_gcells.tcl \
                   $(KITE_ROOT)/flow/scripts/eco_route.tcl; } | sha1sum | cut -c1-40; \
                   echo slew=$(KITE_SLEW_MARGIN)

.PHONY: eco-slew
eco-slew: eco-vt
	@mkdir -p $(SLEW_RESULTS)
	@hash="$$($(SLEW_INPUTS_HASH))"; \
	if [ -f $(SLEW_STAMP) ] && [ -f $(SLEW_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(SLEW_STAMP))" ]; then \
	  echo "eco-slew: inputs unchanged, $(SLEW_VARIANT) kept"; exit 0; fi; \
	rm -f $(SLEW_STAMP) $(SLEW_RESULTS)/5_* $(SLEW_RESULTS)/6_*; \
	cp $(VT_RESULTS)/6_1_fill.odb $(SLEW_RESULTS)/5_route.odb && \
	cp $(VT_RESULTS)/6_1_fill.sdc $(SLEW_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(SLEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_slew KITE_BASE_RESULTS=$(VT_RESULTS) \
	    KITE_SLEW_MARGIN=$(KITE_SLEW_MARGIN) KITE_ROOT=$(KITE_ROOT) && \
	[ -f $(SLEW_RESULTS)/5_4_eco_grt.odb ] && \
	$(ORFS) FLOW_VARIANT=$(SLEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_6_slew_route KITE_ROUTE_LOG=5_6_slew_route KITE_ROUTE_KEEP_WIRES=1 && \
	[ -f $(SLEW_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(SLEW_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(SLEW_VARIANT) && \
	echo "$$hash" > $(SLEW_STAMP)

# ------------------------------------------------------------------------------
# Closing slew and setup ECO in one round, in a variant of its own
# ------------------------------------------------------------------------------

# The last slew and setup misses of the routed FLOW_VARIANT are repaired with
# its extracted parasitics (flow/scripts/eco_close.tcl): slew with both test
# inputs free, setup by threshold-voltage swaps and then sizing, hold where
# an endpoint misses. Every signal net is then routed again from its global
# route (eco_route.tcl): on lp, keeping the wires of the untouched nets made
# the router stop with DRT-1231 in each of three rounds, 12 to 35 minutes in,
# first on two flop pins beside the new buffers and then on two output pins
# of the SRAM u_tx_path/u_tx_mover/u_stage/u_slice3, whose nets had kept
# their wires (runs/lp_eco1.rst). The result, FLOW_VARIANT_eco,
# gets ORFS's final report, extraction and GDS, and reruns only when the
# content of its inputs changed. The clock-gated block uses it (flow/lp.mk).
CLOSE_VARIANT       = $(FLOW_VARIANT)_eco
CLOSE_RESULTS       = $(KITE_WORK)/results/asap7/kite_dma/$(CLOSE_VARIANT)
CLOSE_STAMP         = $(CLOSE_RESULTS)/eco_close.stamp
KITE_CLOSE_SLEW     ?= 15
KITE_CLOSE_SETUP    ?= 20
KITE_CLOSE_HOLD     ?= 2
CLOSE_INPUTS_HASH = { cat $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc; \
                    $(SPEF_CONTENT) $(RESULTS)/6_final.spef; \
                    cat $(KITE_ROOT)/flow/scripts/eco_close.tcl $(KITE_ROOT)/flow/scripts/eco_split.tcl \
                    $(KITE_ROOT)/eco/eco_common.tcl \
                    $(KITE_ROOT)/flow/scripts/tunnel_clear.tcl $(KITE_ROOT)/flow/scripts/drt_retry.tcl $(KITE_ROOT)/flow/scripts/drt_gcells.tcl \
                    $(KITE_ROOT)/flow/scripts/eco_route.tcl; } | sha1sum | cut -c1-40; \
                    echo slew=$(KITE_CLOSE_SLEW) setup=$(KITE_CLOSE_SETUP) hold=$(KITE_CLOSE_HOLD)

.PHONY: eco-close
eco-close: finish
	@mkdir -p $(CLOSE_RESULTS)
	@hash="$$($(CLOSE_INPUTS_HASH))"; \
	if [ -f $(CLOSE_STAMP) ] && [ -f $(CLOSE_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(CLOSE_STAMP))" ]; then \
	  echo "eco-close: inputs unchanged, $(CLOSE_VARIANT) kept"; exit 0; fi; \
	rm -f $(CLOSE_STAMP) $(CLOSE_RESULTS)/5_* $(CLOSE_RESULTS)/6_*; \
	cp $(RESULTS)/6_1_fill.odb $(CLOSE_RESULTS)/5_route.odb && \
	cp $(RESULTS)/6_1_fill.sdc $(CLOSE_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_close.tcl \
	    RUN_LOG_NAME_STEM=5_8_eco_close KITE_BASE_RESULTS=$(RESULTS) KITE_ROOT=$(KITE_ROOT) \
	    KITE_SLEW_MARGIN=$(KITE_CLOSE_SLEW) KITE_SETUP_MARGIN=$(KITE_CLOSE_SETUP) \
	    KITE_HOLD_MARGIN=$(KITE_CLOSE_HOLD) && \
	[ -f $(CLOSE_RESULTS)/5_4_eco_grt.odb ] && \
	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_8_close_route_all KITE_ROUTE_LOG=5_8_close_route_all && \
	[ -f $(CLOSE_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(CLOSE_VARIANT) && \
	echo "$$hash" > $(CLOSE_STAMP)

# ------------------------------------------------------------------------------
# Closing setup and hold ECO by threshold-voltage swaps, wires kept
# ------------------------------------------------------------------------------

# The last setup and hold misses of the routed FLOW_VARIANT are mended by
# swapping cells to another flavour of the same footprint with its extracted
# parasitics (flow/scripts/eco_swap.tcl): faster cells for setup, slower
# ones for hold. eco_swap_apply.tcl then makes the swaps on the routed
# database by odb alone, so every wire stays as routed and no detailed route
# runs. The result, FLOW_VARIANT_swap, gets ORFS's final report, extraction
# and GDS, and reruns only when the content of its inputs changed.
SWAP_VARIANT      = $(FLOW_VARIANT)_swap
SWAP_RESULTS      = $(KITE_WORK)/results/asap7/kite_dma/$(SWAP_VARIANT)
SWAP_STAMP        = $(SWAP_RESULTS)/eco_swap.stamp
KITE_SWAP_SETUP  ?= 15
KITE_SWAP_HOLD   ?= 3
SWAP_INPUTS_HASH  = { cat $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc; \
                    $(SPEF_CONTENT) $(RESULTS)/6_final.spef; \
                    cat $(KITE_ROOT)/flow/scripts/eco_swap.tcl $(KITE_ROOT)/flow/scripts/eco_swap_apply.tcl \
                    $(KITE_ROOT)/eco/eco_common.tcl; } | sha1sum | cut -c1-40; \
                    echo setup=$(KITE_SWAP_SETUP) hold=$(KITE_SWAP_HOLD)

.PHONY: eco-swap
eco-swap: finish
	@mkdir -p $(SWAP_RESULTS)
	@hash="$$($(SWAP_INPUTS_HASH))"; \
	if [ -f $(SWAP_STAMP) ] && [ -f $(SWAP_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(SWAP_STAMP))" ]; then \
	  echo "eco-swap: inputs unchanged, $(SWAP_VARIANT) kept"; exit 0; fi; \
	rm -f $(SWAP_STAMP) $(SWAP_RESULTS)/5_* $(SWAP_RESULTS)/6_* $(SWAP_RESULTS)/swaps.txt; \
	cp $(RESULTS)/6_1_fill.odb $(SWAP_RESULTS)/5_route.odb && \
	cp $(RESULTS)/6_1_fill.sdc $(SWAP_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(SWAP_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=5_9_eco_swap KITE_BASE_RESULTS=$(RESULTS) KITE_ROOT=$(KITE_ROOT) \
	    KITE_SETUP_MARGIN=$(KITE_SWAP_SETUP) KITE_HOLD_MARGIN=$(KITE_SWAP_HOLD) \
	    KITE_SWAP_LIST=$(SWAP_RESULTS)/swaps.txt && \
	$(ORFS) FLOW_VARIANT=$(SWAP_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_swap_apply.tcl \
	    RUN_LOG_NAME_STEM=5_9_swap_apply KITE_SWAP_LIST=$(SWAP_RESULTS)/swaps.txt && \
	[ -f $(SWAP_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(SWAP_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(SWAP_VARIANT) && \
	echo "$$hash" > $(SWAP_STAMP)

# ------------------------------------------------------------------------------
# Clock pin slew ECO on the closing ECO's variant, by threshold-voltage swaps
# ------------------------------------------------------------------------------

# The leaf buffers of the slowest clock pins of FLOW_VARIANT_eco take a
# faster flavour of the same footprint (flow/scripts/eco_clkslew.tcl), which
# changes no placement and no wire; the script checks both. The result is
# FLOW_VARIANT_eco_clk, with ORFS's final report, extraction and GDS; it
# reruns only when the content of its inputs changed. KITE_CLKSLEW_PINS
# names pins that sign-off found over the limit at TT, which is not loaded
# in the flow.
CLKSLEW_VARIANT     = $(CLOSE_VARIANT)_clk
CLKSLEW_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(CLKSLEW_VARIANT)
CLKSLEW_STAMP       = $(CLKSLEW_RESULTS)/eco_clkslew.stamp
KITE_CLKSLEW_WINDOW ?= 3
KITE_CLKSLEW_PINS   ?=
CLKSLEW_INPUTS_HASH = { cat $(CLOSE_RESULTS)/6_1_fill.odb $(CLOSE_RESULTS)/6_1_fill.sdc; \
                      $(SPEF_CONTENT) $(CLOSE_RESULTS)/6_final.spef; \
                      cat $(KITE_ROOT)/flow/scripts/eco_clkslew.tcl $(KITE_ROOT)/flow/scripts/skew_balance.tcl; } \
                      | sha1sum | cut -c1-40; \
                      echo window=$(KITE_CLKSLEW_WINDOW) pins='$(KITE_CLKSLEW_PINS)' setup=$(KITE_CLOSE_SETUP)

.PHONY: eco-clkslew
eco-clkslew: eco-close
	@mkdir -p $(CLKSLEW_RESULTS)
	@hash="$$($(CLKSLEW_INPUTS_HASH))"; \
	if [ -f $(CLKSLEW_STAMP) ] && [ -f $(CLKSLEW_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(CLKSLEW_STAMP))" ]; then \
	  echo "eco-clkslew: inputs unchanged, $(CLKSLEW_VARIANT) kept"; exit 0; fi; \
	rm -f $(CLKSLEW_STAMP) $(CLKSLEW_RESULTS)/5_* $(CLKSLEW_RESULTS)/6_*; \
	cp $(CLOSE_RESULTS)/6_1_fill.odb $(CLKSLEW_RESULTS)/5_route.odb && \
	cp $(CLOSE_RESULTS)/6_1_fill.sdc $(CLKSLEW_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(CLKSLEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_clkslew.tcl \
	    RUN_LOG_NAME_STEM=5_9_eco_clkslew KITE_BASE_RESULTS=$(CLOSE_RESULTS) \
	    KITE_CLKSLEW_WINDOW=$(KITE_CLKSLEW_WINDOW) KITE_CLKSLEW_PINS='$(KITE_CLKSLEW_PINS)' \
	    KITE_SETUP_MARGIN=$(KITE_CLOSE_SETUP) && \
	[ -f $(CLKSLEW_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(CLKSLEW_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(CLKSLEW_VARIANT) && \
	echo "$$hash" > $(CLKSLEW_STAMP)

# ------------------------------------------------------------------------------
# Clock pin slew ECO on the closing ECO's variant, by larger clock gates
# ------------------------------------------------------------------------------

# The clock gates that drive the slowest register clock pins of
# FLOW_VARIANT_eco take a larger size of their flavour
# (flow/scripts/eco_clkgate.tcl); they are legalized with every other cell
# locked, and every signal net is routed again from its global route, as in
# eco-close (keeping the other wires stopped on DRT-1231). The result is FLOW_VARIANT_eco_gate, with
# ORFS's final report, extraction and GDS; it reruns only when the content
# of its inputs changed.
CLKGATE_VARIANT     = $(CLOSE_VARIANT)_gate
CLKGATE_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(CLKGATE_VARIANT)
CLKGATE_STAMP       = $(CLKGATE_RESULTS)/eco_clkgate.stamp
KITE_CLKGATE_SLEW   ?= 75
KITE_CLKGATE_TARGET ?= 70
CLKGATE_INPUTS_HASH = { cat $(CLOSE_RESULTS)/6_1_fill.odb $(CLOSE_RESULTS)/6_1_fill.sdc; \
                      $(SPEF_CONTENT) $(CLOSE_RESULTS)/6_final.spef; \
                      cat $(KITE_ROOT)/flow/scripts/eco_clkgate.tcl $(KITE_ROOT)/flow/scripts/skew_balance.tcl \
                      $(KITE_ROOT)/eco/eco_common.tcl $(KITE_ROOT)/flow/scripts/tunnel_clear.tcl \
                      $(KITE_ROOT)/flow/scripts/drt_retry.tcl $(KITE_ROOT)/flow/scripts/drt_gcells.tcl; } | sha1sum | cut -c1-40; \
                      echo slew=$(KITE_CLKGATE_SLEW) target=$(KITE_CLKGATE_TARGET) setup=$(KITE_CLOSE_SETUP)

.PHONY: eco-clkgate
eco-clkgate: eco-close
	@mkdir -p $(CLKGATE_RESULTS)
	@hash="$$($(CLKGATE_INPUTS_HASH))"; \
	if [ -f $(CLKGATE_STAMP) ] && [ -f $(CLKGATE_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(CLKGATE_STAMP))" ]; then \
	  echo "eco-clkgate: inputs unchanged, $(CLKGATE_VARIANT) kept"; exit 0; fi; \
	rm -f $(CLKGATE_STAMP) $(CLKGATE_RESULTS)/5_* $(CLKGATE_RESULTS)/6_*; \
	cp $(CLOSE_RESULTS)/6_1_fill.odb $(CLKGATE_RESULTS)/5_route.odb && \
	cp $(CLOSE_RESULTS)/6_1_fill.sdc $(CLKGATE_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(CLKGATE_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_clkgate.tcl \
	    RUN_LOG_NAME_STEM=5_9_eco_clkgate KITE_BASE_RESULTS=$(CLOSE_RESULTS) KITE_ROOT=$(KITE_ROOT) \
	    KITE_CLKGATE_SLEW=$(KITE_CLKGATE_SLEW) KITE_CLKGATE_TARGET=$(KITE_CLKGATE_TARGET) \
	    KITE_SETUP_MARGIN=$(KITE_CLOSE_SETUP) && \
	[ -f $(CLKGATE_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(CLKGATE_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(CLKGATE_VARIANT) && \
	echo "$$hash" > $(CLKGATE_STAMP)

# ------------------------------------------------------------------------------
# Clock skew ECO on the slew variant by threshold-voltage swaps
# ------------------------------------------------------------------------------

# The leaf buffers of the latest and earliest registers of link_clk and
# dma_clk take a faster or slower flavour of the same footprint until each
# skew lies KITE_SKEW_MARGIN inside its limit (flow/scripts/eco_skew.tcl),
# each swap kept only with KITE_SKEW_SETUP ps of setup left at SS, which
# changes no placement and no wire; the script checks both. It reads the
# threshold-voltage swap ECO's variant, SKEW_BASE (FLOW_VARIANT_swap), so
# that the frozen block's closing chain is finish, eco-swap and eco-skew,
# with every wire kept. The result, FLOW_VARIANT_skew, is the frozen block.
# It reruns only when the content of its inputs changed.
SKEW_BASE        ?= $(SWAP_VARIANT)
SKEW_BASE_DIR     = $(KITE_WORK)/results/asap7/kite_dma/$(SKEW_BASE)
SKEW_VARIANT     = $(FLOW_VARIANT)_skew
SKEW_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(SKEW_VARIANT)
SKEW_STAMP       = $(SKEW_RESULTS)/eco_skew.stamp
KITE_SKEW_MARGIN ?= 1.5
KITE_SKEW_SETUP  ?= 12
KITE_SKEW_RULE   ?= leaf
SKEW_INPUTS_HASH = { cat $(SKEW_BASE_DIR)/6_1_fill.odb $(SKEW_BASE_DIR)/6_1_fill.sdc; \
                   $(SPEF_CONTENT) $(SKEW_BASE_DIR)/6_final.spef; \
                   cat $(KITE_ROOT)/flow/scripts/eco_skew.tcl $(KITE_ROOT)/flow/scripts/skew_balance.tcl; } \
                   | sha1sum | cut -c1-40; echo skew=$(KITE_SKEW_MARGIN) setup=$(KITE_SKEW_SETUP) rule=$(KITE_SKEW_RULE)

.PHONY: eco-skew
eco-skew: eco-swap
	@mkdir -p $(SKEW_RESULTS)
	@hash="$$($(SKEW_INPUTS_HASH))"; \
	if [ -f $(SKEW_STAMP) ] && [ -f $(SKEW_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(SKEW_STAMP))" ]; then \
	  echo "eco-skew: inputs unchanged, $(SKEW_VARIANT) kept"; exit 0; fi; \
	rm -f $(SKEW_STAMP) $(SKEW_RESULTS)/5_* $(SKEW_RESULTS)/6_*; \
	cp $(SKEW_BASE_DIR)/6_1_fill.odb $(SKEW_RESULTS)/5_route.odb && \
	cp $(SKEW_BASE_DIR)/6_1_fill.sdc $(SKEW_RESULTS)/5_route.sdc && \
	$(ORFS) FLOW_VARIANT=$(SKEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_skew.tcl \
	    RUN_LOG_NAME_STEM=5_7_eco_skew KITE_BASE_RESULTS=$(SKEW_BASE_DIR) \
	    KITE_SKEW_MARGIN=$(KITE_SKEW_MARGIN) KITE_SKEW_SETUP_FLOOR=$(KITE_SKEW_SETUP) \
	    KITE_SKEW_RULE=$(KITE_SKEW_RULE) && \
	[ -f $(SKEW_RESULTS)/6_1_fill.odb ] && \
	$(ORFS) FLOW_VARIANT=$(SKEW_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(SKEW_VARIANT) && \
	echo "$$hash" > $(SKEW_STAMP)

# ------------------------------------------------------------------------------
# Metal patches on the routed database
# ------------------------------------------------------------------------------

# Rectangles of metal added to the wires of named nets of PATCH_BASE
# (flow/scripts/eco_patch.py), for design rule markers that signoff's deck
# finds and the router's rules do not: each patch is anchored on its net's own
# shape and kept at the layer's spacing from every other net, and no other
# wire may change. The list, KITE_PATCH_LIST, names the markers it clears.
# The result, PATCH_VARIANT, gets ORFS's final report, extraction and GDS,
# and reruns only when the content of its inputs changed.
PATCH_BASE       ?= $(SKEW_VARIANT)
PATCH_VARIANT    ?= $(PATCH_BASE)_patch
PATCH_BASE_DIR    = $(KITE_WORK)/results/asap7/kite_dma/$(PATCH_BASE)
PATCH_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(PATCH_VARIANT)
PATCH_LOGS        = $(KITE_WORK)/logs/asap7/kite_dma/$(PATCH_VARIANT)
PATCH_STAMP       = $(PATCH_RESULTS)/eco_patch.stamp
KITE_PATCH_LIST  ?= $(KITE_ROOT)/flow/patches/$(PATCH_BASE).txt
PATCH_INPUTS_HASH = { cat $(PATCH_BASE_DIR)/6_1_fill.odb $(PATCH_BASE_DIR)/6_1_fill.sdc \
                    $(KITE_PATCH_LIST) $(KITE_ROOT)/flow/scripts/eco_patch.py; } | sha1sum | cut -c1-40

.PHONY: eco-patch probe-patch
eco-patch:
	@[ -f $(PATCH_BASE_DIR)/6_1_fill.odb ] || { echo "eco-patch: no $(PATCH_BASE_DIR)/6_1_fill.odb"; exit 1; }
	@mkdir -p $(PATCH_RESULTS) $(PATCH_LOGS)
	@hash="$$($(PATCH_INPUTS_HASH))"; \
	if [ -f $(PATCH_STAMP) ] && [ -f $(PATCH_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(PATCH_STAMP))" ]; then \
	  echo "eco-patch: inputs unchanged, $(PATCH_VARIANT) kept"; exit 0; fi; \
	rm -f $(PATCH_STAMP) $(PATCH_RESULTS)/5_* $(PATCH_RESULTS)/6_*; \
	cp $(PATCH_BASE_DIR)/6_1_fill.odb $(PATCH_RESULTS)/5_route.odb && \
	cp $(PATCH_BASE_DIR)/6_1_fill.sdc $(PATCH_RESULTS)/5_route.sdc && \
	KITE_PATCH_IN=$(PATCH_RESULTS)/5_route.odb KITE_PATCH_OUT=$(PATCH_RESULTS)/6_1_fill.odb \
	  KITE_PATCH_LIST=$(KITE_PATCH_LIST) openroad -python -no_init -exit $(KITE_ROOT)/flow/scripts/eco_patch.py \
	  > $(PATCH_LOGS)/5_9_eco_patch.log 2>&1; status=$$?; grep '^eco_patch' $(PATCH_LOGS)/5_9_eco_patch.log; \
	[ $$status -eq 0 ] && [ -f $(PATCH_RESULTS)/6_1_fill.odb ] && \
	cp $(PATCH_RESULTS)/5_route.sdc $(PATCH_RESULTS)/6_1_fill.sdc && \
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(PATCH_VARIANT) && \
	echo "$$hash" > $(PATCH_STAMP)

# The checks of eco_patch.py, seen to fail: an anchor off its net, a
# rectangle that overlaps another net and one that comes under the layer's
# spacing to another net (flow/probes/patch_*.txt) must each stop the
# script with its own error and no database written.
probe-patch:
	@[ -f $(PATCH_BASE_DIR)/6_1_fill.odb ] || { echo "probe-patch: no $(PATCH_BASE_DIR)/6_1_fill.odb"; exit 1; }
	@status=0; for probe in off_net:'lies on no' overlap:'overlaps' spacing:'under the'; do \
	  name=$${probe%%:*}; expect=$${probe#*:}; out=/tmp/kite_probe_patch_$$$$.odb; rm -f $$out; \
	  log=$$(KITE_PATCH_IN=$(PATCH_BASE_DIR)/6_1_fill.odb KITE_PATCH_OUT=$$out \
	    KITE_PATCH_LIST=$(KITE_ROOT)/flow/probes/patch_$$name.txt \
	    openroad -python -no_init -exit $(KITE_ROOT)/flow/scripts/eco_patch.py 2>&1); rc=$$?; \
	  echo "$$log" | grep '^eco_patch' | cut -c1-200; \
	  if [ $$rc -ne 0 ] && [ ! -f $$out ] && echo "$$log" | grep -q "$$expect"; then \
	    echo "probe-patch: pass, $$name stopped the script"; \
	  else echo "probe-patch: FAIL, $$name did not stop the script with '$$expect'"; status=1; fi; \
	  rm -f $$out; done; exit $$status

# ------------------------------------------------------------------------------
# Larger cells in place on the routed database
# ------------------------------------------------------------------------------

# The cells of KITE_RESIZE_LIST take a wider master with the same pins in
# place (flow/scripts/eco_resize.py): the sites they grow into must hold only
# fillers, the vias on a changed pin must still meet it, and no wire may
# change. The result, RESIZE_VARIANT, gets ORFS's final report, extraction
# and GDS, and reruns only when the content of its inputs changed.
RESIZE_BASE       ?= $(PATCH_VARIANT)
RESIZE_VARIANT    ?= $(RESIZE_BASE)_resize
RESIZE_BASE_DIR    = $(KITE_WORK)/results/asap7/kite_dma/$(RESIZE_BASE)
RESIZE_RESULTS     = $(KITE_WORK)/results/asap7/kite_dma/$(RESIZE_VARIANT)
RESIZE_LOGS        = $(KITE_WORK)/logs/asap7/kite_dma/$(RESIZE_VARIANT)
RESIZE_STAMP       = $(RESIZE_RESULTS)/eco_resize.stamp
KITE_RESIZE_LIST  ?= $(KITE_ROOT)/flow/resizes/$(RESIZE_BASE).txt
RESIZE_INPUTS_HASH = { cat $(RESIZE_BASE_DIR)/6_1_fill.odb $(RESIZE_BASE_DIR)/6_1_fill.sdc \
                     $(KITE_RESIZE_LIST) $(KITE_ROOT)/flow/scripts/eco_resize.py; } | sha1sum | cut -c1-40

.PHONY: eco-resize probe-resize
eco-resize:
	@[ -f $(RESIZE_BASE_DIR)/6_1_fill.odb ] || { echo "eco-resize: no $(RESIZE_BASE_DIR)/6_1_fill.odb"; exit 1; }
	@mkdir -p $(RESIZE_RESULTS) $(RESIZE_LOGS)
	@hash="$$($(RESIZE_INPUTS_HASH))"; \
	if [ -f $(RESIZE_STAMP) ] && [ -f $(RESIZE_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(RESIZE_STAMP))" ]; then \
	  echo "eco-resize: inputs unchanged, $(RESIZE_VARIANT) kept"; exit 0; fi; \
	rm -f $(RESIZE_STAMP) $(RESIZE_RESULTS)/5_* $(RESIZE_RESULTS)/6_*; \
	cp $(RESIZE_BASE_DIR)/6_1_fill.odb $(RESIZE_RESULTS)/5_route.odb && \
	cp $(RESIZE_BASE_DIR)/6_1_fill.sdc $(RESIZE_RESULTS)/5_route.sdc && \
	KITE_RESIZE_IN=$(RESIZE_RESULTS)/5_route.odb KITE_RESIZE_OUT=$(RESIZE_RESULTS)/6_1_fill.odb \
	  KITE_RESIZE_LIST=$(KITE_RESIZE_LIST) openroad -python -no_init -exit $(KITE_ROOT)/flow/scripts/eco_resize.py \
	  > $(RESIZE_LOGS)/5_9_eco_resize.log 2>&1; status=$$?; grep '^eco_resize' $(RESIZE_LOGS)/5_9_eco_resize.log; \
	[ $$status -eq 0 ] && [ -f $(RESIZE_RESULTS)/6_1_fill.odb ] && \
	cp $(RESIZE_RESULTS)/5_route.sdc $(RESIZE_RESULTS)/6_1_fill.sdc && \
	$(ORFS) FLOW_VARIANT=$(RESIZE_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(RESIZE_VARIANT) && \
	echo "$$hash" > $(RESIZE_STAMP)

# The checks of eco_resize.py, seen to fail: a cell that would grow over
# another cell, a master with other pins and obstructions
# (flow/probes/resize_*.txt), and an output pin read 300 nm away from the
# gate's via (flow/probes/eco_resize_via.py) must each stop the script with
# its own error and no database written.
probe-resize:
	@[ -f $(RESIZE_BASE_DIR)/6_1_fill.odb ] || { echo "probe-resize: no $(RESIZE_BASE_DIR)/6_1_fill.odb"; exit 1; }
	@status=0; out=/tmp/kite_probe_resize_$$$$.odb; \
	for probe in over_cell:'would grow over' pins:'lacks obstruction' via:'meets the old pin'; do \
	  name=$${probe%%:*}; expect=$${probe#*:}; rm -f $$out; \
	  if [ $$name = via ]; then script=$(KITE_ROOT)/flow/probes/eco_resize_via.py; list=$(KITE_RESIZE_LIST); \
	  else script=$(KITE_ROOT)/flow/scripts/eco_resize.py; list=$(KITE_ROOT)/flow/probes/resize_$$name.txt; fi; \
	  log=$$(KITE_ROOT=$(KITE_ROOT) KITE_PROBE_MASTER=ICGx4_ASAP7_75t_L KITE_RESIZE_IN=$(RESIZE_BASE_DIR)/6_1_fill.odb \
	    KITE_RESIZE_OUT=$$out KITE_RESIZE_LIST=$$list openroad -python -no_init -exit $$script 2>&1); rc=$$?; \
	  echo "$$log" | grep '^eco_resize' | cut -c1-200; \
	  if [ $$rc -ne 0 ] && [ ! -f $$out ] && echo "$$log" | grep -q "$$expect"; then \
	    echo "probe-resize: pass, $$name stopped the script"; \
	  else echo "probe-resize: FAIL, $$name did not stop the script with '$$expect'"; status=1; fi; \
	done; rm -f $$out; exit $$status

# Fault injection for the wire check of eco_skew.tcl: the same run on the
# same inputs in a scratch variant, with every swap also destroying the wires
# of the swapped cell's output net (flow/probes/eco_skew_wires.tcl). The
# target passes only when eco_skew.tcl stops on its wire check.
PROBE_SKEW_VARIANT = $(FLOW_VARIANT)_probe_skew
PROBE_SKEW_RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(PROBE_SKEW_VARIANT)
PROBE_SKEW_LOG     = $(KITE_WORK)/logs/asap7/kite_dma/$(PROBE_SKEW_VARIANT)/5_7_probe_skew.log

.PHONY: probe-skew-wires
probe-skew-wires:
	@[ -f $(SKEW_BASE_DIR)/6_1_fill.odb ] || { echo "probe-skew-wires: no $(SKEW_BASE_DIR)/6_1_fill.odb"; exit 1; }
	rm -rf $(PROBE_SKEW_RESULTS) && mkdir -p $(PROBE_SKEW_RESULTS)
	cp $(SKEW_BASE_DIR)/6_1_fill.odb $(PROBE_SKEW_RESULTS)/5_route.odb
	cp $(SKEW_BASE_DIR)/6_1_fill.sdc $(PROBE_SKEW_RESULTS)/5_route.sdc
	@if $(ORFS) FLOW_VARIANT=$(PROBE_SKEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/probes/eco_skew_wires.tcl \
	    RUN_LOG_NAME_STEM=5_7_probe_skew KITE_BASE_RESULTS=$(SKEW_BASE_DIR) \
	    KITE_SKEW_MARGIN=$(KITE_SKEW_MARGIN) > /dev/null 2>&1; then \
	  echo "probe-skew-wires: FAIL, eco_skew.tcl passed with wires destroyed"; exit 1; fi; \
	if [ -f $(PROBE_SKEW_RESULTS)/6_1_fill.odb ]; then \
	  echo "probe-skew-wires: FAIL, eco_skew.tcl wrote 6_1_fill.odb"; exit 1; fi; \
	grep -E '^probe:|nets with wires before|lost its wires' $(PROBE_SKEW_LOG) | cut -c1-300; \
	if grep -q 'lost its wires' $(PROBE_SKEW_LOG); then \
	  echo "probe-skew-wires: pass, the wire check stopped eco_skew.tcl"; \
	else echo "probe-skew-wires: FAIL, eco_skew.tcl stopped for another reason"; exit 1; fi

# The placement check of eco_clkgate.tcl, seen to fail: a probe moves one
# cell that is not a clock gate after legalization
# (flow/probes/eco_clkgate_moved.tcl); the stage must stop on it before
# routing and write nothing.
PROBE_GATE_VARIANT = $(CLOSE_VARIANT)_probe_gate
PROBE_GATE_RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(PROBE_GATE_VARIANT)
PROBE_GATE_LOG     = $(KITE_WORK)/logs/asap7/kite_dma/$(PROBE_GATE_VARIANT)/5_9_probe_gate.log

.PHONY: probe-clkgate-moved
probe-clkgate-moved:
	@[ -f $(CLOSE_RESULTS)/6_1_fill.odb ] || { echo "probe-clkgate-moved: no $(CLOSE_RESULTS)/6_1_fill.odb"; exit 1; }
	rm -rf $(PROBE_GATE_RESULTS) && mkdir -p $(PROBE_GATE_RESULTS)
	cp $(CLOSE_RESULTS)/6_1_fill.odb $(PROBE_GATE_RESULTS)/5_route.odb
	cp $(CLOSE_RESULTS)/6_1_fill.sdc $(PROBE_GATE_RESULTS)/5_route.sdc
	@if $(ORFS) FLOW_VARIANT=$(PROBE_GATE_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/probes/eco_clkgate_moved.tcl \
	    RUN_LOG_NAME_STEM=5_9_probe_gate KITE_BASE_RESULTS=$(CLOSE_RESULTS) KITE_ROOT=$(KITE_ROOT) \
	    KITE_CLKGATE_SLEW=$(KITE_CLKGATE_SLEW) KITE_CLKGATE_TARGET=$(KITE_CLKGATE_TARGET) \
	    KITE_SETUP_MARGIN=$(KITE_CLOSE_SETUP) > /dev/null 2>&1; then \
	  echo "probe-clkgate-moved: FAIL, eco_clkgate.tcl passed with a cell moved"; exit 1; fi; \
	if [ -f $(PROBE_GATE_RESULTS)/5_4_eco_grt.odb ] || [ -f $(PROBE_GATE_RESULTS)/6_1_fill.odb ]; then \
	  echo "probe-clkgate-moved: FAIL, eco_clkgate.tcl wrote a database"; exit 1; fi; \
	grep -E '^probe:|cells other than the resized gates' $(PROBE_GATE_LOG) | cut -c1-300; \
	if grep -q 'cells other than the resized gates changed' $(PROBE_GATE_LOG); then \
	  echo "probe-clkgate-moved: pass, the placement check stopped eco_clkgate.tcl"; \
	else echo "probe-clkgate-moved: FAIL, eco_clkgate.tcl stopped for another reason"; exit 1; fi

# ------------------------------------------------------------------------------
# Hand-off views: GDS, netlist, SPEF, SDC, abstract LEF and Liberty per corner
# ------------------------------------------------------------------------------

# The views are those of the frozen block: the routed FLOW_VARIANT after its
# threshold-voltage, slew and clock skew ECOs (FLOW_VARIANT_skew), which the
# sign-off configuration judges. VIEW_VARIANT names another routed variant, such as the kit-update
# ECO's.
VIEWS        ?= $(KITE_ROOT)/build/views/$(VIEW_VARIANT)
VIEW_VARIANT ?= $(SKEW_VARIANT)
VIEW_RESULTS  = $(KITE_WORK)/results/asap7/kite_dma/$(VIEW_VARIANT)

views: $(if $(filter $(SKEW_VARIANT),$(VIEW_VARIANT)),eco-skew)
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds  $(VIEWS)/kite_dma.gds
	cp $(VIEW_RESULTS)/6_final.v    $(VIEWS)/kite_dma.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/kite_dma.spef
	cp $(KITE_ROOT)/flow/constraints/kite_dma_*.sdc $(VIEWS)/
	for corner in WC TC BC; do \
	  $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/write_views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner KITE_CORNER=$$corner KITE_VIEWS=$(VIEWS) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Pin file
# ------------------------------------------------------------------------------

pins:
	python3 $(KITE_ROOT)/flow/scripts/make_pins.py

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

KITE_ODB ?= 3_place.odb

place-report:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_kite_place_report KITE_ODB=$(KITE_ODB)

place-images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/save_images.tcl \
	    RUN_LOG_NAME_STEM=3_kite_images KITE_ODB=$(KITE_ODB)

final-report:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/report_place.tcl \
	    RUN_LOG_NAME_STEM=6_kite_final_report KITE_ODB=6_final.odb KITE_SPEF=6_final.spef

final-images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/save_images.tcl \
	    RUN_LOG_NAME_STEM=6_kite_images KITE_ODB=6_final.odb

check-floorplan:
	python3 $(KITE_ROOT)/scripts/check_floorplan.py $(RESULTS)/$(KITE_ODB)

# The floorplan check on the database of every stage, each in its own report
STAGE_DATABASES = 3_place 4_1_cts 5_1_grt 6_final

check-stages:
	@status=0; \
	for stage in $(STAGE_DATABASES); do \
	  [ -f $(RESULTS)/$$stage.odb ] || { echo "$$stage: no database"; status=1; continue; }; \
	  python3 $(KITE_ROOT)/scripts/check_floorplan.py $(RESULTS)/$$stage.odb \
	    > $(KITE_WORK)/reports/asap7/kite_dma/$(FLOW_VARIANT)/floorplan_$$stage.txt 2>&1 || status=1; \
	  echo "$$stage: $$(grep -E '^(tunnel columns|check_floorplan)' \
	    $(KITE_WORK)/reports/asap7/kite_dma/$(FLOW_VARIANT)/floorplan_$$stage.txt | tr '\n' ' ')"; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# CI: through global placement, then the constraint and layout checks
# ------------------------------------------------------------------------------

# CI places without the timing-driven and routability-driven modes of the
# global placer: its checks judge constraints, macros, supplies, taps and the
# floorplan, none of which these modes change, and with both modes the global
# placement took 620 of the 1,154 s of this step in the CI run of 2026-12-24.
# The block's own placement (make place) keeps both modes.
CI_VARIANT ?= ci

ci-place:
	$(MAKE) -f $(THIS_MAKE) floorplan FLOW_VARIANT=$(CI_VARIANT)
	$(ORFS) FLOW_VARIANT=$(CI_VARIANT) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(KITE_WORK)/$(CI_VARIANT)
	cp $(KITE_WORK)/results/asap7/kite_dma/$(CI_VARIANT)/3_3_place_gp.odb $(KITE_WORK)/$(CI_VARIANT)/place.odb
	status=0; \
	$(ORFS) FLOW_VARIANT=$(CI_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=3_kite_ci_func KITE_ODB=3_3_place_gp.odb KITE_MODE=func & func=$$!; \
	$(ORFS) FLOW_VARIANT=$(CI_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=3_kite_ci_shift KITE_ODB=3_3_place_gp.odb KITE_MODE=shift || status=1; \
	wait $$func || status=1; \
	exit $$status

# Prints the input hash of each closing ECO, as its stamp holds it
.PHONY: eco-hashes
eco-hashes:
	@echo "vt   $$($(VT_INPUTS_HASH) | head -1)"
	@echo "slew $$($(SLEW_INPUTS_HASH) | head -1)"
	@echo "skew $$($(SKEW_INPUTS_HASH) | head -1)"

# Hold buffers of a stage by path kind, and the corner whose hold they serve
hold-report:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/report_hold_buffers.tcl \
	    RUN_LOG_NAME_STEM=4_kite_hold_buffers KITE_ODB=$(KITE_ODB) \
	    KITE_SDC=$(or $(KITE_SDC),4_cts.sdc)

# Setup and hold endpoints below a slack by kind, and the worst paths
endpoint-report:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/probes/endpoint_kinds.tcl \
	    RUN_LOG_NAME_STEM=$(basename $(KITE_ODB))_kite_endpoints KITE_ODB=$(KITE_ODB)

# Clock arrivals of free and gated registers of a stage
gated-tree-report:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/report_gated_tree.tcl \
	    RUN_LOG_NAME_STEM=4_kite_gated_tree KITE_ODB=$(KITE_ODB) \
	    KITE_SDC=$(or $(KITE_SDC),4_cts.sdc)

# The clock tree alone on the placed database, with a trial script after it
cts-trial:
	$(ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/probes/cts_trial.tcl RUN_LOG_NAME_STEM=4_0_cts_trial \
	    $(if $(KITE_CTS_TRIAL_TCL),KITE_CTS_TRIAL_TCL=$(KITE_CTS_TRIAL_TCL))
	$(MAKE) -f $(THIS_MAKE) gated-tree-report KITE_ODB=4_0_cts_trial.odb KITE_SDC=4_0_cts_trial.sdc
