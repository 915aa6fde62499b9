# ------------------------------------------------------------------------------
# drt_pre.tcl  Before detailed routing: the router's gcell grid
# ------------------------------------------------------------------------------
# The detailed router works on gcells of KITE_DRT_GCELL um (drt_gcells.tcl).
source [file join $::env(KITE_ROOT) flow scripts drt_gcells.tcl]
kite_drt_gcells $::env(KITE_DRT_GCELL)
