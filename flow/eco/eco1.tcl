# ============================================================================
# eco1.tcl : spread tables carried into the routed database
# ============================================================================

source [file join [file dirname [info script]] .. scripts common.tcl]
source [file join [file dirname [info script]] .. scripts backend.tcl]

read_libraries
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_constraints
backend_layers

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_stage_timing "frozen final database"
set frozen_setup [sta::worst_slack -max -corner slow]

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_PLAN)
source [file join [file dirname [info script]] eco1_cone.tcl]
set unit $eco_plan(unit)

# ---------------------------------------------------------------- settings

# The stage may lose this much setup slack against the frozen database
# (settings), and hold keeps the flow's margin on the new cells' paths.
set eco_setup_loss           [expr {double([dict get $::plan(stage_loss) eco1])}]
set eco_chain_quota          2
set eco_repair_setup_margin  15
set eco_repair_hold_margin   4
set eco_hold_cell            BUFx2_ASAP7_75t_R
set eco_hold_buffers_max     6

set frozen_insts {}
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets whose pins change are routed again, and removed nets are counted
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

# ---------------------------------------------------------------- anchors

# Each net where the new cones meet unchanged logic, found by a top net of
# the same name or by a frozen pin on it
set nets {}
foreach {key top pins} $eco_plan(anchors) {
  set found NULL
  if {$top ne ""} {
    set found [$block findNet $top]
  }
  foreach candidate $pins {
    if {$found ne "NULL"} break
    lassign $candidate inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set found [$iterm getNet]
    }
  }
  if {$found eq "NULL"} {
    error "eco1: anchor $key not found in the database"
  }
  dict set nets $key $found
}
puts "eco1: [dict size $nets] anchors found"

# ---------------------------------------------------------------- replaced nets

# A replaced net keeps its wires and loads, and the new logic drives it.
# Its frozen driver, found behind any repair buffers, moves to a net of its
# own that the new logic reads.
set old_drivers {}
foreach {frozen_key new_key pins} $eco_plan(replace) {
  set roots {}
  foreach candidate $pins {
    lassign $candidate inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }
  if {[dict size $roots] != 1} {
    error "eco1: $frozen_key leads back to [dict size $roots] nets: [dict keys $roots]"
  }
  set root [lindex [dict values $roots] 0]
  set driver [driver_of $root]
  set frozen_net [odb::dbNet_create $block "$unit/eco1_net_frozen_[regsub -all {[^A-Za-z0-9]+} $frozen_key _]"]
  $driver disconnect
  $driver connect $frozen_net
  dict set nets $frozen_key $frozen_net
  dict set nets $new_key $root
  touch $root
  touch $frozen_net
  puts "eco1: [$root getName] now carries $new_key, its frozen driver [[$driver getInst] getName] drives [$frozen_net getName]"
}

# ---------------------------------------------------------------- new cells

# A new net's name keeps no hierarchy divider, which a SPEF reader would take
# for a path and drop the net's parasitics.
proc net_for {key} {
  global nets block unit
  if {![dict exists $nets $key]} {
    set name "$unit/eco1_net_[string trim [regsub -all {[^A-Za-z0-9]+} $key _] _]"
    dict set nets $key [odb::dbNet_create $block $name]
  }
  return [dict get $nets $key]
}

proc connect_pin {inst pin key} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  set net [net_for $key]
  $iterm connect $net
  touch $net
}

set new_insts {}
foreach {name master pins} $eco_plan(cells) {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin key} $pins {
    connect_pin $inst $pin $key
  }
  lappend new_insts $inst
}

