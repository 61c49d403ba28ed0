# ============================================================================
# views_flat.tcl : port slacks of the flat block
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] views_liberty.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

set corner $::env(VIEW_CORNER)
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

# ---------------------------------------------------------------- design

suppress_msg 1212
foreach lib [view_liberty_files $::flow($liberty_files) $::env(VIEW_LIBERTY_DIR)] {
  read_liberty $lib
}
file delete -force $::env(VIEW_LIBERTY_DIR)
read_verilog $::env(VIEW_NETLIST)
link_design ebp

# The SPEF follows the SDC, whose loads are timed wrongly until it is read
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------- port slacks

set count [write_port_slacks $::env(VIEW_PORTS)]
puts [format "views_flat: %s %d ports, worst setup %.3f ps, worst hold %.3f ps, wrote %s" $corner $count \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $::env(VIEW_PORTS)]
