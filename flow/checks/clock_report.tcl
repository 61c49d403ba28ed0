# ============================================================================
# clock_report.tcl : clock arrival at registers and macro clock pins
# ============================================================================

# Sourced by a stage with its design loaded, or run alone on CHECK_ODB
# (with CHECK_SPEF for extracted parasitics).

# ---------------------------------------------------------------- measurement

# Late arrival of the rising clock at one pin, by corner, in ps. A clock
# that is still ideal is no measurement.
proc clock_pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock kind]} continue
    if {$kind ne "prop"} {
      $paths finish
      error "clock $clock is ideal at [get_full_name $pin]"
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

proc clock_statistics {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

# Writes the table and returns summary figures. Fails when any clock pin of
# a register or macro has no propagated arrival at a corner.
proc clock_arrival_report {file} {
  sta::worst_slack_cmd max
  set corners {slow fast}
  foreach corner $corners {
    set arrivals(register,$corner) {}
    set arrivals(macro,$corner) {}
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
    if {$master eq "NULL" || ![$master isBlock]} {
      lappend pins register $pin
    }
  }
  # Every clock pin of every macro by its Liberty view, connected or not,
  # so that a pin left off the tree fails the report
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend pins macro $pin
      }
    }
  }
  set missing {}
  foreach {group pin} $pins {
    set found [clock_pin_arrivals $pin]
    foreach corner $corners {
      if {![dict exists $found $corner]} {
        lappend missing "[get_full_name $pin] ($corner)"
        continue
      }
      lappend arrivals($group,$corner) [dict get $found $corner]
    }
  }
  if {[llength $missing]} {
    error "clock report: no arrival at [llength $missing] pins, first [lindex $missing 0]"
  }

  set handle [open $file w]
  puts $handle [format "%-6s %-9s %7s %9s %9s %9s %9s" corner group pins mean_ps min_ps max_ps spread_ps]
  set figures {}
  foreach corner $corners {
    foreach group {register macro} {
      if {![llength $arrivals($group,$corner)]} {
        close $handle
        error "clock report: no $group clock pins measured at $corner"
      }
      lassign [clock_statistics $arrivals($group,$corner)] count mean low high spread
      set stats($group,$corner) [list $mean $spread]
      puts $handle [format "%-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $corner $group $count $mean $low $high $spread]
    }
    lassign $stats(register,$corner) register_mean register_spread
    lassign $stats(macro,$corner) macro_mean macro_spread
    set offset [expr {$macro_mean - $register_mean}]
    puts $handle [format "%-6s %-9s %7s %9.1f" $corner "macro-reg" "" $offset]
    lappend figures clock_insertion_${corner}_ps [format %.1f $register_mean]
    lappend figures clock_skew_${corner}_ps [format %.1f $register_spread]
    lappend figures macro_clock_offset_${corner}_ps [format %.1f $offset]
  }
  close $handle

  set handle [open $file r]
  puts [read $handle]
  close $handle
  return $figures
}

# ---------------------------------------------------------------- alone

if {[catch {ord::get_db_block} loaded] || $loaded eq "NULL"} {
  source [file join [file dirname [info script]] .. scripts common.tcl]
  source [file join [file dirname [info script]] .. scripts backend.tcl]
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL  clock report: no database in CHECK_ODB"
    exit 1
  }
  read_libraries
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  read_constraints
  backend_layers
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set name [file rootname [file tail $::env(CHECK_ODB)]]
  if {[catch {clock_arrival_report [file join $::reports_dir ${name}_clock.rpt]} figures]} {
    puts "FAIL  $figures"
    exit 1
  }

  # Tree targets of the design specification, section 5.1
  set limits {
    clock_insertion_slow_ps    450
    clock_skew_slow_ps         80
    clock_skew_fast_ps         60
    macro_clock_offset_slow_ps 20
    macro_clock_offset_fast_ps 20
  }
  set failures 0
  foreach {figure limit} $limits {
    set value [dict get $figures $figure]
    set ok [expr {abs($value) <= $limit}]
    puts [format "%-4s  %-28s %8.1f ps, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $figure $value $limit]
    if {!$ok} {
      incr failures
    }
  }
  if {$failures} {
    puts "FAIL  clock report for $name: $failures figures over their limits"
    exit 1
  }
  puts "PASS  clock report for $name"
}
