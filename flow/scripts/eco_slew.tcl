# ------------------------------------------------------------------------------
# eco_slew.tcl  Closing slew ECO on the routed block, as a scripted stage
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk eco-slew' through ORFS's 'run' target in the
# variant FLOW_VARIANT_slew. Its 5_route.odb and .sdc are copies of the
# threshold-voltage ECO's 6_1_fill.odb and .sdc (FLOW_VARIANT_vt); that
# variant's extracted 6_final.spef gives the parasitics of every unchanged
# net at both corners.
#
# The whole sign-off run of place-base7 found 40 pins at SS over the slew
# limit of 0.32 ns (worst 0.339 ns), all of them loads of two long nets in
# the movers, driven by repair buffers of placement: u_tx_path/u_tx_mover/
# place27500 (BUFx10, 83 loads) and u_rx_mover/place28286 (BUFx5, 53 loads).
# Swapping the two drivers to SLVT took the worst pin from 346.4 to 343.8 ps
# only, so the slew comes from the wires, and the nets need splitting.
#
# A round: remove the fill, start incremental global routing, repair slew
# and capacitance with the extracted parasitics and scan_mode free, legalize
# the new and resized cells with every other cell locked, move other cells
# out of the tunnel columns, destroy the wires of each net whose pins were
# added or moved and of the signal nets of cells beside them, end
# incremental global routing and write 5_4_eco_grt.odb. eco_route.tcl then
# routes it in a session of its own, keeping the wires of the other nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(KITE_ROOT)/eco/eco_common.tcl

set spef  $::env(KITE_BASE_RESULTS)/6_final.spef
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

# Slew is judged with scan_mode free, as sign-off's electrical check counts
# each pin in every mode
unset_case_analysis [get_ports scan_mode]
eco_report "before"
report_check_types -max_slew -max_capacitance -violators -max_count 10
set_case_analysis 0 [get_ports scan_mode]

set before [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion

# New nets are estimated from placement until they are extracted again; the
# margin covers that estimate
unset_case_analysis [get_ports scan_mode]
repair_design -verbose -slew_margin $::env(KITE_SLEW_MARGIN) -cap_margin $::env(KITE_SLEW_MARGIN)
eco_report "repaired"
report_check_types -max_slew -max_capacitance -violators -max_count 10
set_case_analysis 0 [get_ports scan_mode]
eco_report "repaired, mode held"

# Only new and resized cells may move in legalization
set changed [eco_changed $block $before]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] tunnel_clear.tcl]
kite_tunnel_clear

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    puts "eco_slew: added $name [[$inst getMaster] getName] at [$inst getLocation]"
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco_slew: resized $name $master -> [[$inst getMaster] getName]"
  }
  incr moved [expr {$location ne [$inst getLocation]}]
}
puts "eco_slew: $added cells added, $resized resized, $moved moved"
if {$added + $resized == 0} {
  error "eco_slew: the repair changed nothing"
}

eco_release_nets $block [dict values [eco_changed $block $before]] eco_slew
global_route -end_incremental -allow_congestion

# Detailed routing runs in a session of its own (eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
