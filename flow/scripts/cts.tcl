# ============================================================================
# cts.tcl : clock tree, scan chains by leaf, repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_db [file join $::results_dir 3_place.odb]
read_constraints
backend_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------- high-fanout input ports

# buffer_ports skips inputs under case analysis, and repair_design skips
# nets that the case analysis holds constant, so placement left scan_en
# reaching every flop unbuffered. A high-fanout input gets a port buffer
# here, and its case is lifted for one repair_design, which builds the
# tree below that buffer.
set primary [lindex $::flow(VT_LIST) 0]
set suffix  [string range $primary 0 end-2]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} continue
  if {[llength [$net getITerms]] <= 64} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_$suffix \
    -buffer_name [$bterm getName]_port_buffer
  lappend buffered [$bterm getName]
}
if {[llength $buffered]} {
  puts "cts: port buffers on $buffered"
  set held [lsearch -inline -all $buffered scan_en]
  estimate_parasitics -placement
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
  detailed_placement
}

# ---------------------------------------------------------------- macro clock pins

# The tree builder gives the register files a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the net
# here and hung on the register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$term missing or unconnected"
    }
    dict lappend macro_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "cts: clock pins of [dict size $macro_clock_pins] macros taken off the clock net"

# ---------------------------------------------------------------- clock tree

set buffers [list BUFx4_ASAP7_75t_$suffix BUFx8_ASAP7_75t_$suffix BUFx12_ASAP7_75t_$suffix]

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$suffix \
  -buf_list $buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ---------------------------------------------------------------- macro clocks onto the register tree

# Each macro gets a clock buffer of its own beside its pins, fed two tree
# levels above the nearest ungated leaf buffer. Its own buffer then stands
# in for one of those levels, and the macro is clocked near the register
# mean. The register files' clock pins are 25 fF each: hung on a leaf or a
# trunk net directly, they slowed every register on it by up to 80 ps.
set leaf_drivers [ungated_leaf_drivers clk]
if {![llength $leaf_drivers]} {
  error "cts: no ungated leaf buffer found on the tree"
}
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$suffix]
set index 0
dict for {inst pins} $macro_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {!$found} {
    error "cts: no location for the clock pins of [$inst getName]"
  }

  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set upper [driver_of $feed]
  if {$upper ne "" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
    set feed [[[$upper getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Just outside the keep-out on the pin side; legalized below
  set step [dbu [expr {$::plan(macro_halo) + 1.0}]]
  set x [expr {[pin_side $inst] eq "west" ? $x - $step - [$clock_buffer getWidth] : $x + $step}]
  $buffer setLocation $x [expr {$y - $y % [dbu 0.27]}]
  $buffer setPlacementStatus PLACED

  puts [format "cts: %s clocked by %s from %s (leaf buffer %.1f um away)" [$inst getName] \
    [$buffer getName] [$feed getName] [microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints on the built tree

# The port delays follow the tree through the mean register arrival, so
# the SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
backend_layers
estimate_parasitics -placement

# ---------------------------------------------------------------- scan chains by clock leaf

# Chains stitched by location join flops on leaves up to 100 ps apart at
# SS, and hold repair then buffered most scan links, so they are stitched
# again leaf by leaf. Five in six links between leaves that part four or
# more tree levels up needed a hold buffer, which is why a level costs as
# much as 20 um of detour. The list is renamed into place with the
# database, so that a failed stage leaves the list of 3_place.
set scan_window       40
set scan_level_weight 20
set scan_skew_weight  2

set chain_file [file join $::results_dir scan_chains.txt]
lassign [stitch_scan_chains_by_leaf $chain_file.new $scan_window $scan_level_weight $scan_skew_weight] \
  scan_flops scan_leaves scan_leaf_changes
puts "cts: $scan_flops scan flops on $scan_leaves clock leaves, $scan_leaf_changes links between leaves"
estimate_parasitics -placement

report_stage_timing "after the tree, before repair"

# ---------------------------------------------------------------- timing repair

# The register file inputs need about 50 ps of hold, which the Liberty
# checks give.
set setup_margin $::plan(setup_margin,cts)
set hold_margin  $::plan(hold_margin)

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# ---------------------------------------------------------------- legal placement

detailed_placement
optimize_mirroring
check_legal_placement
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

report_stage_timing "after repair"
source [file join [file dirname [info script]] .. checks clock_report.tcl]
set clock_figures [clock_arrival_report [file join $::reports_dir 4_cts_clock.rpt]]

write_summary 4_cts [concat [timing_figures] [utilization_figures] $clock_figures \
  [list clock_buffers [count_clock_buffers] hold_buffers [count_instances_like hold*] \
        scan_clock_leaves $scan_leaves scan_leaf_changes $scan_leaf_changes]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 4_cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 4_cts_hold.rpt]

# ---------------------------------------------------------------- checks

check_grid
close_stage 4_cts
file rename -force $chain_file.new $chain_file
