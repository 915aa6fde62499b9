# ------------------------------------------------------------------------------
# eco.mk  Kit-update files, ECO and its acceptance
# ------------------------------------------------------------------------------

ECO_MAKE := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(ECO_MAKE))../flow/flow.mk

SHELL := /bin/bash
.DEFAULT_GOAL := eco
.PHONY: kit eco eco-acceptance probe-acceptance probe-setup-wires

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------

# The banned list and the raised RC files, made from the installed kit. They
# are made again when the script or any kit file that it reads changes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_DIR     ?= $(KITE_ROOT)/build/kit
KIT_FILES    = dont_use.txt setRC.tcl rcx_patterns.rules clock_wire_rc.tcl
KIT_INPUTS   = $(KITE_ROOT)/eco/kit_update.py $(PLATFORM_DIR)/setRC.tcl \
               $(KITE_ROOT)/flow/scripts/clock_wire_rc.tcl \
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
                    $(KITE_ROOT)/flow/scripts/drt_retry.tcl $(KITE_ROOT)/flow/scripts/drt_gcells.tcl \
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
# Last setup misses of the routed ECO block by threshold-voltage swaps
# ------------------------------------------------------------------------------

# eco/eco_setup.tcl swaps cells on the worst setup paths of the routed and
# extracted ECO block to a faster flavour of the same footprint, with the
# kit's banned cells excluded, and checks that no cell moved and no net lost
# its wires. It writes the variant eco_setup, which then gets the final
# report with the raised rules and the GDS.
KIT_SETUP_VARIANT = eco_setup
KIT_SETUP_RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(KIT_SETUP_VARIANT)
KIT_SETUP_STAMP   = $(KIT_SETUP_RESULTS)/kit_setup.stamp
KIT_SETUP_MARGIN ?= 3
KIT_SETUP_INPUTS  = $(KIT_ECO_RESULTS)/6_1_fill.odb $(KIT_ECO_RESULTS)/6_final.spef \
                    $(KITE_ROOT)/eco/eco_setup.tcl $(KITE_ROOT)/eco/eco_common.tcl

