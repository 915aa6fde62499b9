# ------------------------------------------------------------------------------
# clock_wire_rc.tcl  Clock wire fit of the tree stage, on the kit as installed
# ------------------------------------------------------------------------------

# The routed clock wire of run place-base4 lay 37% on M2, 34% on M3 and 29%
# on M4 to M7, so clock nets are estimated at that mix's 35 ohm/um and
# 0.173 fF/um in place of the platform's 51 ohm/um. On the updated kit the
# tree stage sources the copy that eco/kit_update.py raises (KITE_CLOCK_WIRE_RC).
set_wire_rc -clock -resistance 0.0351 -capacitance 0.173
