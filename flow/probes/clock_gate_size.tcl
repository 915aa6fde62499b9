# ------------------------------------------------------------------------------
# clock_gate_size.tcl  Slowest clock pins of a routed block, and larger gates tried in memory
# ------------------------------------------------------------------------------
# Run by ORFS (make ... run RUN_SCRIPT=...) with KITE_ODB (a routed database
# with its .sdc beside it) and KITE_SPEF (its extraction, read for both
# corners). Reports the register clock pins whose slew at SS lies within
# KITE_WINDOW ps (default 6) of the worst, with each pin's leaf net, driver
# and fanout; then, for each clock gate (ICG*) that drives such a leaf, the
# worst slew of the leaf with the gate's larger sizes of the same flavour,
# and the setup and hold slack and each clock's late spread with each size.
# Every swap is undone; nothing is written. The placement and wires are the
# database's, so a larger gate's own pins and width are not in the figures.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KITE_ODB) [file rootname $::env(KITE_ODB)].sdc
source $::env(KITE_ROOT)/flow/scripts/skew_balance.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KITE_SPEF)
}
set window 6.0
if {[info exists ::env(KITE_WINDOW)]} {
  set window $::env(KITE_WINDOW)
}

proc probe_worst_slack {min_max} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return [expr {$worst * 1e12}]
}

proc probe_leaf_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc probe_spreads {} {
  set text ""
  foreach clock_name {dma_clk link_clk} {
    lassign [kite_clock_spread $clock_name] earliest latest
    append text [format " %s %.1f" $clock_name [expr {$latest - $earliest}]]
  }
  return $text
}

set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list $pin [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set worst [lindex $slews 0 1]
puts [format "clock_gate_size: %d register clock pins, worst %.1f ps at SS" [llength $slews] $worst]
set gates [dict create]
set shown 0
foreach entry $slews {
  lassign $entry pin slew
  if {$slew < $worst - $window} {
    break
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  incr shown
  puts [format "clock_gate_size: pin %s %.1f ps leaf %s driver %s %s fanout %d" [get_full_name $pin] $slew \
    [$net getName] [$driver getName] $master [llength [$net getITerms]]]
  if {[string match ICG* $master]} {
    dict set gates [$driver getName] [get_nets -of_objects $pin]
  }
}
puts "clock_gate_size: $shown pins within $window ps of the worst"
puts [format "clock_gate_size: as built setup %.1f hold %.1f spread%s" \
  [probe_worst_slack max] [probe_worst_slack min] [probe_spreads]]

dict for {name sta_net} $gates {
  set inst [get_cells $name]
  set old [get_property $inst ref_name]
  if {![regexp {^ICGx(\d+)_ASAP7_75t_(R|L|SL)$} $old -> size flavour]} {
    puts "clock_gate_size: $name $old not sized here"
    continue
  }
  puts [format "clock_gate_size: %s %s leaf slew %.1f ps" $name $old [probe_leaf_slew $sta_net]]
  foreach larger {4 5} {
    if {$larger <= $size} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */ICGx${larger}_ASAP7_75t_$flavour] 0]
    if {$cell eq ""} {
      continue
    }
    replace_cell $inst $cell
    puts [format "clock_gate_size: %s ICGx%d_%s leaf slew %.1f ps setup %.1f hold %.1f spread%s" $name $larger \
      $flavour [probe_leaf_slew $sta_net] [probe_worst_slack max] [probe_worst_slack min] [probe_spreads]]
  }
  replace_cell $inst [lindex [get_lib_cells */$old] 0]
}
