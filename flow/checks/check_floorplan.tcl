# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] .. settings.tcl]

# ---------------------------------------------------------------- targets

set target(utilization) 54.0
set target(utilization_tolerance) 3.0
set target(aspect) 2.2
set target(aspect_tolerance) 0.1
set target(die) {193.75 88.29}
set target(pin_layers) {M4 M6}
set target(signal_layers) {M2 M7}
set target(supply_pin_layer) M9
set target(scan_chains) 8

set failures 0

proc item {ok name detail} {
  puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {name} {
  return [string map {"\\" ""} $name]
}

# ---------------------------------------------------------------- design

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL  database                   $odb_file missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- settings

item [expr {$::plan(utilization) == $target(utilization) / 100.0}] "setting utilization" "$::plan(utilization)"
item [expr {$::plan(aspect) == $target(aspect)}] "setting aspect" "$::plan(aspect)"
item [expr {$::plan(signal_layers) eq $target(signal_layers) && \
            $::flow(MIN_ROUTING_LAYER) eq [lindex $target(signal_layers) 0] && \
            $::flow(MAX_ROUTING_LAYER) eq [lindex $target(signal_layers) 1]}] \
  "setting signal layers" "plan $::plan(signal_layers), platform $::flow(MIN_ROUTING_LAYER)..$::flow(MAX_ROUTING_LAYER)"
item [expr {$::plan(supply_pin_layer) eq $target(supply_pin_layer)}] "setting supply pin layer" $::plan(supply_pin_layer)
item [expr {$::plan(pin_layers) eq $target(pin_layers)}] "setting pin layers" $::plan(pin_layers)
item [expr {$::plan(scan_chains) == $target(scan_chains)}] "setting scan chains" $::plan(scan_chains)

# ---------------------------------------------------------------- outline and utilization

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($ratio - $target(aspect)) <= $target(aspect_tolerance)}] "outline ratio" \
  [format "%.3f (%.2f x %.2f um)" $ratio [um [$die dx]] [um [$die dy]]]

