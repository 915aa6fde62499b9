# ------------------------------------------------------------------------------
# eco_common.tcl  Banned list, swap choice and ECO figures
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Banned masters
# ------------------------------------------------------------------------------

proc eco_read_banned {path} {
  if {![file readable $path]} {
    error "eco: banned list $path is not readable"
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  if {![llength $names]} {
    error "eco: banned list $path is empty"
  }
  return $names
}

# ------------------------------------------------------------------------------
# Allowed master of the same function
# ------------------------------------------------------------------------------

# Drive from the name (x1, xp33, x2p67), Vt from the tag (_SL, _L, _R)
proc eco_drive {name} {
  if {![regexp {x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_[A-Z]+$} $name - whole fraction]} {
    return ""
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  return [expr {$whole + double("0.$fraction")}]
}

proc eco_vt_rank {name} {
  set ranks {SL 0 L 1 R 2}
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name - tag] || ![dict exists $ranks $tag]} {
    return ""
  }
  return [dict get $ranks $tag]
}

# The allowed cell of the same function (OpenSTA's equivalence: same ports
# and functions), nearest in drive, then in Vt, then in width
proc eco_replacement {name banned} {
  set db [ord::get_db]
  set original [lindex [get_lib_cells -quiet */$name] 0]
  if {$original eq ""} {
    error "eco: no Liberty cell for banned master $name"
  }
  set drive [eco_drive $name]
  set rank  [eco_vt_rank $name]
  set width [[$db findMaster $name] getWidth]
  set best ""
  set seen [dict create]
  foreach candidate [get_lib_cells */*] {
    set candidate_name [get_name $candidate]
    if {[dict exists $seen $candidate_name] || $candidate_name in $banned} {
      continue
    }
    dict set seen $candidate_name 1
    set master [$db findMaster $candidate_name]
    set candidate_drive [eco_drive $candidate_name]
    set candidate_rank  [eco_vt_rank $candidate_name]
    if {$master eq "NULL" || $candidate_drive eq "" || $candidate_rank eq ""} {
      continue
    }
    if {![sta::equiv_cells $original $candidate]} {
      continue
    }
    set key [list [expr {abs($candidate_drive - $drive)}] [expr {abs($candidate_rank - $rank)}] \
               [expr {abs([$master getWidth] - $width)}] $candidate_name]
    if {$best eq "" || [eco_key_less $key $best_key]} {
      set best $candidate_name
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no allowed cell has the function of $name"
  }
  return $best
}

proc eco_key_less {left right} {
  foreach a [lrange $left 0 2] b [lrange $right 0 2] {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return [expr {[string compare [lindex $left 3] [lindex $right 3]] < 0}]
}

# ------------------------------------------------------------------------------
# Placement record
# ------------------------------------------------------------------------------

# Instance name to master and location
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Pin shapes and size of a master, to tell a swap that leaves the wiring
# valid (another Vt of the same cell) from one that does not
set eco_footprints [dict create]
proc eco_footprint {master} {
  global eco_footprints
  if {[dict exists $eco_footprints [$master getName]]} {
    return [dict get $eco_footprints [$master getName]]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set eco_footprints [$master getName] $shapes
  return $shapes
}

# Instances that are new, moved, or have a master of another footprint than
# in a snapshot, as a dict of name to instance
proc eco_changed {block snapshot} {
  set db [ord::get_db]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] master location
      set now [[$inst getMaster] getName]
      if {$location eq [$inst getLocation] && ($master eq $now ||
          [eco_footprint [$db findMaster $master]] eq [eco_footprint [$inst getMaster]])} {
        continue
      }
    }
    dict set changed $name $inst
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc eco_report {tag} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set total [sta::total_negative_slack_scene_cmd $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    puts [format "eco: %-14s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
            $tag $corner [expr {$setup * 1e12}] [expr {$total * 1e12}] [expr {$hold * 1e12}]]
  }
  # The fanout count is left out, because sta::max_fanout_violation_count
  # crashed (signal 11 in CheckFanouts::check) on this block
  puts [format "eco: %-14s setup violators %d  hold violators %d  slew %d  capacitance %d" \
          $tag [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_count_banned {block banned tag} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr count
    }
  }
  puts "eco: $tag $count banned cells"
  return $count
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Every net of a changed cell loses its wires, and so does every signal net
# of a cell within 0.5 um of one: the router found no pin access beside new
# cells whose nets kept their old wires (DRT-1231 in the closing hold ECO).
# Clock nets beside a changed cell keep theirs. Returns the touched nets.
proc eco_release_nets {block changed tag} {
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  set bin  [ord::microns_to_dbu 5.0]
  set halo [ord::microns_to_dbu 0.5]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set neighbour_nets 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
              [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
              continue
            }
            if {![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbour_nets
            }
          }
        }
      }
    }
  }

  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$tag: [llength $changed] changed cells, [dict size $touched] nets to route\
    ($neighbour_nets beside them), $destroyed wires destroyed"
  return [dict values $touched]
}