# Added registers are scan flops from the start, on their descriptor's
# gated clock
set new_flops {}
foreach {name master data output} $eco_plan(registers) {
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco1: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  connect_pin $inst D $data
  connect_pin $inst QN $output
  lappend new_insts $inst
  lappend new_flops $inst
}
foreach {name sibling} $eco_plan(clocks) {
  set clock [[[$block findInst $sibling] findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $clock
  touch $clock
}

# ---------------------------------------------------------------- dead logic

# Cells whose outputs no longer reach a pin or port are removed, and their
# input nets are looked at again.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_flop $master] || [string match ICG* [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set queue $old_drivers
foreach key [dict keys $touched] {
  set net [dict get $touched $key]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $new_insts $inst] >= 0 || ![is_dead $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    touch $net
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}

# Nets left without pins go with their wires
set emptied 0
foreach key [dict keys $touched] {
  set net [dict get $touched $key]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $key
    incr emptied
  }
}
puts "eco1: [llength $new_insts] cells added ([llength $new_flops] registers), [llength $removed] removed, $emptied nets removed"

# ---------------------------------------------------------------- starting places

# Each new cell starts at the centre of the placed pins it connects to,
# which converges over a few passes for cells that meet only new cells.
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [dict get $placed $other_inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set next $placed
  foreach inst $new_insts {
    set centre [pin_centre $inst $placed]
    if {[llength $centre]} {
      dict set next $inst $centre
    }
  }
  set placed $next
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "eco1: [$inst getName] reaches no placed pin"
  }
  lassign [dict get $placed $inst] x y
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- scan

# Each added flop takes scan_en from the nearest leaf of the scan_en tree
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0} continue
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
  set net [$se getNet]
  if {![dict exists $leaves $net]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || $driver eq ""} continue
    set box [[$driver getInst] getBBox]
    dict set leaves $net [list [$box xMin] [$box yMin]]
  }
}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {net place} $leaves {
    lassign $place lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect $best
  touch $best
}

# Chains take two added flops each, each between the two chain neighbours
# that make the shortest detour, so chain lengths stay within one flop.
set chains {}
set handle [open $::env(ECO_CHAINS_IN) r]
set chain -1
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out length]} {
    dict set chains $chain ports [list $scan_in $scan_out]
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
    dict with chains $chain {
      lappend flops $flop
    }
  }
}
close $handle

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set choices {}
foreach inst $new_flops {
  set here [centre_of $inst]
  dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set best {}
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      set a [centre_of [$block findInst [lindex $flops $i]]]
      set b [centre_of [$block findInst [lindex $flops [expr {$i + 1}]]]]
      set detour [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {![llength $best] || $detour < [lindex $best 0]} {
        set best [list $detour $i]
      }
    }
    lappend choices [list [lindex $best 0] [$inst getName] $chain [lindex $best 1]]
  }
}
set quota {}
set taken {}
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice detour name chain position
  if {[dict exists $taken $name]} continue
  if {[dict exists $quota $chain] && [dict get $quota $chain] >= $eco_chain_quota} continue
  dict incr quota $chain
  dict set taken $name [list $chain $position]
}
if {[dict size $taken] != [llength $new_flops]} {
  error "eco1: [dict size $taken] of [llength $new_flops] added flops found a chain"
}

# Inserted from the chain's end backwards, so positions stay valid
set inserts {}
set scan_links {}
set scan_inputs {}
dict for {name place} $taken {
  lappend inserts [list {*}$place $name]
}
foreach insert [lsort -decreasing -integer -index 1 $inserts] {
  lassign $insert chain position name
  set flops [dict get $chains $chain flops]
  set next [$block findInst [lindex $flops [expr {$position + 1}]]]
  set flop [$block findInst $name]
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $shift_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $shift_net
  lappend scan_links $shift_net [[$flop findITerm QN] getNet]
  lappend scan_inputs [$next getName] SI [$flop getName] SI
  dict set chains $chain flops [linsert $flops [expr {$position + 1}] $name]
  puts [format "eco1: %s into chain %d after %s" $name $chain [lindex $flops $position]]
}

set handle [open [file join $::results_dir scan_chains.txt] w]
puts $handle "# chain scan_in scan_out length (flops follow, scan_in side first; each stage inverts)"
dict for {chain entry} $chains {
  lassign [dict get $entry ports] scan_in scan_out
  set flops [dict get $entry flops]
  puts $handle "chain $chain $scan_in $scan_out [llength $flops]"
  foreach flop $flops {
    puts $handle "  $flop"
  }
}
close $handle

# ---------------------------------------------------------------- repair of the new logic

# Repair may change the new cells, the nets they drive and the scan links
# that the insertion changed, and nothing else. Every net is timed on
# placement estimates, since the new nets have no extraction, and those read
# the head record's path better than the extraction after routing, so setup
# repair keeps 15 ps.
set frozen_names [dict keys $frozen_insts]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set free_nets {}
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      dict set free_nets [$net getName] $net
    }
  }
}
foreach net $scan_links {
  dict set free_nets [$net getName] $net
}
foreach name [dict keys $free_nets] {
  unset_dont_touch [get_nets $name]
}
puts "eco1: repair may change [llength $new_insts] cells and [dict size $free_nets] nets"

