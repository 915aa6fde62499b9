# ------------------------------------------------------------------------------
# config_lp.mk  ORFS configuration of the clock-gated block
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

# The kit update: raised M2 to M5 capacitance for estimates and extraction
export KITE_KIT_DIR          = $(KITE_ROOT)/build/kit
export LAYER_PARASITICS_FILE = $(KITE_KIT_DIR)/setRC.tcl
export KITE_CLOCK_WIRE_RC    = $(KITE_KIT_DIR)/clock_wire_rc.tcl
export RCX_RULES             = $(KITE_KIT_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT        = $(KITE_FLOW)/scripts/synth_lp.tcl
export KITE_GATE_CELL      = ICGx1_ASAP7_75t_L
export KITE_GATE_MIN_FLOPS = 8
export KITE_GATE_EXCLUDE   = kite_sync2 kite_reset_sync kite_reset_stage kite_passthrough

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(KITE_FLOW)/scripts/clock_gate_test.tcl

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------

export KITE_M7_PITCH = 4.8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each clock gate drives one leaf cluster (gate_clusters.tcl)
export KITE_GATE_CLUSTER_FLOPS = 12
export KITE_GATE_CLUSTER_UM    = 20
export KITE_GATE_CLUSTER_CELL  = ICGx3_ASAP7_75t_L

# The builder puts the gates on a tree of their own, as it does macros; as
# leaves, they are clustered like the registers
export CTS_ARGS += -macro_clustering_size 12 -macro_clustering_max_diameter 20

# The macros need 50 ps of hold on every input, which took 4,070 hold
# buffers at the release 1.0 tree stage, nearly all for FF. Their clock
# buffers hang three tree levels above the leaf of their nearest flop.
export KITE_MACRO_CLOCK_LEVELS = 3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Early clock leaves are delayed a branch at a time (skew_balance.tcl): the
# leaf-by-leaf balancing of release 1.0 put a delay buffer on 3,342 of the
# 3,962 dma_clk leaves in its first round here, since the latest leaves sit
# behind long-wire repeaters at the south centre and the west edge.
export KITE_SKEW_SUBTREES = 1

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------

# The platform's configuration sets RCX_RULES after this file is read, so
# without the override the final report and its SPEF were extracted with the
# stock rules: on run lp_build2 every capacitance of 6_final.spef was about
# 10% below sign-off's extraction with the generated rules, and the final
# report read +22.9 ps of setup where sign-off read -6.5 ps on the same path.
override export RCX_RULES = $(KITE_KIT_DIR)/rcx_patterns.rules
