# ------------------------------------------------------------------------------
# drt_retry.tcl  Detailed routing of an ECO, again after DRT-1231
# ------------------------------------------------------------------------------
# On a routed block whose changed nets lost their wires, the router can stop
# with DRT-1231 (a pin without access point) on a net that kept its wires:
# two rounds of the closing ECO on run place-base5 stopped so, 27 minutes
# in, each on another scan enable pin. Each net that the log names then
# loses its wires too and routing runs again, at most three rounds. Any
# other error, or a DRT-1231 whose net has no wires, stops the stage.

# The router works on gcells of KITE_DRT_GCELL um, as in the route stage
# (drt_gcells.tcl): an ECO's global route sets global routing's own grid.
source [file join [file dirname [info script]] drt_gcells.tcl]

proc kite_detailed_route {drc_report log_file} {
  set block [ord::get_db_block]
  kite_drt_gcells $::env(KITE_DRT_GCELL)
  for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $round >= 3} {
      error "detailed routing stopped in round $round: $message"
    }
    flush stdout
    after 5000
    set fh [open $log_file r]
    set text [read $fh]
    close $fh
    set retried 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr retried
        puts "kite_detailed_route: round $round stopped at $pin, net [$net getName] routed again"
      }
    }
    if {$retried == 0} {
      error "detailed routing stopped with DRT-1231 and no named pin with wires was found in $log_file"
    }
  }
}
