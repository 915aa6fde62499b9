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

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: checks-layout check-scan-shift probe-scan-order check-layout-targets check-floorplan

checks-layout:
	@failed=0; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-scan-shift || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-layout-targets || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-floorplan || failed=1; \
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
