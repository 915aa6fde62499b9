# ------------------------------------------------------------------------------
# mode_endpoints.tcl  Unconstrained endpoints and unclocked registers by mode
# ------------------------------------------------------------------------------

set odb_path    [expr {[info exists ::env(KITE_ODB)] ? $::env(KITE_ODB) : ""}]
set sdc_path    [expr {[info exists ::env(KITE_SDC)] ? $::env(KITE_SDC) : ""}]
set mode        [expr {[info exists ::env(KITE_MODE)] ? $::env(KITE_MODE) : "func"}]
set report_path [expr {[info exists ::env(KITE_REPORT)] ? $::env(KITE_REPORT) : "build/checks/endpoints_$mode.txt"}]

set lines  {}
set failed 0

proc check {name pass reason} {
  global lines failed
  if {!$pass} {
    set failed 1
  }
  lappend lines "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $reason"
}

# The edges (rise, fall) on which a register clock pin launches its outputs
proc launch_edges {vertex} {
  set edges {}
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set edge [$arcs next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set from [$arc from_edge_name]
      if {$from ni $edges} {
        lappend edges $from
      }
    }
  }
  $arcs finish
  return $edges
}

# True when a clock path arrives at the vertex with the given edge
proc clock_arrives {vertex edge} {
  set found 0
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

# A check that cannot run fails
if {[catch {

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

if {![file exists $odb_path]} {
  error "no database at $odb_path"
}
if {![file exists $sdc_path]} {
  error "no constraints at $sdc_path"
}
read_db $odb_path
if {![llength [[ord::get_db_block] getInsts]]} {
  error "no instances in $odb_path"
}

# The libraries of the block's slow corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $library_dir/$file
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $library_dir/$macro.lib
}

# The flow leaves scan_en free in the functional mode. The check reads the
# constraints as delivered, so that setting is dropped.
unset -nocomplain ::env(KITE_SCAN_FREE)
if {![info exists ::env(KITE_CONSTRAINTS)]} {
  set ::env(KITE_CONSTRAINTS) [file normalize flow/constraints]
}
read_sdc $sdc_path

# ------------------------------------------------------------------------------
# Unconstrained endpoints and unclocked register pins by OpenSTA
# ------------------------------------------------------------------------------

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set unconstrained 0
set unconstrained_enables 0
set unclocked_sta 0
set other_warnings 0
set section ""
set listing {}
foreach line [split $setup_report \n] {
  set text [string trim $line]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    set unconstrained $count
    set section unconstrained
  } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pin} $text -> count]} {
    set unclocked_sta $count
    set section unclocked
  } elseif {[string match Warning:* $text]} {
    incr other_warnings
    set section other
  } elseif {$section eq "unconstrained" && [string match */SE $text]} {
    incr unconstrained_enables
  }
  if {$text ne "" && [llength $listing] < 40} {
    lappend listing $text
  }
}

# ------------------------------------------------------------------------------
# Register clock pins without a clock on their launch edge
# ------------------------------------------------------------------------------

# OpenSTA marks a register clock pin as clocked when a clock reaches its net
# on either edge, so check_setup -no_clock misses the registers behind a
# clock gate whose test enable is held at 1. Each pin is asked instead for a
# clock arrival on the edge that launches its register.
set register_pins 0
set unclocked {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  incr register_pins
  set vertex [lindex [$pin vertices] 0]
  set edges [launch_edges $vertex]
  if {![llength $edges]} {
    continue
  }
  set arrives 0
  foreach edge $edges {
    if {[clock_arrives $vertex $edge]} {
      set arrives 1
    }
  }
  if {!$arrives} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$register_pins == 0} {
  error "no register clock pins in $odb_path"
}

foreach line $listing {
  puts "check_setup: $line"
}
foreach pin [lrange $unclocked 0 19] {
  puts "unclocked: $pin"
}

set reason [format "%d unconstrained endpoints (%d scan enable pins), %d of %d register clock pins unclocked (%d by check_setup)" \
  $unconstrained $unconstrained_enables [llength $unclocked] $register_pins $unclocked_sta]
if {$other_warnings} {
  append reason ", $other_warnings other check_setup warnings"
}
check endpoints_$mode [expr {$unconstrained == 0 && $unclocked_sta == 0 && ![llength $unclocked] && !$other_warnings}] \
  "$reason, [file tail $sdc_path]"

} message]} {
  check endpoints_$mode 0 "could not run: [lindex [split $message \n] 0]"
}

file mkdir [file dirname $report_path]
set stream [open $report_path w]
foreach line $lines {
  puts $stream $line
  puts $line
}
close $stream
exit $failed
