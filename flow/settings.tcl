# ============================================================================
# settings.tcl : floorplan, pin, grid and scan settings for ebp
# ============================================================================

# ---------------------------------------------------------------- outline

# Frozen with the RTL at 2205abb. The die and band edges were derived from
# 54% starting utilization at a 2.2:1 die, and are now fixed, so that a
# later synthesis cannot move them.
set ::plan(utilization) 0.54
set ::plan(aspect)      2.2
set ::plan(core_margin) 1.08
set ::plan(die)         {193.75 88.29}
set ::plan(core)        {1.08 1.08 192.672 87.21}

# ---------------------------------------------------------------- bands

# Units by top-level instance, west to east. The bag tracker is counted in
# the middle band, because the row slot, flags and context that it computes
# go to the pooling buffer and on to the drain, and placement pulls it next
# to the lanes.
set ::plan(bands)        {west middle east}
set ::plan(units,west)   {u_index_frontend u_request_steer u_tag_tracker u_return_arbiter}
set ::plan(units,middle) {g_lane* u_pool_buffer u_bag_tracker}
set ::plan(units,east)   {u_drain}
set ::plan(band_edges)   {1.08 44.58 131.16 192.672}

# ---------------------------------------------------------------- macros

# Macro roles by master and instance name, with the side their pins face.
# With four lanes every lane reads and writes two of the four pooling
# macros, so the two columns face each other across the lane channel.
set ::plan(macro,index_queue) {fakeregfile_128x64 *u_index_queue_ram/u_macro west east}
set ::plan(macro,tag_table)   {fakeregfile_64x64  *u_tag_ram/u_macro         west east}
set ::plan(macro,pool)        {fakeregfile_128x64 *u_pool_ram*/u_macro       middle {east east west west}}

# Origins frozen with the outline, in um, from the derivation of the design
# specification (section 7.2)
set ::plan(macro_origins) {
  *u_index_queue_ram/u_macro            18.576  51.840
  *u_tag_ram/u_macro                    18.576   2.160
  *g_macro?0?.u_pool_ram/u_macro        57.456  51.840
  *g_macro?1?.u_pool_ram/u_macro        57.456   2.160
  *g_macro?2?.u_pool_ram/u_macro       109.728  51.840
  *g_macro?3?.u_pool_ram/u_macro       109.728   2.160
}

# Keep-out around every macro. The west macros leave a 17.5 um channel for
# the port registers, whose rows stay over 14 um long after the keep-out, so
# that they get taps.
set ::plan(macro_halo)   2.16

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

# Core grid straps, in um: M5 pitch, M5 width, M6 pitch, M6 width, M7
# pitch, and the M8 and M9 pitch (procedure define_core_grid)
set ::plan(core_grid) {2.7 0.12 5.4 0.288 5.4 10.8}

# Supply voltage of the slow corner, in V, for the static drop
set ::plan(supply_voltage,slow) 0.63

# Global route: the capacity held back on each layer, and the congestion
# iterations of a route. The first detailed route put almost every
# violation on M2 and M3, with M4 to M7 nearly empty, so the lower layers
# are held back harder. The global-route stage and the estimate of the
# layer RC correlation check both route with these.
set ::plan(grt_layer_adjustment)      {M2 0.50 M3 0.35 M4-M7 0.15}
set ::plan(grt_congestion_iterations) 100

# ---------------------------------------------------------------- placement

set ::plan(place_density) 0.72

# ---------------------------------------------------------------- stage margins

# Setup WNS in ps at SS that each stage may lose to the next, by the name of
# its summary, from the design specification (section 8.8), and that the
# ECO 1 stage may lose against the sign-off of release 1.1 (section 10.7).
# The stage-margin check judges the stages against it.
set ::plan(stage_loss) {
  1_synth_timing 25
  2_1_floorplan  30
  3_place        20
  4_cts          15
  5_1_grt        15
  5_2_route      10
  5_4_eco        10
  eco1           10
}

# ---------------------------------------------------------------- repair margins

# Setup margin of each repair in ps: the loss that its stage may lose to
# the next. Hold margin covers the gap between one-corner-per-session
# sign-off and the two-corner sessions.
set ::plan(setup_margin,place) [dict get $::plan(stage_loss) 3_place]
set ::plan(setup_margin,cts)   [dict get $::plan(stage_loss) 4_cts]
set ::plan(setup_margin,grt)   [dict get $::plan(stage_loss) 5_1_grt]
set ::plan(hold_margin)        15

# ---------------------------------------------------------------- scan

set ::plan(scan_chains) 8

# Scan enable tree: leaf size in loads, leaves grouped by the first three
# halvings (8 groups), and the buffer of each level
set ::plan(scan_en,leaf)        72
set ::plan(scan_en,group_depth) 3
set ::plan(scan_en,leaf_cell)   BUFx12f_ASAP7_75t_L
set ::plan(scan_en,group_cell)  BUFx16f_ASAP7_75t_L
set ::plan(scan_en,root_cell)   BUFx16f_ASAP7_75t_L
