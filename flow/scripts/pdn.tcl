# ------------------------------------------------------------------------------
# pdn.tcl  Kite-DMA power grid from M1 rails to M9 pins
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and M5 straps; over the macros the macro grids below take M5 over
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300

# M6 carries the tunnel wires across the macro tiers; its straps take an
# eighth of the layer (two 0.288 um straps in 5.4 um).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.700

# Mesh.  M7 carries almost no signal wire (under 1% in global routing), so
# its straps are dense; M8 and M9 carry none and are half covered.  The drop
# budget of each level is in the plan, section 7.  The low-power block sets
# a wider M7 pitch (KITE_M7_PITCH) and gives the rest of M7 to signals.
set m7_pitch 2.4
if {[info exists ::env(KITE_M7_PITCH)]} {
  set m7_pitch $::env(KITE_M7_PITCH)
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 1.200
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.400 -pitch 6.0  -offset 1.200
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch 6.0  -offset 1.200

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules of the kit, so their cut pitch is set here.
#
# Each M1 rail joins the M2 rail above it by one cut every 0.54 um (334,258
# cuts in the core). pdngen's default, a cut at every 36 nm, puts 5.0
# million cuts on the rails, more than the cells' 3.7 million M1 shapes; the
# detailed router holds the shapes of every window of a batch (a quarter of
# the die) until the batch ends, and with those cuts it held half as much
# again in the first tenth of its first pass (runs/route_memory.rst,
# section 2).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Over each macro the M5 straps are five times as dense as in the core and
# land on its M4 supply pins; they tie to the core M6 straps above.  The
# grid has no halo, so the rows at the macro edges are fed from both sides.
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} -default
add_pdn_stripe -grid macro -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
