# ------------------------------------------------------------------------------
# eco_vt.tcl  Closing setup ECO on the routed block by threshold-voltage swaps
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk eco-vt' through ORFS's 'run' target in the
# variant FLOW_VARIANT_vt. Its 5_route.odb and .sdc are copies of the base
# variant's 6_1_fill.odb and .sdc; the base variant's extracted 6_final.spef
# gives the parasitics of every net at both corners.
#
# The routed run place-base7 missed setup by 11.4 ps at SS on a few
# endpoints in the project's final report, after its repairs after global
# routing had met a 35 ps margin with the estimates of the global routes.
# Each cell of the kit has its L, R and SL flavours on one footprint with the
# same pins, so swapping a cell to a faster flavour changes no placement and
# no pin. The swaps do not keep the wires, though: ending the incremental
# global routing opened around them took the detailed wires of the 68 nets on
# the 23 swapped cells of run place-base7 (found after sign-off's lvs group
# failed on the same effect in the first run of eco_skew.tcl). The detailed
# route of the slew ECO that follows (eco_slew.tcl, eco_route.tcl) routes
# those nets again; this variant alone is not routed. Only swaps are allowed
# here; sizing, buffering, pin swaps, cloning
# and buffer removal all change the layout and are switched off. The script
# fails if any instance was added, removed, moved or given another footprint,
# or if any net was added or removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set spef $::env(KITE_BASE_RESULTS)/6_final.spef
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# SLVT flops and latches are banned by the kit update (block specification,
# section 11), so none is made here
set_dont_use [get_lib_cells -quiet {*DFF*_SL *DHL*_SL *DLL*_SL *SDF*_SL *ICG*_SL}]

proc kite_vt_figures {label} {
  puts "eco_vt: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco_vt: setup violators [sta::endpoint_violation_count max],\
    hold violators [sta::endpoint_violation_count min]"
}

# Masters, footprints and locations before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getLocation] [$inst getOrient]]
}
set net_count [llength [$block getNets]]

kite_vt_figures "before the swaps"
# A master swap calls the global router's callback, which crashed with no
# global routing loaded (signal 11 in grt::GlobalRouter::addDirtyNet, first
# run of this script), so incremental global routing is opened around the
# swaps as in eco_hold.tcl. It changes only the global routes, not the wires.
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(KITE_SETUP_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
global_route -end_incremental -allow_congestion
kite_vt_figures "after the swaps"

set swapped 0
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend bad "$name added"
    continue
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] old_master width height location orient
  if {$width != [$master getWidth] || $height != [$master getHeight] ||
      $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend bad "$name moved or resized ($old_master -> [$master getName])"
  }
  if {$old_master ne [$master getName]} {
    incr swapped
    puts "eco_vt: $name $old_master -> [$master getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend bad "instance count [dict size $before] -> [llength [$block getInsts]]"
}
if {[llength [$block getNets]] != $net_count} {
  lappend bad "net count $net_count -> [llength [$block getNets]]"
}
if {[llength $bad]} {
  error "eco_vt: the swaps changed the layout: [join [lrange $bad 0 19] {; }]"
}
puts "eco_vt: $swapped cells swapped to another threshold voltage, no cell moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