# The new logic lies on the block's closest path (the head record's port),
# so each new gate with a low-Vt twin that the flow may use takes it before
# repair. Registers keep the flow's flops.
set lvt_swaps 0
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {[string match {[DS]DF*} $master] || [string match ICG* $master]} continue
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
  set twin_name ${base}_ASAP7_75t_L
  set barred 0
  foreach pattern $::flow(DONT_USE_CELLS) {
    if {[string match $pattern $twin_name]} { set barred 1 }
  }
  set twin [$db findMaster $twin_name]
  if {!$barred && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr lvt_swaps
  }
}
puts "eco1: $lvt_swaps new gates take the low-Vt twin before repair"

estimate_parasitics -placement
report_stage_timing "placement estimates, before repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > [file join $::reports_dir 6_eco1_setup_placed.rpt]

# Only Vt swaps and sizing, since buffering, cloning and load splitting can
# put a new pin on a frozen net that feeds the new logic.
repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence {vt_swap sizeup} -verbose

# The select adds a gate to the frozen port path, which had about 44 ps of
# slack, and the odd-row port's mux runs beside it, so sizing the new cells
# alone leaves both a few ps short of the stage's margin. The frozen cells on
# the paths through the new logic may take a low-Vt twin in place: the Vt
# flavours of a cell share footprint, pins and pin access, so the frozen
# placement and wires stay, and the sign-off's [frozen] table counts such a
# cell as resized, not moved. The cone runs from the new cells forward to
# the registers, macros and ports that they reach, and backward from their
# data inputs to the registers that feed them. Clock and scan_en trees stay
# out of it.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set cone [eco1_cone $new_names]
foreach name $cone {
  unset_dont_touch [get_cells $name]
}
puts "eco1: [llength $cone] frozen cells on the paths through the new logic may take a low-Vt twin"
repair_timing -setup -setup_margin $eco_repair_setup_margin -sequence {vt_swap} -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set resized {}
foreach name $cone {
  set inst [$block findInst $name]
  set before [lindex [dict get $frozen_insts $name] 0]
  if {[[$inst getMaster] getName] ne $before} {
    lappend resized [list $name $before [[$inst getMaster] getName]]
  }
}
puts "eco1: [llength $resized] frozen cells took a low-Vt twin"

# Hold repair cannot buffer ahead of a frozen cell's pin while the frozen
# cells are held, so each scan link that misses hold gets delay buffers
# ahead of its scan input here, one at a time until it meets the margin.
proc hold_slack {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

set hold_buffers 0
foreach {inst_name pin_name} $scan_inputs {
  set inst [$block findInst $inst_name]
  for {set step 0} {$step < $eco_hold_buffers_max} {incr step} {
    set pin [get_pins $inst_name/$pin_name]
    set slack [hold_slack $pin]
    if {$slack >= $eco_repair_hold_margin} break
    lassign [$inst getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $eco_hold_cell \
      -location [list [microns $x] [microns $y]] \
      -buffer_name $unit/eco1_hold_$hold_buffers -net_name $unit/eco1_hold_net_$hold_buffers
    incr hold_buffers
    estimate_parasitics -placement
  }
  puts [format "eco1: %s/%s hold %.1f ps after %d buffers" $inst_name $pin_name [hold_slack [get_pins $inst_name/$pin_name]] $step]
}
report_stage_timing "placement estimates, after repair"

# Cells that repair added join the new cells, under the ECO's prefix
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    if {![string match $unit/eco1_* [$inst getName]]} {
      $inst rename $unit/eco1_repair_$repair_buffers
      incr repair_buffers
    }
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# ---------------------------------------------------------------- placement

# Fill is taken out for the whole ECO, as the frozen flow routed the block
# before its fill went in. The router's checker then finds the wires as the
# frozen router left them, and only the new and changed nets are routed.
set fill_masters $::backend(FILL_CELLS)
set removed_fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco1: [llength $removed_fill] fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal_placement
save_stage 6_1_eco1_place

# ---------------------------------------------------------------- routing

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $::reports_dir 6_eco1_drc.rpt] -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  stage_fail "$violations routing violations after the ECO"
}
global_connect

# ---------------------------------------------------------------- fill

