# ------------------------------------------------------------------------------
# eco_swap_apply.tcl  Threshold-voltage swaps on the routed database
# ------------------------------------------------------------------------------

# Plain odb, with no timing or global route loaded, so no callback takes a
# wire. Each swap must find the old master, and the new one must have the
# same size, pins and obstructions apart from the implant layers.
read_db $::env(RESULTS_DIR)/5_route.odb
set db    [ord::get_db]
set block [ord::get_db_block]

proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc routed_state {block} {
  set state {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend state [$net getName] [$wire length]
    }
  }
  return $state
}

set wires_before [routed_state $block]
set handle [open $::env(KITE_SWAP_LIST)]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![llength $lines]} {
  error "eco_swap_apply: the swap list is empty"
}

set swapped 0
foreach line $lines {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_swap_apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "eco_swap_apply: no master $new"
  }
  if {[master_shapes $master] ne [master_shapes [$inst getMaster]]} {
    error "eco_swap_apply: $new and $old differ in size, pins or obstructions"
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  if {![$inst swapMaster $master]} {
    error "eco_swap_apply: swapMaster failed on $name"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco_swap_apply: $name moved"
  }
  incr swapped
}

if {[routed_state $block] ne $wires_before} {
  error "eco_swap_apply: the swaps changed a wire"
}
puts "eco_swap_apply: $swapped cells swapped, [expr {[llength $wires_before] / 2}] routed nets unchanged"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
