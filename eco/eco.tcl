# ------------------------------------------------------------------------------
# eco.tcl  Kit-update ECO on the frozen routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_frozen.odb 5_route.sdc
source [file join [file dirname [info script]] eco_common.tcl]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set banned  [eco_read_banned $::env(KIT_DONT_USE_FILE)]
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# Unchanged nets keep the parasitics extracted with the raised rules. With
# est::set_parasitics_src detailed_routing here, repair_design stopped on a
# net that the ECO had not touched, whose stored guides reach one of its
# three pins (RSZ-0074), so the source is left to the resizer as in the
# closing hold ECO.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_0_frozen.spef
}
eco_report "start"

set frozen [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Swap banned cells in place
# ------------------------------------------------------------------------------

set swaps [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} {
    continue
  }
  if {![dict exists $swaps $name]} {
    dict set swaps $name [list [eco_replacement $name $banned] 0]
  }
  lassign [dict get $swaps $name] target count
  if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
    error "eco: [$inst getName] cannot take $target"
  }
  dict set swaps $name [list $target [incr count]]
}
set swapped 0
dict for {name entry} $swaps {
  lassign $entry target count
  puts [format "eco: swap %-28s -> %-28s %6d" $name $target $count]
  incr swapped $count
}
puts "eco: $swapped cells swapped"
if {[eco_count_banned $block $banned "after the swap:"]} {
  error "eco: banned cells remain after the swap"
}
eco_report "swapped"

# The pins of the wider inverters lie elsewhere, but a master swap does not
# mark their nets for the incremental router. Each pin of a cell of another
# footprint is connected again, so those nets get global routes before the
# repairs.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $frozen $name] master
  if {$master eq [[$inst getMaster] getName] ||
      [eco_footprint [$db findMaster $master]] eq [eco_footprint [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental -allow_congestion
global_route -start_incremental -allow_congestion
orfs_write_db $results/5_1_eco_swap.odb

# ------------------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------------------

# scan_mode is held by case analysis, and the resizer leaves such a net
# alone, so slew and capacitance are repaired with it free
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]

# Buffers of the frozen block stay, so no frozen cell is removed
repair_timing -setup -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(KITE_HOLD_MARGIN) -verbose

if {[eco_count_banned $block $banned "after repair:"]} {
  error "eco: the repairs brought banned cells back"
}
eco_report "repaired"
orfs_write_db $results/5_2_eco_repair.odb

# ------------------------------------------------------------------------------
# Legalize with unchanged cells locked
# ------------------------------------------------------------------------------

# Macros and tunnel flops are FIRM from the floorplan. Every other cell that
# keeps its frozen place and footprint is locked as well, so only resized,
# wider and new cells can move.
set changed [eco_changed $block $frozen]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(KITE_ROOT)/flow/scripts/tunnel_fence.tcl
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
kite_tunnel_clear
orfs_write_db $results/5_3_eco_place.odb

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    incr added
    continue
  }
  lassign [dict get $frozen $name] master location
  incr resized [expr {$master ne [[$inst getMaster] getName]}]
  incr moved [expr {$location ne [$inst getLocation]}]
}
puts "eco: $added cells added, $resized frozen cells with another master, $moved frozen cells moved"

# ------------------------------------------------------------------------------
# Route what changed
# ------------------------------------------------------------------------------

# Every net of a changed cell loses its wires, and so does every signal net
# of a cell within 0.5 um of one (eco_release_nets)
set changed [dict values [eco_changed $block $frozen]]
eco_release_nets $block $changed eco

global_route -end_incremental -allow_congestion
orfs_write_db $results/5_4_eco_grt.odb

# Detailed routing, antenna repair and fill run in a session of their own
# (flow/scripts/eco_route.tcl), as the closing ECO's do: with the timing
# session and both corners' parasitics still loaded, the router of run
# place-base6 held 38 GB resident and 35 GB in swap.
