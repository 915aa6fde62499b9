# ----------------------------------------------------------------------------
# layout.mk  Scan shift and layout target checks
# ----------------------------------------------------------------------------

RESULTS ?= build/flow/results/asap7/kite_dma/base_skew
ODB     ?= $(RESULTS)/6_final.odb
NETLIST ?= $(RESULTS)/6_final.v
SPEF    ?= $(wildcard $(basename $(ODB)).spef)
WORK    ?= build/checks_layout
REPORTS ?= build/checks

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: checks-layout check-scan-shift check-layout-targets check-floorplan

checks-layout:
	@failed=0; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-scan-shift || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-layout-targets || failed=1; \
	$(MAKE) -f checks/layout.mk --no-print-directory check-floorplan || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# A netlist that the flow did not write is written from the database
check-scan-shift:
	@mkdir -p $(WORK) $(REPORTS)
	@if [ ! -f $(NETLIST) ] && [ -f $(ODB) ]; then \
	  echo "read_db $(ODB)" > $(WORK)/write_netlist.tcl; \
	  echo "write_verilog $(NETLIST)" >> $(WORK)/write_netlist.tcl; \
	  openroad -exit -no_init -threads 2 $(WORK)/write_netlist.tcl > $(WORK)/write_netlist.log 2>&1; \
	fi
	python3 scripts/checks/scan_shift.py --netlist $(NETLIST) --work $(WORK)/scan \
	  --report $(REPORTS)/scan_shift.txt --threads 2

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
