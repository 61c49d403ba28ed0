# ============================================================================
# eco1_cone.tcl : frozen cells on the paths through the new logic of ECO 1
# ============================================================================

# The cone runs from the new cells forward to the registers, macros and
# ports that they reach, and backward from their data inputs to the
# registers that feed them. Clock gates, the clock tree and the scan_en tree
# stay out of it. new_names is a dict whose keys are the new cells' names;
# the result lists the other cells of the cone.
proc eco1_cone_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [is_flop $master] || [string match ICG* [$master getName]] ||
                [regexp {^(clkbuf|delaybuf|scan_en)} [$inst getName]]}]
}

proc eco1_cone {new_names} {
  set block [ord::get_db_block]
  set cone {}
  set queue {}
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1_cone: new cell $name is missing"
    }
    lappend queue $inst forward $inst backward
  }
  while {[llength $queue]} {
    lassign $queue inst direction
    set queue [lrange $queue 2 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set next {}
      if {$direction eq "forward" && [$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { lappend next [$other getInst] }
        }
      } elseif {$direction eq "backward" && [$iterm isInputSignal] &&
                [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend next [$other getInst] }
        }
      }
      foreach other $next {
        set name [$other getName]
        if {[dict exists $new_names $name] || [eco1_cone_stop $other]} continue
        if {[dict exists $cone $name $direction]} continue
        dict set cone $name $direction 1
        lappend queue $other $direction
      }
    }
  }
  return [dict keys $cone]
}
