# ------------------------------------------------------------------------------
# acceptance_bad.tcl  A bad ECO database for the acceptance script's fault test
# ------------------------------------------------------------------------------
# Run by 'make -f eco/eco.mk probe-acceptance'. From the frozen routed block
# it writes a database that breaks each acceptance item: the banned inverters
# stay (the frozen block holds them), one macro and one tunnel flop move by
# one site, another macro turns to MX, and every tenth other cell moves by
# one site, so that about 90% keep their place. eco/acceptance.py must fail
# all three items on it.

read_db $::env(KIT_PROBE_FROZEN)
set block [ord::get_db_block]
set site  [ord::microns_to_dbu 0.054]
set macros {}
set tunnel ""
set count 0
set moved 0
# FIRM and LOCKED cells refuse a new origin (ODB-0359): free each one first
proc kite_probe_shift {inst dx} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {$tunnel eq "" && [string match u_passthrough/* [$inst getName]] &&
      [$inst getPlacementStatus] eq "FIRM" && [$master isSequential]} {
    set tunnel $inst
    kite_probe_shift $inst $site
    continue
  }
  if {[incr count] % 10 == 0} {
    kite_probe_shift $inst $site
    incr moved
  }
}
kite_probe_shift [lindex $macros 0] $site
set status [[lindex $macros 1] getPlacementStatus]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setOrient MX
[lindex $macros 1] setPlacementStatus $status
puts "probe: moved [[lindex $macros 0] getName], turned [[lindex $macros 1] getName],\
  moved [$tunnel getName] and $moved of $count other cells"
write_db $::env(KIT_PROBE_BAD)
