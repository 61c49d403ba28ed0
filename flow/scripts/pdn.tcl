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

define_core_grid $::plan(core_grid)

# ---------------------------------------------------------------- macro grid

define_macro_grid

pdngen

# ---------------------------------------------------------------- reports and checks

check_grid
write_summary 2_2_pdn [concat [utilization_figures] [timing_figures]]
finish_stage 2_2_pdn
save_stage 2_2_pdn
