# ----------------------------------------------------------------------------
# layout.mk  Scan shift and layout target checks
# ----------------------------------------------------------------------------

RESULTS ?= build/flow/results/asap7/kite_dma/base_skew
ODB     ?= $(RESULTS)/6_final.odb
NETLIST ?= $(RESULTS)/6_final.v
SPEF    ?= $(wildcard $(basename $(ODB)).spef)
WORK    ?= build/checks_layout
REPORTS ?= build/checks

# The scan stitcher runs once, in the clock tree stage of the first variant;
# every ECO variant keeps its chains. Its database and log are the reference
# of the chain order and length checks.
STITCHED_ODB ?= build/flow/results/asap7/kite_dma/base/4_1_cts.odb
STITCH_LOG   ?= build/flow/logs/asap7/kite_dma/base/4_1_cts.log

# The constraints as handed off with the views
FUNC_SDC  ?= flow/constraints/kite_dma_func.sdc
SHIFT_SDC ?= flow/constraints/kite_dma_shift.sdc

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: checks-layout check-scan-shift probe-scan-order check-layout-targets check-floorplan \
        check-endpoints probe-endpoints

checks-layout:
	@failed=0; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-scan-shift || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-layout-targets || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-floorplan || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-endpoints || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The netlist of the stitcher's database, written again on each run
define STITCHED_NETLIST
if [ -f $(STITCHED_ODB) ]; then \
	  echo "read_db $(STITCHED_ODB)" > $(WORK)/write_stitched.tcl; \
	  echo "write_verilog $(WORK)/stitched.v" >> $(WORK)/write_stitched.tcl; \
	  openroad -exit -no_init -threads 2 $(WORK)/write_stitched.tcl > $(WORK)/write_stitched.log 2>&1; \
	else rm -f $(WORK)/stitched.v; fi
endef

# A netlist that the flow did not write is written from the database
check-scan-shift:
	@mkdir -p $(WORK) $(REPORTS)
	@if [ ! -f $(NETLIST) ] && [ -f $(ODB) ]; then \
	  echo "read_db $(ODB)" > $(WORK)/write_netlist.tcl; \
	  echo "write_verilog $(NETLIST)" >> $(WORK)/write_netlist.tcl; \
	  openroad -exit -no_init -threads 2 $(WORK)/write_netlist.tcl > $(WORK)/write_netlist.log 2>&1; \
	fi
	@$(STITCHED_NETLIST)
	python3 scripts/checks/scan_shift.py --netlist $(NETLIST) --work $(WORK)/scan \
	  --stitched $(WORK)/stitched.v --stitch-log $(STITCH_LOG) \
	  --report $(REPORTS)/scan_shift.txt --threads 2 $(SCAN_FLAGS)

# Fault test of the chain order check: the final netlist with chains 0 and 1
# trading a segment of ten flops (checks/probes/scan_segment_swap.py). The check must
# fail on scan_chain_order; the shift simulation runs too, to show whether
# it alone would have seen the change. Then the length check is given the
# stitcher's log with chain 3 one flop shorter and must fail on it.
probe-scan-order:
	@mkdir -p $(WORK)/probe_scan $(REPORTS)
	@$(STITCHED_NETLIST)
	python3 checks/probes/scan_segment_swap.py --netlist $(NETLIST) --out $(WORK)/probe_scan/bad.v \
	  --work $(WORK)/probe_scan
	@if python3 scripts/checks/scan_shift.py --netlist $(WORK)/probe_scan/bad.v --work $(WORK)/probe_scan/scan \
	  --stitched $(WORK)/stitched.v --stitch-log $(STITCH_LOG) \
	  --report $(REPORTS)/probe_scan_order.txt --threads 2 $(SCAN_FLAGS) > /dev/null; then \
	  cat $(REPORTS)/probe_scan_order.txt; echo "probe: the check passed a netlist with traded chain segments"; exit 1; \
	fi; cat $(REPORTS)/probe_scan_order.txt; \
	grep -q '^CHECK scan_chain_order FAIL' $(REPORTS)/probe_scan_order.txt || \
	  { echo "probe: the check failed, but not on the chain order"; exit 1; }; \
	echo "probe: the chain order check failed on the bad input, as it must"
	sed 's/Scan chain  3:  1737 flops/Scan chain  3:  1736 flops/' $(STITCH_LOG) > $(WORK)/probe_scan/stitch_bad.log
	@if cmp -s $(STITCH_LOG) $(WORK)/probe_scan/stitch_bad.log; then \
	  echo "probe: the stitcher log has no line of chain 3 with 1737 flops to change"; exit 1; fi
	@python3 scripts/checks/scan_shift.py --netlist $(NETLIST) --work $(WORK)/probe_scan/scan \
	  --stitched $(WORK)/stitched.v --stitch-log $(WORK)/probe_scan/stitch_bad.log --no-shift \
	  --report $(REPORTS)/probe_scan_lengths.txt --threads 2 > /dev/null; \
	grep '^CHECK' $(REPORTS)/probe_scan_lengths.txt; \
	grep -q '^CHECK scan_chain_lengths FAIL chain 3 1737 (stitcher 1736)$$' $(REPORTS)/probe_scan_lengths.txt || \
	  { echo "probe: the length check did not fail on chain 3"; exit 1; }; \
	echo "probe: the chain length check failed on the bad log, as it must"

