# ------------------------------------------------------------------------------
# eco_hold.tcl  Closing repairs on the routed, filled block, as a scripted stage
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk eco-hold' through ORFS's 'run' target in the
# variant FLOW_VARIANT_hold. Its 5_route.odb and .sdc are copies of the base
# variant's 6_1_fill.odb and .sdc; the base variant's extracted 6_final.spef
# gives the parasitics of every unchanged net at both corners.
#
# A round: remove the fill, start incremental global routing, put a buffer
# between each port and the logic where synthesis left none, repair slew and
# capacitance with the mode inputs free, repair setup and then hold with the
# extracted parasitics, legalize the new and resized cells with every other cell
# locked, move other cells out of the tunnel columns, destroy the wires of
# each net whose pins were added or moved, end incremental global routing and
# write 5_4_eco_grt.odb. eco_route.tcl then routes it in a session of its own,
# fills, connects the supplies, and writes 6_1_fill.odb and .sdc for ORFS's
# final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set spef $::env(KITE_BASE_RESULTS)/6_final.spef
set margin $::env(KITE_HOLD_MARGIN)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "eco_hold: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "eco_hold: hold violators [sta::endpoint_violation_count min]"

# Record each instance's master and location, to find what repair and
# legalization change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routing layers and adjustment of the global-route stage. On the
# routed block the incremental router reports congestion where the wires of
# detailed routing already fill gcells (GRT-0116); the detailed router
# resolves that locally, so congestion is allowed here.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion

# Early clock leaves get a delay buffer until each clock's registers lie
# within its skew limit less 8 ps at SS with the extracted parasitics. In a
# trial of this script on the routed place-base5 (runs/eco_trials.rst) six
# rounds took the late dma_clk arrivals from a 69.5 to a 49.3 ps spread with
# 1,315 buffers and link_clk from 63.7 to 42.8 ps with 38; each round also
# speeds up the other leaves of a delayed leaf's parent net a little.
source [file join [file dirname [info script]] skew_balance.tcl]
kite_skew_balance dma_clk  55 8 BUFx2_ASAP7_75t_L 6
kite_skew_balance link_clk 50 8 BUFx2_ASAP7_75t_L 6

source [file join [file dirname [info script]] port_buffers.tcl]

# scan_mode is constant in each mode (the flow's SDC holds it at 0), so the
# flow's repair left its net unbuffered across the die: 0.80 ns of slew at
# SS on the reset bypass muxes. Repair slew and capacitance with it free,
# then hold it again as the flow's SDC does.
# The margins cover the estimate of repaired nets until they are extracted
# again; without them, run place-base5 left 462 pins over the slew limit.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup with the extracted parasitics missed by up to 38.9 ps at SS on the
# tx_data outputs in run place-base5, whose select flop fans out to all 256
# output muxes, where the global-route estimate had +0.1 ps. A margin
# covers the estimate of the repaired nets until they are extracted again.
repair_timing -setup -setup_margin $::env(KITE_SETUP_MARGIN) -verbose

repair_timing -hold -hold_margin $margin -verbose

puts "eco_hold: after repair, before legalization and routing"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "eco_hold: hold violators [sta::endpoint_violation_count min]"

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalization can push cells into the tunnel columns, and the routed block
# can have some there already. They move out, with every other cell held,
# and their nets are routed again below.
source [file join [file dirname [info script]] tunnel_clear.tcl]
kite_tunnel_clear

# Nets whose pins were added, resized or moved lose their wires
set touched [dict create]
set new_count 0
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed_count
  } else {
    incr new_count
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
# The router found no access point on a pin beside a new cell whose net
# kept its old wires (DRT-1231 on u_xlate/u_plru/tree_q[556]/SE, run
# place-base4). The signal nets of every cell within 0.5 um of a new or
# changed cell are routed again too.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bin 5000
set halo 500
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbour_nets 0
foreach changed $changed_boxes {
  lassign $changed x0 y0 x1 y1
  set x0 [expr {$x0 - $halo}]
  set y0 [expr {$y0 - $halo}]
  set x1 [expr {$x1 + $halo}]
  set y1 [expr {$y1 + $halo}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach inst [dict get $bins "$bx,$by"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
          }
          if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
}
puts "eco_hold: $neighbour_nets nets of neighbouring cells routed again"

# Pins that the router reported without an access point (DRT-1231) in an
# earlier round (place-base4, then place-base5 after 30 minutes of routing),
# though nothing beside them changed: their nets are routed
# again too, as the router then finds access afresh.
set access_pins {
  {u_xlate/u_plru/tree_q\[556\]$_DFFE_PP_}                 SE
  {u_tx_path/u_tx_mover/u_realign/spare_row_q\[239\]$_DFFE_PP_} SE
}
foreach {inst_name pin_name} $access_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_hold: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  dict set touched [$net getName] $net
  puts "eco_hold: net [$net getName] of $inst_name/$pin_name routed again"
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_hold: $new_count new cells, $changed_count resized or moved,\
  [dict size $touched] nets touched, $destroyed wires destroyed"

# A trial of the repairs alone stops here
if {[info exists ::env(KITE_ECO_TRIAL)]} {
  puts "eco_hold: trial, stopped before routing"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_trial.odb
  exit
}

global_route -end_incremental -allow_congestion

# Detailed routing runs in a session of its own (eco_route.tcl): with the
# timing session and both corners' parasitics still loaded, the router of
# run place-base6 held 38 GB resident and 35 GB in swap, and each of its
# rounds took over an hour.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
