# ============================================================================
# views_spef.tcl : parasitics of the final block as sign-off extracts them
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname $::env(FLOW_VARS)] backend_vars.tcl]

# Slow Liberty gives the session its units, in which the platform states
# via resistance
source $::flow(PLATFORM_TCL)
foreach lib $::flow(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ---------------------------------------------------------------- via resistance

# Sign-off takes the platform's via resistance and nothing of the layer RC
# that the flow fitted, so only the platform's via lines are applied here.
set handle [open $::flow(SET_RC_TCL) r]
set vias 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via resistance]} {
    set_layer_rc -via $via -resistance $resistance
    incr vias
  }
}
close $handle
if {!$vias} {
  error "views_spef: no via resistance in $::flow(SET_RC_TCL)"
}

# ---------------------------------------------------------------- extraction

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::backend(RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "views_spef: $vias via layers, wrote $::env(VIEW_SPEF)"
