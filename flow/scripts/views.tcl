# ============================================================================
# views.tcl : abstract and timing views of the final block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner per session. With both corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

read_lef $::flow(TECH_LEF)
read_lef $::flow(SC_LEF)
foreach lef $::flow(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::flow($liberty_files) {
  read_liberty -corner $corner $lib
}

read_db [file join $::results_dir 6_final.odb]
set ::clock_tree_built 1

# The model is written without the SDC's driving cells, because
# write_timing_model counts the clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner [file join $::results_dir 6_final.spef]

# ---------------------------------------------------------------- views

write_timing_model -library_name ebp_$corner [file join $::env(VIEW_DIR) ebp_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) ebp.lef]
}
puts "views: wrote the $corner view"
