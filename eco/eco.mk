# ------------------------------------------------------------------------------
# eco.mk  Kit-update files, ECO and its acceptance
# ------------------------------------------------------------------------------

ECO_MAKE := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(ECO_MAKE))../flow/flow.mk

SHELL := /bin/bash
.DEFAULT_GOAL := eco
.PHONY: kit eco eco-acceptance

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------

# The banned list and the raised RC files, made from the installed kit. They
# are made again when the script or any kit file that it reads changes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_DIR     ?= $(KITE_ROOT)/build/kit
KIT_FILES    = dont_use.txt setRC.tcl rcx_patterns.rules
KIT_INPUTS   = $(KITE_ROOT)/eco/kit_update.py $(PLATFORM_DIR)/setRC.tcl \
               $(PLATFORM_DIR)/rcx_patterns.rules $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*VT_*)) \
               $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef))

kit:
	@hash="$$(cat $(KIT_INPUTS) | sha1sum | cut -c1-40)"; \
	if [ -f $(KIT_DIR)/kit.stamp ] && [ "$$hash" = "$$(cat $(KIT_DIR)/kit.stamp)" ] && \
	   ( cd $(KIT_DIR) && ls $(KIT_FILES) >/dev/null 2>&1 ); then \
	  echo "kit: inputs unchanged, $(KIT_DIR) kept"; exit 0; fi; \
	rm -f $(KIT_DIR)/kit.stamp && \
	python3 $(KITE_ROOT)/eco/kit_update.py $(KIT_DIR) && \
	echo "$$hash" > $(KIT_DIR)/kit.stamp

# ------------------------------------------------------------------------------
# ECO on the frozen routed block
# ------------------------------------------------------------------------------

# The frozen block is the routed database of FROZEN_VARIANT, which this file
# does not build. The ECO runs in the variant eco with the banned cells as
# dont-use, the raised layer RC for estimates and the raised rules for every
# extraction, the final report's included, and then gets ORFS's final report
# and GDS. It runs again when the content of its inputs changed.
FROZEN_VARIANT   ?= base_skew
FROZEN_RESULTS    = $(KITE_WORK)/results/asap7/kite_dma/$(FROZEN_VARIANT)
KIT_ECO_VARIANT   = eco
KIT_ECO_RESULTS   = $(KITE_WORK)/results/asap7/kite_dma/$(KIT_ECO_VARIANT)
KIT_ECO_STAMP     = $(KIT_ECO_RESULTS)/kit_eco.stamp
KIT_HOLD_MARGIN  ?= 8
KIT_ECO_SCRIPTS   = $(KITE_ROOT)/eco/eco_common.tcl $(KITE_ROOT)/eco/eco_extract.tcl \
                    $(KITE_ROOT)/eco/eco.tcl $(KITE_ROOT)/flow/scripts/tunnel_fence.tcl \
                    $(KITE_ROOT)/flow/scripts/tunnel_clear.tcl \
                    $(KITE_ROOT)/flow/scripts/drt_retry.tcl \
                    $(KITE_ROOT)/flow/scripts/eco_route.tcl
KIT_ECO_INPUTS    = $(FROZEN_RESULTS)/6_final.odb $(FROZEN_RESULTS)/6_final.sdc \
                    $(addprefix $(KIT_DIR)/,$(KIT_FILES)) $(KIT_ECO_SCRIPTS)

# The route destroys every signal wire and keeps the global routes. The ECO
# releases the wires of about half the nets anyway (89,516 in the rehearsal
# on base_skew, runs/eco_kit_base7.rst), and with the other wires kept the
# router's first pass took 68 minutes and left 64,482 violations, where the
# first pass of the block's full route took 33 minutes (run base7).

# The list is read when a recipe runs, after kit has made it
KIT_ORFS = $(ORFS) FLOW_VARIANT=$(KIT_ECO_VARIANT) \
           DONT_USE_CELLS='$(KITE_DONT_USE) $(shell cat $(KIT_DIR)/dont_use.txt)' \
           LAYER_PARASITICS_FILE=$(KIT_DIR)/setRC.tcl \
           RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
           KIT_DONT_USE_FILE=$(KIT_DIR)/dont_use.txt \
           KITE_HOLD_MARGIN=$(KIT_HOLD_MARGIN)

eco: kit
	@for file in $(FROZEN_RESULTS)/6_final.odb $(FROZEN_RESULTS)/6_final.sdc; do \
	  [ -f $$file ] || { echo "eco: no frozen block, $$file is missing"; exit 1; }; done
	@mkdir -p $(KIT_ECO_RESULTS)
	@hash="$$(cat $(KIT_ECO_INPUTS) | sha1sum | cut -c1-40) margin=$(KIT_HOLD_MARGIN)"; \
	if [ -f $(KIT_ECO_STAMP) ] && [ -f $(KIT_ECO_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(KIT_ECO_STAMP))" ]; then \
	  echo "eco: inputs unchanged, $(KIT_ECO_VARIANT) kept"; exit 0; fi; \
	rm -f $(KIT_ECO_STAMP) $(KIT_ECO_RESULTS)/5_* $(KIT_ECO_RESULTS)/6_*; \
	cp $(FROZEN_RESULTS)/6_final.odb $(KIT_ECO_RESULTS)/5_0_frozen.odb && \
	cp $(FROZEN_RESULTS)/6_final.sdc $(KIT_ECO_RESULTS)/5_route.sdc && \
	$(KIT_ORFS) run RUN_SCRIPT=$(KITE_ROOT)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_kit_extract && \
	$(KIT_ORFS) run RUN_SCRIPT=$(KITE_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_5_kit_eco && \
	[ -f $(KIT_ECO_RESULTS)/5_4_eco_grt.odb ] && \
	$(KIT_ORFS) run RUN_SCRIPT=$(KITE_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_kit_route \
	    KITE_ROUTE_LOG=5_5_kit_route && \
	[ -f $(KIT_ECO_RESULTS)/6_1_fill.odb ] && \
	$(KIT_ORFS) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(KIT_ECO_VARIANT) \
	    LAYER_PARASITICS_FILE=$(KIT_DIR)/setRC.tcl && \
	echo "$$hash" > $(KIT_ECO_STAMP)

# ------------------------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------------------------

KIT_ECO_REPORTS = $(KITE_WORK)/reports/asap7/kite_dma/$(KIT_ECO_VARIANT)

eco-acceptance: eco
	mkdir -p $(KIT_ECO_REPORTS)
	set -o pipefail; \
	python3 $(KITE_ROOT)/eco/acceptance.py $(FROZEN_RESULTS)/6_final.odb $(KIT_ECO_RESULTS)/6_final.odb \
	    --dont-use $(KIT_DIR)/dont_use.txt --work $(KIT_ECO_RESULTS)/acceptance \
	    | tee $(KIT_ECO_REPORTS)/eco_acceptance.txt
