# ------------------------------------------------------------------------------
# eco_setup_wires.tcl  Fault injection for the wire check of eco_setup.tcl
# ------------------------------------------------------------------------------
# Run by 'make -f eco/eco.mk probe-setup-wires' in a scratch variant. Every
# replace_cell that eco/eco_setup.tcl makes also destroys the detailed wires
# of the swapped cell's output net; eco_setup.tcl then runs unchanged and
# must stop with "net ... lost its wires".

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

source $::env(KITE_ROOT)/eco/eco_setup.tcl
