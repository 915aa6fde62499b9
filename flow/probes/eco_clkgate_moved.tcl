# ------------------------------------------------------------------------------
# eco_clkgate_moved.tcl  Fault injection for the placement check of eco_clkgate.tcl
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk probe-clkgate-moved' in a scratch variant. It
# wraps check_placement so that, once the legalized placement has passed
# it, one cell that is not a clock gate moves one row up, as a legalization
# that disturbed a locked neighbour would, and then runs eco_clkgate.tcl
# unchanged. The
# script must stop with "cells other than the resized gates changed" before
# it routes; the make target fails if it does not.

rename ::check_placement ::kite_probe_check_placement
proc ::check_placement {args} {
  ::kite_probe_check_placement {*}$args
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]] ||
        [string match TAP* [$master getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [$master getHeight]}]
    $inst setPlacementStatus $status
    puts "probe: [$inst getName] moved one row up to [$inst getLocation]"
    break
  }
}

source $::env(KITE_ROOT)/flow/scripts/eco_clkgate.tcl
