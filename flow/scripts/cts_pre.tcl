# ------------------------------------------------------------------------------
# cts_pre.tcl  Clock wire model and macro clock pins
# ------------------------------------------------------------------------------

# Clock wire fit: the kit's as installed (clock_wire_rc.tcl), or the raised
# copy that the updated kit's build names in KITE_CLOCK_WIRE_RC.
if {[info exists ::env(KITE_CLOCK_WIRE_RC)] && $::env(KITE_CLOCK_WIRE_RC) ne ""} {
  source $::env(KITE_CLOCK_WIRE_RC)
} else {
  source [file join [file dirname [info script]] clock_wire_rc.tcl]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops around them. Their clock pins are taken off the net
# here and hung on the register tree in cts_post.tcl.
set ::kite_macro_clock_pins {}
set clocked_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr clocked_macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::kite_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
# Five single-port macros and eight register files with a read and a write clock
if {$clocked_macros != 13 || [llength $::kite_macro_clock_pins] != 21} {
  utl::error FLW 940 "Expected 21 clock pins on 13 macros, found [llength $::kite_macro_clock_pins] on $clocked_macros."
}
utl::info FLW 941 "Took [llength $::kite_macro_clock_pins] macro clock pins off the clock nets."

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

if {[info exists ::env(KITE_GATE_CLUSTER_FLOPS)]} {
  source [file join [file dirname [info script]] gate_clusters.tcl]
}