# Fill that no new cell covers goes back under its own name. The rest of
# each taken-out fill cell's span is filled again with the widest fill of
# the same flavour that fits. The placer's filler command would fill every
# gap under new names, so the frozen fill is put back here instead.
set fill_widths {}
foreach master $fill_masters {
  dict set fill_widths $master [[$db findMaster $master] getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set restored 0
set refilled 0
set displaced {}
foreach entry $removed_fill {
  lassign $entry name master location orient
  lassign $location x y
  set width [dict get $fill_widths $master]
  set covers {}
  foreach new $new_insts {
    set box [$new getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMin] <= $y && [$box yMax] > $y} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  lappend displaced $name

  # Free spans of the old cell, between the new cells on it
  set spans {}
  set from $x
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover left right
    if {$left > $from} {
      lappend spans [list $from [expr {min($left, $x + $width)}]]
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $x + $width} {
    lappend spans [list $from [expr {$x + $width}]]
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  set candidates {}
  dict for {fill fill_width} $fill_widths {
    if {[string match *_$flavour $fill]} {
      lappend candidates [list $fill $fill_width]
    }
  }
  set candidates [lsort -integer -decreasing -index 1 $candidates]
  foreach span $spans {
    lassign $span left right
    while {$right - $left >= $site_width} {
      foreach candidate $candidates {
        lassign $candidate fill fill_width
        if {$fill_width <= $right - $left} break
      }
      set inst [odb::dbInst_create $block [$db findMaster $fill] "ECO1_FILLER_$refilled"]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr refilled
      set left [expr {$left + $fill_width}]
    }
  }
}
global_connect
set handle [open [file join $::reports_dir 6_eco1_displaced_fill.txt] w]
puts $handle [join [lsort $displaced] "\n"]
close $handle
puts "eco1: $restored fill cells restored, [llength $displaced] displaced, $refilled new fill cells"

# ---------------------------------------------------------------- checks

if {![design_is_routed -verbose]} {
  stage_fail "unrouted nets remain"
}
check_legal_placement
set antenna_violations [check_antennas -report_file [file join $::reports_dir 6_eco1_antenna.rpt]]
if {$antenna_violations != 0} {
  stage_fail "$antenna_violations antenna violations"
}
check_grid
if {[catch {finish_stage 6_eco1} message]} {
  write_db [file join $::results_dir 6_eco1-failed.odb]
  error $message
}

# ---------------------------------------------------------------- outputs

# The routed ECO database and its extraction; the Vt swaps of the next two
# sessions (eco1_vt.tcl) make the final database from them.
set staged [file join $::results_dir 6_eco1.odb.partial]
write_db $staged
extract_and_annotate [file join $::results_dir 6_eco1.spef]

report_stage_timing "extracted, after the ECO"
set setup [sta::worst_slack -max -corner slow]
set loss [expr {$frozen_setup - $setup}]
puts [format "eco1: setup %.1f ps, frozen %.1f ps, loss %.1f ps (margin %.1f ps), before the Vt swaps of eco1_vt.tcl" $setup $frozen_setup $loss $eco_setup_loss]
if {$loss > $eco_setup_loss} {
  puts "eco1: setup loss over the stage margin"
}

set new_names {}
foreach inst $new_insts {
  lappend new_names [$inst getName]
}
report_checks -path_delay max -through [get_cells $new_names] -group_path_count 10 \
  -format full_clock_expanded > [file join $::reports_dir 6_eco1_routed_setup.rpt]
report_checks -path_delay min -through [get_cells $new_names] -group_path_count 10 \
  -format full_clock_expanded > [file join $::reports_dir 6_eco1_routed_hold.rpt]
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  > [file join $::reports_dir 6_eco1_routed_all_setup.rpt]
report_checks -path_delay min -group_path_count 50 -format full_clock_expanded \
  > [file join $::reports_dir 6_eco1_routed_all_hold.rpt]

set handle [open [file join $::reports_dir 6_eco1_cells.txt] w]
foreach inst $new_insts {
  puts $handle "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $handle "removed $name [lindex [dict get $frozen_insts $name] 0]"
}
foreach entry [lsort -index 0 $resized] {
  lassign $entry name before after
  puts $handle "resized $name $before $after"
}
close $handle

# Boxes of the new cells in microns, for the layout picture
set handle [open [file join $::reports_dir 6_eco1_boxes.txt] w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $handle [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $handle

write_summary 6_eco1 [concat [timing_figures] [utilization_figures] \
  [list frozen_setup_ss_ps [format %.1f $frozen_setup] setup_loss_ps [format %.1f $loss] \
        setup_margin_ps $eco_setup_loss cells_added [llength $new_insts] cells_removed [llength $removed] \
        cells_resized [llength $resized] \
        hold_buffers $hold_buffers repair_buffers $repair_buffers \
        fill_displaced [llength $displaced] nets_routed [dict size $touched] \
        antenna_violations $antenna_violations]]

file rename -force $staged [file join $::results_dir 6_eco1.odb]
puts "6_eco1: wrote [file join $::results_dir 6_eco1.odb]"