# ----------------------------------------------------------------------------
# Utilization, SLVT share, clock skew and insertion
# ----------------------------------------------------------------------------

check-layout-targets:
	@mkdir -p $(WORK) $(REPORTS)
	KITE_ODB=$(ODB) KITE_SPEF=$(SPEF) KITE_REPORT=$(REPORTS)/layout_targets.txt \
	  $(if $(UTILIZATION_LIMIT),KITE_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT)) \
	  $(if $(SLVT_LIMIT),KITE_SLVT_LIMIT=$(SLVT_LIMIT)) \
	  openroad -exit -no_init -threads 2 scripts/checks/layout_targets.tcl \
	  > $(WORK)/layout_targets.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|CHECK) ' $(WORK)/layout_targets.log || tail -20 $(WORK)/layout_targets.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan, tunnel columns and scan targets on the routed block
# ----------------------------------------------------------------------------

check-floorplan:
	@mkdir -p $(WORK) $(REPORTS)
	python3 scripts/check_floorplan.py $(ODB) > $(REPORTS)/floorplan.txt 2>&1; \
	status=$$?; grep -v ORD-0039 $(REPORTS)/floorplan.txt; exit $$status

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers in both modes
# ----------------------------------------------------------------------------

# One OpenROAD session a mode, each reading one SDC. A session that ends
# without its CHECK line fails the mode.
define MODE_ENDPOINTS
KITE_ODB=$(ODB) KITE_SDC=$(2) KITE_MODE=$(1) KITE_REPORT=$(3)/endpoints_$(1).txt \
	  openroad -exit -no_init -threads 2 scripts/checks/mode_endpoints.tcl > $(3)/endpoints_$(1).log 2>&1 \
	  || status=1; \
	grep -q '^CHECK endpoints_$(1) ' $(3)/endpoints_$(1).txt 2>/dev/null || { status=1; \
	  echo "CHECK endpoints_$(1) FAIL no result, see $(3)/endpoints_$(1).log" > $(3)/endpoints_$(1).txt; }
endef

check-endpoints:
	@mkdir -p $(WORK) $(REPORTS)
	@status=0; rm -f $(WORK)/endpoints_*.txt; \
	$(call MODE_ENDPOINTS,func,$(FUNC_SDC),$(WORK)); \
	$(call MODE_ENDPOINTS,shift,$(SHIFT_SDC),$(WORK)); \
	cat $(WORK)/endpoints_func.txt $(WORK)/endpoints_shift.txt > $(REPORTS)/endpoints.txt; \
	cat $(REPORTS)/endpoints.txt; \
	exit $$status

# Fault test: the shift constraints with scan_en held at 1, which stops the
# clock at every clock gate in OpenSTA. The check must fail in shift mode
# with unclocked register clock pins.
probe-endpoints:
	@mkdir -p $(WORK)/probe_endpoints $(REPORTS)
	@cp $(SHIFT_SDC) $(WORK)/probe_endpoints/shift_held.sdc
	@echo 'set_case_analysis 1 [get_ports scan_en]' >> $(WORK)/probe_endpoints/shift_held.sdc
	@status=0; rm -f $(WORK)/probe_endpoints/endpoints_*.txt; \
	$(call MODE_ENDPOINTS,shift,$(WORK)/probe_endpoints/shift_held.sdc,$(WORK)/probe_endpoints); \
	cp $(WORK)/probe_endpoints/endpoints_shift.txt $(REPORTS)/probe_endpoints.txt; \
	cat $(REPORTS)/probe_endpoints.txt; \
	if [ $$status -eq 0 ]; then echo "probe: the check passed the shift constraints with scan_en held"; exit 1; fi; \
	grep -Eq '^CHECK endpoints_shift FAIL [0-9]+ unconstrained endpoints \([0-9]+ scan enable pins\), [1-9][0-9]* of' $(REPORTS)/probe_endpoints.txt || \
	  { echo "probe: the check failed, but not on unclocked register clock pins"; exit 1; }; \
	echo "probe: the endpoint check failed with scan_en held, as it must"
