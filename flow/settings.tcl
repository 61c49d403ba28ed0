# ============================================================================
# settings.tcl : floorplan, pin, grid and scan settings for ebp
# ============================================================================

# ---------------------------------------------------------------- outline

set ::plan(utilization) 0.54
set ::plan(aspect)      2.2
set ::plan(core_margin) 1.08

# ---------------------------------------------------------------- bands

# Units by top-level instance, west to east. The bag tracker is counted in
# the middle band, because the row slot, flags and context that it computes
# go to the pooling buffer and on to the drain, and placement pulls it next
# to the lanes.
set ::plan(bands)        {west middle east}
set ::plan(units,west)   {u_index_frontend u_request_steer u_tag_tracker u_return_arbiter}
set ::plan(units,middle) {g_lane* u_pool_buffer u_bag_tracker}
set ::plan(units,east)   {u_drain}

# ---------------------------------------------------------------- macros

# Macro roles by master and instance name, with the side their pins face.
# With four lanes every lane reads and writes two of the four pooling
# macros, so the two columns face each other across the lane channel.
set ::plan(macro,index_queue) {fakeregfile_128x64 *u_index_queue_ram/u_macro west east}
set ::plan(macro,tag_table)   {fakeregfile_64x64  *u_tag_ram/u_macro         west east}
set ::plan(macro,pool)        {fakeregfile_128x64 *u_pool_ram*/u_macro       middle {east east west west}}
set ::plan(lane_channel_units) {g_lane* u_pool_buffer}

# Keep-out around every macro, and the channel west of the index queue and
# tag table that holds the port registers. Its rows stay over 14 um long
# after the keep-out, so that they get taps.
set ::plan(macro_halo)   2.16
set ::plan(west_channel) 17.28

# Macro origins on a 2.16 um grid in y (rows and M4 tracks) and a 0.432 um
# grid in x (sites, M3 and M5 tracks)
set ::plan(macro_grid_x) 0.432
set ::plan(macro_grid_y) 2.16

# ---------------------------------------------------------------- pins

set ::plan(pins,west)  {idx_* req0_* req1_* clk rst_n scan_en scan_in* ret0_* ret1_*}
set ::plan(pins,east)  {pool_* err_tag scan_out*}
set ::plan(pin_layers) {M4 M6}
set ::plan(pin_length) 0.24

# ---------------------------------------------------------------- routing and grid

set ::plan(signal_layers)    {M2 M7}
set ::plan(clock_layers)     {M4 M7}
set ::plan(supply_pin_layer) M9
set ::plan(tap_distance)     25

# ---------------------------------------------------------------- placement

set ::plan(place_density) 0.72
set ::plan(setup_margin)  0

# ---------------------------------------------------------------- scan

set ::plan(scan_chains) 8
