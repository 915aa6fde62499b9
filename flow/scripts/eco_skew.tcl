# ------------------------------------------------------------------------------
# eco_skew.tcl  Clock skew ECO on the routed block by threshold-voltage swaps
# ------------------------------------------------------------------------------
# Run by 'make -f flow/flow.mk eco-skew' through ORFS's 'run' target in the
# variant FLOW_VARIANT_skew. Its 5_route.odb and .sdc are copies of the slew
# ECO's 6_1_fill.odb and .sdc (FLOW_VARIANT_slew); that variant's extracted
# 6_final.spef gives the parasitics of every net at both corners.
#
# After the slew ECO of run place-base7 routed 852 nets again, the own layout
# check read link_clk skew 50.1 ps against its limit of 50 ps (49.9 ps
# before) and dma_clk 54.0 ps against 55 ps. The spread is set by the leaf
# buffers of the latest and the earliest registers. Each such leaf buffer may
# take a faster flavour (latest) or a slower one (earliest) of the same
# footprint, which moves every register of the leaf by the same amount and
# changes no placement, pin or wire. A swap is kept only if it narrows the
# spread and leaves setup and hold met; the script fails if any instance was
# added, removed, moved or given another footprint, or if any net was added or
# removed, or if a net lost its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] skew_balance.tcl]

set spef   $::env(KITE_BASE_RESULTS)/6_final.spef
set margin $::env(KITE_SKEW_MARGIN)
# Setup that every kept swap leaves, in ps
set setup_floor 0.0
if {[info exists ::env(KITE_SKEW_SETUP_FLOOR)]} {
  set setup_floor [expr {$::env(KITE_SKEW_SETUP_FLOOR) * 1e-12}]
}
set block  [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc kite_skew_figures {label} {
  puts "eco_skew: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach clock_name {dma_clk link_clk} {
    lassign [kite_clock_spread $clock_name] earliest latest leaf_count
    puts [format "eco_skew: %s registers from %.1f to %.1f ps late at SS (%.1f ps) on %d leaves" \
      $clock_name $earliest $latest [expr {$latest - $earliest}] $leaf_count]
  }
}

# Masters, footprints and locations before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getLocation] [$inst getOrient]]
}
set net_count [llength [$block getNets]]

kite_skew_figures "before the swaps"

# The flavour of a master one step faster or slower: R, L, SL from slow to
# fast, for buffers only. SLVT is allowed for buffers; the kit update bans it
# for flops, latches and clock gates.
proc kite_flavour {name step} {
  set order {R L SL}
  if {![regexp {^(BUF[^_]*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
    return ""
  }
  set index [expr {[lsearch $order $tag] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${stem}[lindex $order $index]] 0]
}

# The leaf buffer that drives a leaf net
proc kite_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        return $inst
      }
    }
  }
  return ""
}

# Worst slack over both corners, in seconds
proc kite_worst_slack {min_max} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

# Late spread of a clock's registers at SS
proc kite_late_spread {clock_name} {
  lassign [kite_clock_spread $clock_name] earliest latest
  return [expr {$latest - $earliest}]
}

# No global routing is opened around the swaps. With incremental global
# routing open, as in eco_vt.tcl, the first run of this script lost the
# wires of every net on the six swapped buffers (11 nets open in sign-off's
# lvs and parasitics groups), since ending it took the detailed wires of the
# nets that it marked dirty. Without global routing loaded, replace_cell
# swapped the drivers of the slew miss in a probe session without a crash.
# Every net that had wires must still have them; the check below fails
# otherwise.
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# The latest (or earliest) leaf is often tied with others within a tenth of
# a picosecond, so a swap is kept when it moves its own leaf inward by at
# least 0.3 ps without widening the spread; the tied leaves follow in the
# next trials. Where the leaf buffer has no faster (or slower) flavour left,
# the buffer that drives it is tried: in the frozen block of the repaired
# RTL the latest leaves of dma_clk hang under one branch buffer
# (clkbuf_8_11_0_dma_clk), whose leaves came 449 ps late against 389 ps for
# the earliest, and three of them were SLVT already. Every other leaf of
# such a branch moves with it, which the spread then shows.
proc kite_leaf_latency {clock_name net_name side} {
  set leaves [kite_clock_leaves $clock_name]
  if {![dict exists $leaves $net_name]} {
    return ""
  }
  return [lindex [dict get $leaves $net_name] [expr {$side > 0 ? 2 : 1}]]
}

