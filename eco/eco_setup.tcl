# ------------------------------------------------------------------------------
# eco_setup.tcl  Last setup misses of the kit-update ECO by threshold-voltage swaps
# ------------------------------------------------------------------------------
# Run by 'make -f eco/eco.mk eco-setup' through ORFS's 'run' target in the
# variant eco_setup. Its 5_route.odb and .sdc are copies of the ECO's
# 6_1_fill.odb and .sdc; the ECO's 6_final.spef, extracted with the raised
# rules, gives the parasitics of every net at both corners.
#
# The kit-update ECO repairs setup with estimates on the nets that it
# changed and extracted parasitics on the others, without margin, so the
# routed and extracted ECO block can miss setup by a few picoseconds. Each
# cell of the kit has its R, L and SL flavours on one footprint with the same
# pins, so a swap to a faster flavour moves no cell, pin or wire. The swaps
# are made with replace_cell and no global routing loaded: with incremental
# global routing open around them (flow/scripts/eco_vt.tcl), ending it took
# the wires of every net on the swapped cells.
#
# On the worst setup path at SS the cell with the largest delay that has a
# faster allowed flavour is swapped; the swap is kept if the worst setup
# slack improves and hold stays at or above the ECO's hold margin at both
# corners, and undone otherwise. Banned cells (the kit update's list) and the
# flow's dont-use cells are never chosen. The script fails if any instance
# was added, removed, moved or given another footprint, if any net was added
# or removed or lost its wires, or if a banned cell is present.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] eco_common.tcl]

set spef   $::env(KITE_ECO_RESULTS)/6_final.spef
set margin [expr {$::env(KITE_SETUP_MARGIN) * 1e-12}]
set hold_floor [expr {$::env(KITE_HOLD_FLOOR) * 1e-12}]
set block  [ord::get_db_block]
set banned [eco_read_banned $::env(KIT_DONT_USE_FILE)]
set ::kite_banned $banned
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Masters, footprints and locations before the swaps, and the nets with wires
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getLocation] [$inst getOrient]]
}
set net_count [llength [$block getNets]]
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

proc kite_setup_figures {label} {
  puts "eco_setup: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco_setup: setup violators [sta::endpoint_violation_count max],\
    hold violators [sta::endpoint_violation_count min]"
}

proc kite_worst {min_max} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

# The next faster flavour of a master, if it is allowed: R, L, SL. Flops,
# latches and clock gates never take SL (the kit update bans them).
proc kite_faster {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem tag]} {
    return ""
  }
  set next [dict get {R L L SL} $tag]
  set target ${stem}${next}
  if {$target in $::kite_banned || [regexp {^(DFF|SDF|DHL|DLL|ICG|DFHV)} $target]} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet */$target] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return ""
  }
  return $cell
}

# The clock trees are left alone: the paths list the launch clock's buffers,
# and a faster leaf buffer moves the skew that the own check holds
proc kite_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

kite_setup_figures "before the swaps"

set swaps 0
set tried [dict create]
for {set trial 0} {$trial < 400} {incr trial} {
  set worst [sta::worst_slack_scene [sta::find_scene slow] max]
  if {$worst >= $margin} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                          -group_path_count 1] 0]
  # Candidates on the path, largest stage delay first
  # The path lists its pins from the endpoint back to the start point
  set candidates {}
  set previous_arrival ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set direction [get_property $pin direction]
    if {$direction eq "output" && $previous_arrival ne ""} {
      lappend candidates [list $inst_name [expr {abs($arrival - $previous_arrival)}]]
    }
    set previous_arrival $arrival
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set kept 0
  foreach candidate $candidates {
    set inst_name [lindex $candidate 0]
    if {[dict exists $tried $inst_name]} {
      continue
    }
    dict set tried $inst_name 1
    set dbinst [$block findInst $inst_name]
    if {$dbinst eq "NULL" || [[$dbinst getMaster] isBlock] || [kite_drives_clock $dbinst]} {
      continue
    }
    set old [[$dbinst getMaster] getName]
    set cell [kite_faster $old]
    if {$cell eq ""} {
      continue
    }
    set inst [get_cells $inst_name]
    replace_cell $inst $cell
    set new_worst [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold [kite_worst min]
    if {$new_worst > $worst + 0.05e-12 && $hold >= $hold_floor} {
      incr swaps
      set kept 1
      puts [format "eco_setup: %s %s -> %s, worst setup %.1f -> %.1f ps" \
        $inst_name $old [get_full_name $cell] [expr {$worst * 1e12}] [expr {$new_worst * 1e12}]]
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
  }
  if {!$kept} {
    puts "eco_setup: no swap on the worst path improves it further"
    break
  }
}

kite_setup_figures "after the swaps"

# Nothing but masters of the same footprint may have changed
set bad {}
set swapped 0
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
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend bad "instance count [dict size $before] -> [llength [$block getInsts]]"
}
if {[llength [$block getNets]] != $net_count} {
  lappend bad "net count $net_count -> [llength [$block getNets]]"
}
set unwired 0
dict for {name one} $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unwired
    lappend bad "net $name lost its wires"
  }
}
if {[eco_count_banned $block $banned "after the swaps:"]} {
  lappend bad "banned cells present"
}
puts "eco_setup: [dict size $wired] nets with wires before the swaps, $unwired without after"
if {[llength $bad]} {
  error "eco_setup: the swaps changed the layout: [join [lrange $bad 0 19] {; }]"
}
puts "eco_setup: $swapped cells swapped to a faster threshold voltage, no cell moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
