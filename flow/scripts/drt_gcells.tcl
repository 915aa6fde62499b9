# ------------------------------------------------------------------------------
# drt_gcells.tcl  The gcell grid that the detailed router works on
# ------------------------------------------------------------------------------
# The detailed router cuts the die into windows of 7 x 7 gcells, runs a
# quarter of them as one batch, and keeps each window's design-rule view,
# the window and a 2 um margin all round, until the batch ends. With global
# routing's gcells of 0.57 um a window is 4 um wide and its margin makes its
# view four times its own area, so a batch held the shapes of about the
# whole die (runs/route_memory.rst). kite_drt_gcells sets the block's gcell
# grid to a coarser pitch before the router starts, so that the margins
# take less of each view. The global routing guides stay as they are; the
# router reads them against the coarser gcells.
#
# Usage: kite_drt_gcells pitch_um   (the grid keeps its origin; the pitch
# is rounded to the database unit)

proc kite_drt_gcells {pitch_um} {
  if {![string is double -strict $pitch_um] || $pitch_um <= 0} {
    error "kite_drt_gcells: the gcell pitch must be a positive number of um, not '$pitch_um'"
  }
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "kite_drt_gcells: the block has no gcell grid; run global routing first"
  }
  set step [expr {round($pitch_um * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set old [expr {[lindex $xs 1] - $x0}]
  # As global routing does, the last gcell of a row or column runs on to
  # the die's edge rather than leaving a sliver there.
  set nx [expr {max(1, ([$die xMax] - $x0) / $step)}]
  set ny [expr {max(1, ([$die yMax] - $y0) / $step)}]
  $grid resetGrid
  $grid addGridPatternX $x0 $nx $step
  $grid addGridPatternY $y0 $ny $step
  puts "kite_drt_gcells: gcell grid $nx x $ny at $step dbu (was [llength $xs] x [llength $ys] at $old)"
}
