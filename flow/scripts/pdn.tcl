# ============================================================================
# pdn.tcl : taps, end caps and the power grid up to M9
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $::results_dir 2_1_floorplan.odb]
read_constraints

# ---------------------------------------------------------------- taps

# Rows are cut at the macro keep-outs, so the taps follow the short rows.
tapcell \
  -distance $::plan(tap_distance) \
  -tapcell_master $::flow(TAP_CELL_NAME) \
  -endcap_master $::flow(TAP_CELL_NAME) \
  -halo_width_x $::plan(macro_halo) \
  -halo_width_y $::plan(macro_halo)

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -pins $::plan(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rails reach an M5 strap every 2.7 um, and M7 to M9 are twice as dense
# as a first grid that dropped 6.5% on VDD and 7.0% on VSS (flow estimate
# with 3 mW a macro). Most of that drop was along the M1 and M2 rails and in
# the sparse upper straps.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Fixed cut pitches, because the default via arrays break the V6 spacing
# and the M8 to M9 cut rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid

# The register files have their rails on M4, and the core's M5 straps
# cross over and drop onto them.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [lrepeat 4 $::plan(macro_halo)] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- reports and checks

check_grid
write_summary 2_2_pdn [concat [utilization_figures] [timing_figures]]
finish_stage 2_2_pdn
save_stage 2_2_pdn