# The outline frozen with the RTL
lassign $target(die) frozen_width frozen_height
item [expr {abs([um [$die dx]] - $frozen_width) < 0.005 && abs([um [$die dy]] - $frozen_height) < 0.005}] \
  "frozen outline" [format "%.2f x %.2f um, frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
item [expr {$::plan(die) eq $target(die)}] "setting outline" $::plan(die)
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_ok 1
foreach value $core_box planned $::plan(core) {
  if {abs($value - $planned) > 0.001} {
    set core_ok 0
  }
}
item $core_ok "frozen core" "[format {%.3f %.3f %.3f %.3f} {*}$core_box] um, frozen $::plan(core)"

# Starting utilization counts the synthesized cells at scan-flop area and
# the macros against the core
set summary [file join [file dirname [file dirname $odb_file]] reports 1_synth.summary]
set start ""
if {[file exists $summary]} {
  set handle [open $summary r]
  while {[gets $handle line] >= 0} {
    lassign $line key value
    set synth($key) $value
  }
  close $handle
  if {[info exists synth(cell_area_scan_um2)] && [info exists synth(macro_area_um2)]} {
    set start [expr {100.0 * ($synth(cell_area_scan_um2) + $synth(macro_area_um2)) / $core_area}]
  }
}
if {$start eq ""} {
  item 0 "starting utilization" "synthesis summary not read from $summary"
} else {
  item [expr {abs($start - $target(utilization)) <= $target(utilization_tolerance)}] "starting utilization" \
    [format "%.1f%% (target %.0f +- %.0f)" $start $target(utilization) $target(utilization_tolerance)]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  %-26s %.1f%%" "placed utilization" [expr {100.0 * $placed_area / $core_area}]]

# ---------------------------------------------------------------- macros

proc facing {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

# Side on which most cells on a macro's signal pins lie, clock aside. A
# count, not a mean, so that a net that also runs far across the die does
# not decide it.
proc logic_side {macro} {
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[string match *clk [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {([$cell xMin] + [$cell xMax]) / 2.0 < $middle} {
        incr west
      } else {
        incr east
      }
    }
  }
  if {$west == $east} {
    return [list none $west $east]
  }
  return [list [expr {$west > $east ? "west" : "east"}] $west $east]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item [expr {[llength $macros] == 6}] "macro count" [llength $macros]

foreach role {index_queue tag_table pool} {
  lassign $::plan(macro,$role) master pattern band sides
  set found [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master && [string match $pattern [plain [$inst getName]]] ? $inst : [continue]}}]]
  set expected [expr {$role eq "pool" ? 4 : 1}]
  item [expr {[llength $found] == $expected}] "macros found as $role" [llength $found]
  set index 0
  foreach inst $found {
    set side [lindex $sides [expr {min($index, [llength $sides] - 1)}]]
    lassign [logic_side $inst] toward west east
    item [expr {[facing $inst] eq $side && $toward eq $side}] "macro orientation" \
      "[plain [$inst getName]] [$inst getOrient], pins $side, cells west $west, east $east"
    set origin {}
    foreach {origin_pattern x y} $::plan(macro_origins) {
      if {[string match $origin_pattern [plain [$inst getName]]]} {
        set origin [list $x $y]
      }
    }
    set location [$inst getLocation]
    item [expr {[llength $origin] && abs([um [lindex $location 0]] - [lindex $origin 0]) < 0.001 && \
                abs([um [lindex $location 1]] - [lindex $origin 1]) < 0.001}] "macro origin" \
      [format "%s at %.3f %.3f, frozen %s" [plain [$inst getName]] [um [lindex $location 0]] [um [lindex $location 1]] $origin]
    incr index
  }
}

# Keep-outs, with a blockage over each macro and its halo and no cell inside
set halo [expr {round($::plan(macro_halo) * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1 && ![$blockage isSoft]} {
      set covered 1
    }
  }
  item $covered "macro keep-out" "[plain [$inst getName]] halo [format %.2f $::plan(macro_halo)] um"
  lappend keepouts [list $x0 $y0 $x1 $y1]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
item [expr {$intruders == 0}] "cells in keep-outs" $intruders

# ---------------------------------------------------------------- pins

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

foreach side {west east} {
  set misplaced {}
  set previous ""
  set order_ok 1
  set count 0
  set ordered {}
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  foreach pattern $::plan(pins,$side) {
    set group [lsort -dictionary [lmap name $names {expr {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0 ? $name : [continue]}}]]
    lappend ordered {*}$group
  }
  foreach name $ordered {
    set bterm [$block findBTerm $name]
    lassign [pin_edge $bterm] edges layers
    if {$edges ne $side || [llength $layers] != 1 || [lsearch -exact $target(pin_layers) $layers] < 0} {
      lappend misplaced "$name ($edges $layers)"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$previous ne "" && $y >= $previous} {
      set order_ok 0
    }
    set previous $y
    incr count
  }
  item [expr {![llength $misplaced]}] "pins on the $side edge" \
    "$count on M4/M6[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
  item $order_ok "pin order $side" "north to south as planned"
}
set unplanned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set planned 0
  foreach pattern [concat $::plan(pins,west) $::plan(pins,east)] {
    if {[string match $pattern $name]} {
      set planned 1
    }
  }
  if {!$planned} {
    incr unplanned
  }
}
item [expr {$unplanned == 0}] "ports without an edge" $unplanned

# Supply pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    item 0 "supply pins $net" "no block pin"
    continue
  }
  set layers {}
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      incr count
    }
  }
  set layers [lsort -unique $layers]
  item [expr {$count > 0 && $layers eq $target(supply_pin_layer)}] "supply pins $net" "$count on $layers"
}

# ---------------------------------------------------------------- scan

set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
item [expr {$flops > 0 && ![llength $plain_flops]}] "every flop a scan flop" \
  "$flops SDFH, [llength $plain_flops] other[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 3]" : ""}]"

# Next stage of a chain from a net, an SI pin or scan_out, through buffers
proc chain_next {net port} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set complete 0
set visited 0
for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    item 0 "scan chain $chain" "scan_in\[$chain\] not connected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ok 0
  set detail ""
  while {1} {
    set next [chain_next $net $port]
    if {[llength $next] != 1} {
      set detail "stage $length fans out to [llength $next] scan inputs"
      break
    }
    if {$next eq "port"} {
      set ok 1
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || $length > $flops} {
      set detail "broken after $length flops"
      break
    }
  }
  if {$ok} {
    incr complete
    incr visited $length
    set detail "$length flops"
  }
  item $ok "scan chain $chain" $detail
}
item [expr {$complete == $target(scan_chains)}] "scan chain count" "$complete of $target(scan_chains)"
item [expr {$visited == $flops}] "flops on chains" "$visited of $flops"

# ---------------------------------------------------------------- verdict

if {$failures} {
  puts "check_floorplan: FAIL, $failures item(s)"
  exit 1
}
puts "check_floorplan: PASS"
