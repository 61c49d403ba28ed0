# ============================================================================
# scan.tcl : scan flop swap, chain stitching by location and clock leaf
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour. SE goes to
# scan_en, and SI loops back to the flop's own QN until the chains are
# stitched, so that the temporary net adds no pull to global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "scan: no scan twin for $old_master"
    }

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach term {CLK D QN} {
      set net [dict get $nets $term]
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  return $swapped
}

# Scan flops with the centre of each, in dbu
proc scan_flop_centres {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $flops] < $::plan(scan_chains)} {
    error "scan: [llength $flops] flops for $::plan(scan_chains) chains"
  }
  return $flops
}

# Chains by location. The flops are cut into equal horizontal strips, chain
# i taking strip i from the north, and each strip is ordered west to east.
proc stitch_scan_chains {chain_file} {
  set chains $::plan(scan_chains)
  set flops [lsort -integer -decreasing -index 2 [scan_flop_centres]]
  set count [llength $flops]

  set members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lsort -integer -increasing -index 1 [lrange $flops $start [expr {$end - 1}]]]
    lappend members [lmap entry $strip {lindex $entry 0}]
    set start $end
  }

  connect_scan_chains $members $chain_file
  remove_dead_ties
  return $count
}

# Chains by clock leaf, once the tree is built and timed. A link between
# two leaves needs hold buffers when the capturing flop is clocked later,
# and it also loses the derate on the clock path below the last common
# buffer of the two leaves. The flops of a leaf stay together, and the
# leaves are cut into equal horizontal strips by centre, north first, so
# that a leaf on a strip boundary is split between two chains. Along each
# strip the next leaf is the cheapest of those within window um east of
# the westmost one left. Its cost is its distance in um, level_weight um
# for each tree level below the common buffer and skew_weight um for each
# ps by which it is clocked later than the last leaf.
proc stitch_scan_chains_by_leaf {chain_file window level_weight skew_weight} {
  set chains $::plan(scan_chains)
  set flops [scan_flop_centres]
  set count [llength $flops]

  set leaves {}
  foreach entry $flops {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan: [[lindex $entry 0] getName] has no clock net"
    }
    dict lappend leaves $net $entry
  }

  # Late arrival at SS, early arrival at FF and the clock nets above each
  # leaf, nearest first
  set arrivals {}
  set ancestors {}
  dict for {net entries} $leaves {
    set pin [get_pins "[[lindex $entries 0 0] getName]/CLK"]
    dict set arrivals $net [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    dict set ancestors $net [clock_net_ancestors $net]
  }

  # Leaves north to south, flops of a leaf north to south
  set ordered {}
  foreach leaf [lsort -real -decreasing -index 2 [leaf_centres $leaves]] {
    lappend ordered {*}[lsort -integer -decreasing -index 2 [dict get $leaves [lindex $leaf 0]]]
  }

  set window [dbu $window]
  set level_weight [dbu $level_weight]
  set skew_weight [expr {double([dbu $skew_weight])}]
  set members {}
  set changes 0
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set pieces {}
    foreach entry [lrange $ordered $start [expr {$end - 1}]] {
      dict lappend pieces [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set start $end

    set left [lsort -real -increasing -index 1 [leaf_centres $pieces]]
    set chain_flops {}
    set last ""
    while {[llength $left]} {
      set limit [expr {[lindex $left 0 1] + $window}]
      set best 0
      set best_cost ""
      for {set index 0} {$last ne "" && $index < [llength $left] && [lindex $left $index 1] <= $limit} {incr index} {
        lassign [lindex $left $index] net x y
        lassign $last last_net last_x last_y
        lassign [dict get $arrivals $net] late early
        lassign [dict get $arrivals $last_net] last_late last_early
        set later [expr {max(0.0, $late - $last_late, $early - $last_early)}]
        set last_ancestors [dict get $ancestors $last_net]
        set levels 0
        foreach above [dict get $ancestors $net] {
          if {$above in $last_ancestors} break
          incr levels
        }
        set cost [expr {abs($x - $last_x) + abs($y - $last_y) + $level_weight * $levels + $skew_weight * $later}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      set last [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend chain_flops {*}[serpentine [dict get $pieces [lindex $last 0]]]
    }
    lappend members $chain_flops
    incr changes [expr {[dict size $pieces] - 1}]
  }

  connect_scan_chains $members $chain_file
  return [list $count [dict size $leaves] $changes]
}

# A clock net and the nets above it through buffers, inverters and clock
# gates, up to the net of the clock port
proc clock_net_ancestors {net} {
  set found [list $net]
  while {[llength $found] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input "NULL"
    foreach term {A CLK} {
      set iterm [$driver findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    lappend found $net
  }
  return $found
}

# Centre of each group of flops, as {key x y} in dbu
proc leaf_centres {groups} {
  set centres {}
  dict for {key entries} $groups {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set size [llength $entries]
    lappend centres [list $key [expr {$x / $size}] [expr {$y / $size}]]
  }
  return $centres
}

# Columns from west to east, as many as the square root of the count,
# taken north to south and south to north in turn
proc serpentine {entries} {
  set entries [lsort -integer -increasing -index 1 $entries]
  set size [expr {int(ceil(sqrt([llength $entries])))}]
  set path {}
  set down 1
  for {set first 0} {$first < [llength $entries]} {incr first $size} {
    set column [lrange $entries $first [expr {$first + $size - 1}]]
    set column [lsort -integer -index 2 [expr {$down ? "-decreasing" : "-increasing"}] $column]
    lappend path {*}[lmap entry $column {lindex $entry 0}]
    set down [expr {!$down}]
  }
  return $path
}

# Stitches chain i from scan_in[i] through its flops in order to
# scan_out[i], and lists the chains in chain_file. SDFH has only QN, so
# every stage inverts.
proc connect_scan_chains {members chain_file} {
  set block [ord::get_db_block]
  set handle [open $chain_file w]
  puts $handle "# chain scan_in scan_out length (flops follow, scan_in side first; each stage inverts)"
  set chain 0
  foreach flops $members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: ports of chain $chain not found"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }

    # A chain stitched again starts behind the port buffer
    set loads [$previous getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set previous [[$buffer findITerm Y] getNet]
    }

    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $handle "  [$flop getName]"
    }
    reconnect_scan_out $scan_out $previous
    incr chain
  }
  close $handle
}

# The RTL drives scan_out low, through a port buffer or straight from a tie
# cell. The buffer is kept and driven by the chain's last flop.
proc reconnect_scan_out {port last_net} {
  set net [$port getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set input [$driver findITerm A]
    $input disconnect
    $input connect $last_net
    $driver setDoNotTouch $kept
    return
  }
  $port disconnect
  $port connect $last_net
}

proc remove_dead_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
}
