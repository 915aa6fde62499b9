# ------------------------------------------------------------------------------
# config.mk  ORFS design configuration of Kite-DMA
# ------------------------------------------------------------------------------

KITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KITE_FLOW := $(KITE_ROOT)/flow
export KITE_ROOT

export PLATFORM    = asap7
export DESIGN_NAME = kite_dma

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

# The RTL list is the one in design.json; flow.mk may pass KITE_RTL_FILES instead
ifeq ($(strip $(KITE_RTL_FILES)),)
  KITE_RTL_FILES := $(shell cd $(KITE_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ifeq ($(strip $(KITE_RTL_FILES)),)
  KITE_RTL_FILES := $(wildcard $(KITE_ROOT)/rtl/*.sv)
endif
export VERILOG_FILES = $(foreach file,$(KITE_RTL_FILES),$(if $(filter /%,$(file)),$(file),$(KITE_ROOT)/$(file)))
export SDC_FILE         = $(KITE_FLOW)/constraints/kite_dma_func.sdc
export KITE_CONSTRAINTS = $(KITE_FLOW)/constraints

# The flow leaves scan_en free, so it is buffered and the shift paths get hold
# repair. Sign-off holds it by case analysis in each mode.
export KITE_SCAN_FREE = 1

KITE_MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(KITE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KITE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Setup at SS and hold at FF in every session; the macros have one typical view for both
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Units keep their names in the netlist, so cells can be counted and found by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slow at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core 340.02 x 170.1 um (6297 sites by 630 rows), 1.08 um inside the die
export DIE_AREA  = 0 0 342.18 172.26
export CORE_AREA = 1.08 1.08 341.1 171.18

# Signals on M2 to M7, supply only on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins from the pin file, so the flow's own pin placer is skipped
export FOOTPRINT_TCL = $(KITE_FLOW)/scripts/place_pins.tcl
export KITE_PIN_FILE = $(KITE_FLOW)/pins/kite_dma_pins.csv

# Scan flops replace plain flops right after the floorplan. Synchronizer
# flops keep their plain flops, so no chain passes through a first stage.
export POST_FLOORPLAN_TCL = $(KITE_FLOW)/scripts/scan_replace.tcl
export KITE_SCAN_EXCLUDE  = kite_sync2 kite_reset_sync

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL  = $(KITE_FLOW)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(KITE_FLOW)/scripts/macro_blockages.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export POST_TAPCELL_TCL = $(KITE_FLOW)/scripts/tunnel_place.tcl
export PDN_TCL          = $(KITE_FLOW)/scripts/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(KITE_FLOW)/scripts/global_place_post.tcl

# Cells that the resizer put into the tunnel columns move out again
export PRE_DETAIL_PLACE_TCL  = $(KITE_FLOW)/scripts/tunnel_fence.tcl
export POST_DETAIL_PLACE_TCL = $(KITE_FLOW)/scripts/place_post.tcl

# The placement improver after legalization took the detailed placement
# stage from under one minute to five in run place-base3, and runs from
# place-base4 on are made without it.
export ENABLE_DPO = 0
export KITE_SCAN_CHAINS      = 19

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built by cts_pre.tcl and cts_post.tcl around the stock builder.
# Timing is repaired in cts_post.tcl, after the SDC is read again with the
# tree in place, so the flow's own repair after the tree is skipped.
export PRE_CTS_TCL            = $(KITE_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(KITE_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clusters of at most 12 sinks within 20 um and buffers every 30 um took the
# dma_clk arrival spread at placement from 104 ps to 86 ps against clusters
# of 20 within 30 um and buffers every 60 um, with the routed clock RC of
# cts_pre.tcl (runs/clock_tree_trials.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
                  -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
                  -distance_between_buffers 30

# Hold is repaired at both corners with a margin for the sign-off extraction
export HOLD_SLACK_MARGIN = 15

# Slew and capacitance are repaired with a margin for the extracted wires:
# run place-base5, repaired without one, had 462 data pins over the 0.32 ns
# slew limit at SS after extraction (worst 0.414 ns, mostly the realign
# select nets of u_tx_path and the scan enable nets of u_rx_mover/u_retire).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4

# The detailed router works on gcells of 1.14 um, twice global routing's,
# so that the margins of its windows hold fewer shapes (drt_pre.tcl,
# drt_gcells.tcl; ECO routes set the same in drt_retry.tcl).
export PRE_DETAIL_ROUTE_TCL = $(KITE_FLOW)/scripts/drt_pre.tcl
export KITE_DRT_GCELL       = 1.14
export PRE_GLOBAL_ROUTE_TCL  = $(KITE_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(KITE_FLOW)/scripts/grt_post.tcl

# Early clock leaves are delayed a branch at a time (skew_balance.tcl). Leaf
# by leaf, each round's global route moved the latest leaves, and dma_clk
# ended at 77.1 ps of spread after 8,777 delay buffers in six rounds.
export KITE_SKEW_SUBTREES = 1

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(KITE_FLOW)/scripts/final_pre.tcl
export SKIP_REPORT_METRICS  = 1

# The register file macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
