# ============================================================================
# grid_trial.tcl : power grid variants on a routed-estimate database
# ============================================================================

# Run from the project root with FLOW_VARS, RESULTS_DIR, REPORTS_DIR and
# SDC_FILE as for a stage, TRIAL_ODB naming the database and GRID holding
# "M5 pitch, M5 width, M6 pitch, M6 width, M7 pitch, M8 and M9 pitch" in um.
# The drop is the flow's own estimate, with the timer's default activity at
# SS and 3 mW a macro, fed over the full M9 straps.

source flow/scripts/common.tcl

read_libraries
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------- grid under test

pdngen -ripup
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_core_grid $::env(GRID)
define_macro_grid
pdngen

# ---------------------------------------------------------------- static drop

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::plan(supply_voltage,slow) : 0.0}] -corner slow
  puts "grid trial: $::env(GRID) $net"
  analyze_power_grid -net $net -corner slow -source_type FULL
}
