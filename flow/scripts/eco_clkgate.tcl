# ------------------------------------------------------------------------------
# eco_clkgate.tcl  Clock pin slew ECO on the routed block by larger clock gates
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk eco-clkgate' through ORFS's 'run' target in
# the variant FLOW_VARIANT_eco_gate. Its 5_route.odb and .sdc are copies of
# the closing ECO's 6_1_fill.odb and .sdc; the closing ECO's 6_final.spef
# (generated extraction rules) gives the parasitics at both corners.
#
# The whole sign-off run of lp_eco (runs/lp_eco1.rst, section 6) read a
# clock slew of 60.017 ps at TT, against 60 ps, on a register clock pin of
# the leaf u_tx_path/u_tracker/_06597_, which the clock gate _12047_
# (ICGx3_ASAP7_75t_L) drives to 13 registers. A faster flavour of the
# gate's input buffer changed nothing (eco_clkslew.tcl), and an SLVT gate is
# banned. The probe flow/probes/clock_gate_size.tcl read the leaf at 82.0 ps
# at SS as built, 67.3 with ICGx4 and 59.7 with ICGx5 in the same wires; two
# more ICGx3 leaves of u_rx_mover/u_retire lay at 78.3 and 77.8 ps.
#
# Every clock gate that drives a register clock pin at KITE_CLKGATE_SLEW ps
# or more at SS (TT is not loaded in the flow; sign-off's 60.017 ps at TT
# was 82.0 here, a ratio of 0.73) takes the next larger size of its flavour
# whose leaf slew is at most KITE_CLKGATE_TARGET ps at SS, or the largest
# tried, kept only if it lowers the leaf's slew, keeps setup at least
# KITE_SETUP_MARGIN ps and hold met at both corners, and keeps each
# clock's late spread within its skew limit less 1.5 ps (with the 1.05
# derate). Then, as in eco_close.tcl: remove the fill, open incremental
# global routing, legalize the resized gates with every other cell locked,
# take the wires of the gates' nets and of the signal nets beside them,
# end incremental global routing, write 5_4_eco_grt.odb, and route every
# signal net again from its global route in this session, as eco_route.tcl
# does for the closing ECO. The first run of this stage kept every other
# wire, the clock nets' too (the closing ECO's full route had moved this
# leaf from 80.9 to 82.0 ps at SS); its first detailed routing pass logged
# DRT-1231 on u_xlate/u_walk/waiter_page_q[641]'s SE pin, a net that had
# kept its wires, 6 minutes in, at 47 GB with 15 GB in swap, as the closing
# ECO's three rounds on lp had, and the run was stopped there. The script fails if a cell other than the
# gates was added, removed, resized or moved, or if no gate was changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(KITE_ROOT)/eco/eco_common.tcl
source [file join [file dirname [info script]] tunnel_clear.tcl]
source [file join [file dirname [info script]] skew_balance.tcl]
source [file join [file dirname [info script]] drt_retry.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KITE_BASE_RESULTS)/6_final.spef
}
set threshold    $::env(KITE_CLKGATE_SLEW)
set target       $::env(KITE_CLKGATE_TARGET)
set setup_margin [expr {$::env(KITE_SETUP_MARGIN) * 1e-12}]

proc gate_worst_slack {min_max} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

proc gate_late_spread {clock_name} {
  lassign [kite_clock_spread $clock_name] earliest latest
  return [expr {$latest - $earliest}]
}

proc gate_leaf_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc gate_figures {label} {
  puts [format "eco_clkgate: %s setup %.1f ps, hold %.1f ps" $label \
    [expr {[gate_worst_slack max] * 1e12}] [expr {[gate_worst_slack min] * 1e12}]]
  foreach clock_name {dma_clk link_clk} {
    puts [format "eco_clkgate: %s %s late spread %.1f ps" $label $clock_name [gate_late_spread $clock_name]]
  }
}

proc gate_timing_ok {} {
  global setup_margin
  if {[gate_worst_slack max] < $setup_margin || [gate_worst_slack min] < 0} {
    return 0
  }
  foreach {clock_name limit} {dma_clk 55 link_clk 50} {
    if {[gate_late_spread $clock_name] > ($limit - 1.5) * 1.05} {
      return 0
    }
  }
  return 1
}

