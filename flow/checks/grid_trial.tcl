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

lassign $::env(GRID) m5_pitch m5_width m6_pitch m6_width m7_pitch top_pitch
pdngen -ripup
pdngen -reset
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch $top_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [lrepeat 4 $::plan(macro_halo)] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# ---------------------------------------------------------------- static drop

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}] -corner slow
  puts "grid trial: $::env(GRID) $net"
  analyze_power_grid -net $net -corner slow -source_type FULL
}
