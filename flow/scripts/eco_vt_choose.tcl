# ============================================================================
# eco_vt_choose.tcl : choice of the Vt swaps, in a session of its own
# ============================================================================

set ::eco_vt_step choose
source [file join [file dirname [info script]] eco_vt.tcl]
