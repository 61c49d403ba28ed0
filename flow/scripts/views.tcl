# ============================================================================
# views.tcl : abstract and timing views of the final block
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] views_liberty.tcl]

# One corner per session. With both corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

source $::flow(PLATFORM_TCL)
define_corners $corner
foreach lib [view_liberty_files $::flow($liberty_files) $::env(VIEW_LIBERTY_DIR)] {
  read_liberty -corner $corner $lib
}
file delete -force $::env(VIEW_LIBERTY_DIR)
read_db $::env(VIEW_ODB)

# The model is written without the SDC's driving cells, because
# write_timing_model counts the clock port's driver into every arc. The
# SPEF follows the SDC, whose loads are timed wrongly until it is read.
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $::env(VIEW_SPEF)

# ---------------------------------------------------------------- views

# views_fit.tcl makes the hand-off model from this one
write_timing_model -library_name ebp_$corner $::env(VIEW_MODEL)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) ebp.lef]
}
puts "views: wrote the $corner model"