.PHONY: eco-setup
eco-setup: eco
	@mkdir -p $(KIT_SETUP_RESULTS)
	@hash="$$(cat $(KIT_SETUP_INPUTS) | sha1sum | cut -c1-40) margin=$(KIT_SETUP_MARGIN)"; \
	if [ -f $(KIT_SETUP_STAMP) ] && [ -f $(KIT_SETUP_RESULTS)/6_final.gds ] && \
	   [ "$$hash" = "$$(cat $(KIT_SETUP_STAMP))" ]; then \
	  echo "eco-setup: inputs unchanged, $(KIT_SETUP_VARIANT) kept"; exit 0; fi; \
	rm -f $(KIT_SETUP_STAMP) $(KIT_SETUP_RESULTS)/5_* $(KIT_SETUP_RESULTS)/6_*; \
	cp $(KIT_ECO_RESULTS)/6_1_fill.odb $(KIT_SETUP_RESULTS)/5_route.odb && \
	cp $(KIT_ECO_RESULTS)/6_1_fill.sdc $(KIT_SETUP_RESULTS)/5_route.sdc && \
	$(KIT_ORFS) FLOW_VARIANT=$(KIT_SETUP_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/eco/eco_setup.tcl \
	    RUN_LOG_NAME_STEM=5_8_kit_setup KITE_ECO_RESULTS=$(KIT_ECO_RESULTS) \
	    KITE_SETUP_MARGIN=$(KIT_SETUP_MARGIN) KITE_HOLD_FLOOR=2 && \
	[ -f $(KIT_SETUP_RESULTS)/6_1_fill.odb ] && \
	$(KIT_ORFS) FLOW_VARIANT=$(KIT_SETUP_VARIANT) do-6_final.sdc do-6_report do-gds && \
	$(MAKE) -f $(THIS_MAKE) final-report final-images FLOW_VARIANT=$(KIT_SETUP_VARIANT) \
	    LAYER_PARASITICS_FILE=$(KIT_DIR)/setRC.tcl && \
	echo "$$hash" > $(KIT_SETUP_STAMP)

# ------------------------------------------------------------------------------
# Acceptance
# ------------------------------------------------------------------------------

KIT_ECO_REPORTS = $(KITE_WORK)/reports/asap7/kite_dma/$(KIT_ECO_VARIANT)

# The ECO block that is judged and handed off is eco_setup, the routed ECO
# after its last threshold-voltage swaps
eco-acceptance: eco-setup
	mkdir -p $(KIT_ECO_REPORTS)
	set -o pipefail; \
	python3 $(KITE_ROOT)/eco/acceptance.py $(FROZEN_RESULTS)/6_final.odb $(KIT_SETUP_RESULTS)/6_final.odb \
	    --dont-use $(KIT_DIR)/dont_use.txt --work $(KIT_SETUP_RESULTS)/acceptance \
	    | tee $(KIT_ECO_REPORTS)/eco_acceptance.txt

# Fault test of the acceptance script: a database made from the frozen block
# that breaks every item (eco/probes/acceptance_bad.tcl). The target passes
# only when acceptance.py fails items (a), (b) and (c) on it.
PROBE_ACCEPT_WORK = $(KITE_WORK)/probe_acceptance

probe-acceptance:
	@[ -f $(FROZEN_RESULTS)/6_final.odb ] || { echo "probe-acceptance: no frozen block"; exit 1; }
	mkdir -p $(PROBE_ACCEPT_WORK)
	KIT_PROBE_FROZEN=$(FROZEN_RESULTS)/6_final.odb KIT_PROBE_BAD=$(PROBE_ACCEPT_WORK)/bad.odb \
	    openroad -no_init -no_splash -threads 2 -exit $(KITE_ROOT)/eco/probes/acceptance_bad.tcl \
	    > $(PROBE_ACCEPT_WORK)/bad.log 2>&1
	grep '^probe:' $(PROBE_ACCEPT_WORK)/bad.log
	@if python3 $(KITE_ROOT)/eco/acceptance.py $(FROZEN_RESULTS)/6_final.odb $(PROBE_ACCEPT_WORK)/bad.odb \
	    --dont-use $(KIT_DIR)/dont_use.txt --work $(PROBE_ACCEPT_WORK) > $(PROBE_ACCEPT_WORK)/acceptance.txt; then \
	  cat $(PROBE_ACCEPT_WORK)/acceptance.txt; echo "probe-acceptance: FAIL, acceptance passed a bad database"; exit 1; fi; \
	cat $(PROBE_ACCEPT_WORK)/acceptance.txt; \
	for item in a b c; do \
	  grep -q "^FAIL ($$item)" $(PROBE_ACCEPT_WORK)/acceptance.txt || \
	    { echo "probe-acceptance: FAIL, item ($$item) passed the bad database"; exit 1; }; done; \
	echo "probe-acceptance: pass, items (a), (b) and (c) each failed the bad database"

# Fault test of the wire check of eco_setup.tcl: the same run on the ECO
# block in a scratch variant, with every swap also destroying the wires of
# the swapped cell's output net (eco/probes/eco_setup_wires.tcl), and a
# margin that makes it swap. It passes only when eco_setup.tcl stops on its
# wire check.
PROBE_SETUP_VARIANT = eco_probe_setup
PROBE_SETUP_RESULTS = $(KITE_WORK)/results/asap7/kite_dma/$(PROBE_SETUP_VARIANT)
PROBE_SETUP_LOG     = $(KITE_WORK)/logs/asap7/kite_dma/$(PROBE_SETUP_VARIANT)/5_8_probe_setup.log

probe-setup-wires:
	@[ -f $(KIT_ECO_RESULTS)/6_final.spef ] || { echo "probe-setup-wires: no routed ECO block"; exit 1; }
	rm -rf $(PROBE_SETUP_RESULTS) && mkdir -p $(PROBE_SETUP_RESULTS)
	cp $(KIT_ECO_RESULTS)/6_1_fill.odb $(PROBE_SETUP_RESULTS)/5_route.odb
	cp $(KIT_ECO_RESULTS)/6_1_fill.sdc $(PROBE_SETUP_RESULTS)/5_route.sdc
	@if $(KIT_ORFS) FLOW_VARIANT=$(PROBE_SETUP_VARIANT) run RUN_SCRIPT=$(KITE_ROOT)/eco/probes/eco_setup_wires.tcl \
	    RUN_LOG_NAME_STEM=5_8_probe_setup KITE_ECO_RESULTS=$(KIT_ECO_RESULTS) \
	    KITE_SETUP_MARGIN=30 KITE_HOLD_FLOOR=2 > /dev/null 2>&1; then \
	  echo "probe-setup-wires: FAIL, eco_setup.tcl passed with wires destroyed"; exit 1; fi; \
	if [ -f $(PROBE_SETUP_RESULTS)/6_1_fill.odb ]; then \
	  echo "probe-setup-wires: FAIL, eco_setup.tcl wrote 6_1_fill.odb"; exit 1; fi; \
	grep -E '^probe:|nets with wires before|lost its wires' $(PROBE_SETUP_LOG) | cut -c1-300; \
	if grep -q 'lost its wires' $(PROBE_SETUP_LOG); then \
	  echo "probe-setup-wires: pass, the wire check stopped eco_setup.tcl"; \
	else echo "probe-setup-wires: FAIL, eco_setup.tcl stopped for another reason"; exit 1; fi