# KITE_SKEW_RULE "leaf" (the default) keeps the rule above; "spread" keeps
# a swap of the leaf buffer alone only when the spread narrows by more than
# 0.05 ps, within 40 trials, the rule that closed release 1.1 (lp_skew).
set rule leaf
if {[info exists ::env(KITE_SKEW_RULE)] && $::env(KITE_SKEW_RULE) ne ""} {
  set rule $::env(KITE_SKEW_RULE)
}
if {$rule ni {leaf spread}} {
  error "eco_skew: KITE_SKEW_RULE must be leaf or spread, not $rule"
}
set trials [expr {$rule eq "leaf" ? 80 : 40}]

set swaps 0
foreach {clock_name limit} {link_clk 50 dma_clk 55} {
  # The limit holds the midway arrivals; the late ones carry the 1.05 derate
  set target [expr {($limit - $margin) * 1.05}]
  set tried [dict create]
  for {set trial 0} {$trial < $trials} {incr trial} {
    set spread [kite_late_spread $clock_name]
    if {$spread <= $target} {
      break
    }
    # Leaves of the latest and the earliest register
    set leaves [kite_clock_leaves $clock_name]
    set late_net ""
    set early_net ""
    set latest -1e9
    set earliest 1e9
    dict for {name entry} $leaves {
      lassign $entry net first last
      if {$last > $latest} {
        set latest $last
        set late_net $net
      }
      if {$first < $earliest} {
        set earliest $first
        set early_net $net
      }
    }
    set kept 0
    foreach {net step} [list $late_net 1 $early_net -1] {
      set leaf_driver [kite_leaf_driver $net]
      if {$leaf_driver eq ""} {
        continue
      }
      # The leaf buffer, then the buffer that drives it
      set candidates [list $leaf_driver]
      set input [kite_clock_input $leaf_driver]
      if {$rule eq "leaf" && $input ne ""} {
        set branch [kite_net_driver [$input getNet]]
        if {$branch ne "" && ![[$branch getMaster] isBlock]} {
          lappend candidates $branch
        }
      }
      set before_leaf [kite_leaf_latency $clock_name [$net getName] $step]
      foreach driver $candidates {
        if {[dict exists $tried "[$driver getName] $step"]} {
          continue
        }
        dict set tried "[$driver getName] $step" 1
        set old [[$driver getMaster] getName]
        set cell [kite_flavour $old $step]
        if {$cell eq ""} {
          continue
        }
        set inst [get_cells [$driver getName]]
        replace_cell $inst $cell
        set new_spread [kite_late_spread $clock_name]
        set after_leaf [kite_leaf_latency $clock_name [$net getName] $step]
        set moved [expr {$after_leaf eq "" ? 0 : $step * ($before_leaf - $after_leaf)}]
        set setup [kite_worst_slack max]
        set hold  [kite_worst_slack min]
        set narrows [expr {$new_spread < $spread - 0.05}]
        if {$rule eq "leaf" && $new_spread <= $spread && $moved >= 0.3} {
          set narrows 1
        }
        if {$narrows &&
            $setup >= $setup_floor && $hold >= 0} {
          incr swaps
          set kept 1
          puts [format "eco_skew: %s %s %s -> %s, late spread %.1f -> %.1f ps, leaf %s moved %.1f ps" \
            $clock_name [$driver getName] $old [get_full_name $cell] $spread $new_spread \
            [$net getName] $moved]
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
      }
      if {$kept} {
        break
      }
    }
    if {!$kept} {
      puts "eco_skew: $clock_name no swap narrows the spread further"
      break
    }
  }
  puts [format "eco_skew: %s late spread %.1f ps, target %.1f ps" \
    $clock_name [kite_late_spread $clock_name] $target]
}
kite_skew_figures "after $swaps swaps"

set swapped 0
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend bad "$name added"
    continue
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] old_master width height location orient
  if {$width != [$master getWidth] || $height != [$master getHeight] ||
      $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend bad "$name moved or resized ($old_master -> [$master getName])"
  }
  if {$old_master ne [$master getName]} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend bad "instance count [dict size $before] -> [llength [$block getInsts]]"
}
if {[llength [$block getNets]] != $net_count} {
  lappend bad "net count $net_count -> [llength [$block getNets]]"
}
set unwired 0
dict for {name one} $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unwired
    lappend bad "net $name lost its wires"
  }
}
puts "eco_skew: [dict size $wired] nets with wires before the swaps, $unwired without after"
if {[llength $bad]} {
  error "eco_skew: the swaps changed the layout: [join [lrange $bad 0 19] {; }]"
}
puts "eco_skew: $swapped clock buffers swapped to another threshold voltage, no cell moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
