# ------------------------------------------------------------------------------
# eco_swap.tcl  Setup and hold by threshold-voltage swaps, wires kept
# ------------------------------------------------------------------------------

# The flavours of a cell differ only in their implant layers: the same
# width, pins and obstructions. So a swap needs no new wire, and this
# session only chooses the swaps. It writes them to KITE_SWAP_LIST, and
# eco_swap_apply.tcl makes them on the routed database by odb alone, where
# no incremental global route can take the wires of the swapped cells' nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(KITE_ROOT)/eco/eco_common.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KITE_BASE_RESULTS)/6_final.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The kit update bans SLVT flops, latches and clock gates
set_dont_use [get_lib_cells -quiet {*DFF*_SL *DHL*_SL *DLL*_SL *SDF*_SL *ICG*_SL}]

set setup_margin_ps $::env(KITE_SETUP_MARGIN)
set hold_margin_ps  $::env(KITE_HOLD_MARGIN)
set setup_margin    [expr {$setup_margin_ps * 1e-12}]
set hold_margin     [expr {$hold_margin_ps * 1e-12}]

proc swap_figures {label} {
  puts "eco_swap: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco_swap: setup violators [sta::endpoint_violation_count max],\
    hold violators [sta::endpoint_violation_count min]"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
swap_figures "before"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# A swap calls the global router's callback, which crashes with no global
# route loaded, so one is opened. It is never ended: ending it would take
# the wires of the swapped cells' nets, and this database is not written.
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
swap_figures "after setup swaps"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# repair_timing mends hold only with new buffers, which need new wires.
# Here a data path cell, the launch register included, takes the next
# slower flavour (SL, then L, then R) while setup keeps its margin.
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master - stem tag]} {
    return ""
  }
  set name "$stem[dict get {SL L L R} $tag]"
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  # SDF* keeps the resizer off the scan flops, but one already in the
  # netlist may change flavour
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "SDF*" && [string match $pattern $name]} {
      return ""
    }
  }
  return $name
}

proc worst_slack {min_max} {
  set worst 1.0
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

# A path end is freed by the next search, so its pins are copied first
proc path_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

proc output_setup_slack {inst} {
  set worst 1.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [path_slack -through $pin -path_delay max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_swaps 0
for {set round 0} {$round < 8} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack \
                      -slack_max [expr {$hold_margin / [sta::unit_scale time]}]] {
    lappend paths [list [$path_end pin] [lrange [[$path_end path] pins] 1 end]]
  }
  if {![llength $paths]} {
    break
  }
  set progress 0
  foreach path $paths {
    lassign $path endpoint pins
    foreach pin $pins {
      set hold_before [path_slack -to $endpoint -path_delay min]
      if {$hold_before >= $hold_margin} {
        break
      }
      if {[get_property $pin is_port]} {
        break
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst   [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set launch [expr {[$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
      if {[regexp {^(ICG|DHL|DLL)} [$master getName]]} {
        break
      }
      set slower [slower_flavour [$master getName]]
      if {$slower ne "" && [output_setup_slack $inst] >= $setup_margin + 10e-12} {
        set setup_worst [worst_slack max]
        set hold_worst  [worst_slack min]
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        set hold_after [path_slack -to $endpoint -path_delay min]
        if {$hold_after <= $hold_before || [output_setup_slack $inst] < $setup_margin ||
            [worst_slack max] < min($setup_worst, $setup_margin) || [worst_slack min] < $hold_worst} {
          replace_cell $inst [lindex [get_lib_cells */[$master getName]] 0]
          set slower ""
        }
      }
      # Past the launch register the path runs up its clock tree
      if {$slower eq ""} {
        if {$launch} {
          break
        }
        continue
      }
      puts "eco_swap: hold [get_full_name $endpoint] [get_full_name $inst] [$master getName] -> $slower,\
        [format %.1f [expr {$hold_before * 1e12}]] -> [format %.1f [expr {$hold_after * 1e12}]] ps"
      incr hold_swaps
      set progress 1
      if {$launch} {
        break
      }
    }
  }
  if {!$progress} {
    break
  }
}
swap_figures "after hold swaps"
puts "eco_swap: $hold_swaps hold swaps"

# ------------------------------------------------------------------------------
# Swap list
# ------------------------------------------------------------------------------

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_swap: $name was added"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before $name]} {
    lappend swaps [list $name [dict get $before $name] $master]
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco_swap: the instance count changed"
}
if {![llength $swaps]} {
  error "eco_swap: no swap was made"
}
set slvt 0
foreach inst [$block getInsts] {
  incr slvt [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}
puts "eco_swap: $slvt SLVT instances of [llength [$block getInsts]]"

set handle [open $::env(KITE_SWAP_LIST) w]
puts $handle [join $swaps \n]
close $handle
puts "eco_swap: [llength $swaps] swaps written to $::env(KITE_SWAP_LIST)"

set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold_worst 1.0
foreach corner {slow fast} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$slack < $hold_worst} {
    set hold_worst $slack
  }
}
puts "eco_swap: setup [format %.1f $setup_worst] ps, hold [format %.1f [expr {$hold_worst * 1e12}]] ps"
