# ------------------------------------------------------------------------------
# eco_skew_wires.tcl  Fault injection for the wire check of eco_skew.tcl
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk probe-skew-wires' in a scratch variant. It
# wraps replace_cell so that every swap that eco_skew.tcl makes also destroys
# the detailed wires of the swapped cell's output net, as the first run of
# eco_skew.tcl did with incremental global routing open, and then runs
# eco_skew.tcl unchanged. The script must stop with "net ... lost its
# wires"; the make target fails if it does not.

rename ::replace_cell ::kite_probe_replace_cell
proc ::replace_cell {inst master} {
  ::kite_probe_replace_cell $inst $master
  set dbinst [[ord::get_db_block] findInst [get_full_name $inst]]
  foreach iterm [$dbinst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "probe: wires of [$net getName] destroyed"
    }
  }
}

source $::env(KITE_ROOT)/flow/scripts/eco_skew.tcl
