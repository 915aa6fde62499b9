# ------------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks on the placed design
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(KITE_ODB)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]

set failures {}
set mode $::env(KITE_MODE)

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Every object query of the SDC must find something, unless it says -quiet
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::kite_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [kite_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::kite_empty_queries "COMMAND $args"
    }
    return $found
  }]
}
set ::kite_empty_queries {}

# The flow's KITE_SCAN_FREE is dropped, so the constraints are read as delivered
unset -nocomplain ::env(KITE_SCAN_FREE)
set ::env(KITE_CONSTRAINTS) [file join $::env(KITE_ROOT) flow constraints]
read_sdc [file join $::env(KITE_CONSTRAINTS) kite_dma_${mode}.sdc]
foreach query $::kite_empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ------------------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [ord::microns_to_dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    set one [$first getBBox]
    set two [$second getBBox]
    if {$first ne $second && [$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
# Cells are not legalized yet at global placement, so the grid is checked by
# itself and the cells by their supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  puts "ci_checks $mode: [llength $failures] failures"
  exit 1
}
puts "ci_checks $mode: pass"
