# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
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

# Chains by location. The flops are cut into equal horizontal strips, chain
# i taking strip i from the north, and each strip is ordered west to east.
# SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set chains $::plan(scan_chains)

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }
  set flops [lsort -integer -decreasing -index 2 $flops]

  set handle [open $chain_file w]
  puts $handle "# chain scan_in scan_out length (flops follow, scan_in side first; each stage inverts)"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set strip [lsort -integer -increasing -index 1 [lrange $flops $start [expr {$end - 1}]]]
    set start $end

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

    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $strip]"
    foreach entry $strip {
      set flop [lindex $entry 0]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $handle "  [$flop getName]"
    }
    reconnect_scan_out $scan_out $previous
  }
  close $handle
  remove_dead_ties
  return $count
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
    set input [$driver findITerm A]
    $input disconnect
    $input connect $last_net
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