gate_figures "before"
# Incremental global routing opens before any change, so that it sees the
# resized gates' nets
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion
set before [eco_snapshot $block]
set net_count [llength [$block getNets]]

# Clock gates by the worst slew of the register clock pins they drive
set gates [dict create]
set pin_count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew < $threshold} {
    continue
  }
  incr pin_count
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  puts [format "eco_clkgate: %s %.1f ps at SS, leaf %s, driver %s %s" [get_full_name $pin] $slew \
    [$net getName] [$driver getName] $master]
  if {[string match ICG* $master]} {
    dict set gates [$driver getName] [get_nets -of_objects $pin]
  }
}
puts "eco_clkgate: $pin_count register clock pins at $threshold ps or more at SS, [dict size $gates] clock gates"

set resized 0
dict for {name sta_net} $gates {
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  if {![regexp {^ICGx(\d+)_ASAP7_75t_(R|L)$} $old -> size flavour]} {
    puts "eco_clkgate: $name $old has no larger size here"
    continue
  }
  set slew [gate_leaf_slew $sta_net]
  set best ""
  set best_slew $slew
  foreach larger {4 5} {
    if {$larger <= $size} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */ICGx${larger}_ASAP7_75t_$flavour] 0]
    if {$cell eq ""} {
      continue
    }
    replace_cell $inst $cell
    set new_slew [gate_leaf_slew $sta_net]
    set ok [gate_timing_ok]
    puts [format "eco_clkgate: %s ICGx%d_ASAP7_75t_%s leaf slew %.1f ps at SS, timing %s" \
      $name $larger $flavour $new_slew [expr {$ok ? "kept" : "missed"}]]
    if {$ok && $new_slew < $best_slew - 0.05} {
      set best $cell
      set best_slew $new_slew
      if {$new_slew <= $target} {
        break
      }
    }
  }
  if {$best eq ""} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    puts [format "eco_clkgate: %s %s kept (%.1f ps at SS)" $name $old $slew]
  } else {
    replace_cell $inst $best
    incr resized
    puts [format "eco_clkgate: %s %s -> %s, leaf slew %.1f -> %.1f ps at SS" $name $old \
      [get_full_name $best] $slew $best_slew]
  }
}
if {$resized == 0} {
  error "eco_clkgate: no clock gate was resized"
}
gate_figures "after $resized gates resized, old wires"

# Legalize the resized gates with every other cell locked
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
kite_tunnel_clear

set bad {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend bad "$name added"
    continue
  }
  lassign [dict get $before $name] master location
  set now [[$inst getMaster] getName]
  if {![dict exists $gates $name] && ($master ne $now || $location ne [$inst getLocation])} {
    lappend bad "$name changed ($master at $location -> $now at [$inst getLocation])"
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "eco_clkgate: %s moved by %.3f um" $name \
      [expr {([ord::dbu_to_microns [expr {abs($x1 - $x0)}]] + [ord::dbu_to_microns [expr {abs($y1 - $y0)}]])}]]
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend bad "instance count [dict size $before] -> [llength [$block getInsts]]"
}
if {[llength [$block getNets]] != $net_count} {
  lappend bad "net count $net_count -> [llength [$block getNets]]"
}
if {[llength $bad]} {
  error "eco_clkgate: cells other than the resized gates changed: [join [lrange $bad 0 19] {; }]"
}
puts "eco_clkgate: $resized clock gates resized, $moved cells moved, no other cell changed"

eco_release_nets $block [dict values [eco_changed $block $before]] eco_clkgate
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Detailed routing of every signal net from its global route
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_clkgate: wires of $destroyed signal nets destroyed, global routes kept"
set drc_report $::env(REPORTS_DIR)/5_9_clkgate_route_drc.rpt
kite_detailed_route $drc_report [file join $::env(LOG_DIR) 5_9_eco_clkgate.log]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_9_clkgate_antennas.log
if {![design_is_routed]} {
  error "eco_clkgate: the design has unrouted nets after detailed routing"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
