# ============================================================================
# scan_enable_report.tcl : scan_en tree levels, cells and arrivals
# ============================================================================

source $::env(FLOW_VARS)
source $::flow(PLATFORM_TCL)
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set limit  $::env(CHECK_LIMIT_PS)
set failures {}

foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}[lsearch -inline -all -not [list $::env(CHECK_SPEF)] placement]] {
  if {![file exists $file]} {
    puts "FAIL  input        $file missing"
    puts "SCAN ENABLE REPORT FAIL"
    exit 1
  }
}

# ---------------------------------------------------------------- design

read_lef $::flow(TECH_LEF)
read_lef $::flow(SC_LEF)
foreach lef $::flow(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner_libs [expr {$corner eq "slow" ? $::flow(SLOW_LIB_FILES) : $::flow(FAST_LIB_FILES)}]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) eq "placement"} {
  source $::flow(SET_RC_TCL)
  source [file join [file dirname [info script]] .. setup layer_rc_fit.tcl]
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}

set block [ord::get_db_block]

# ---------------------------------------------------------------- tree walk

# Buffers below the port are the tree; any other cell is a load, at the
# number of buffers between it and the port.
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts "FAIL  port         scan_en missing or unconnected"
  puts "SCAN ENABLE REPORT FAIL"
  exit 1
}
set level 0
set nets [list [[$bterm getNet] getName]]
set tree_cells {}
set load_levels {}
set loads {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        dict incr tree_cells $master
        lappend next [[[$inst findITerm Y] getNet] getName]
      } else {
        dict incr load_levels $level
        lappend loads [list $pin "$master/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set nets $next
  incr level
}

# ---------------------------------------------------------------- arrivals

# Paths from the port, which also build the timing graph
set port [get_ports scan_en]
report_checks -from $port -path_delay max -fields {fanout cap slew} -digits 1 > [file join $out scan_enable_${corner}_max.rpt]
report_checks -from $port -path_delay min -fields {fanout cap slew} -digits 1 > [file join $out scan_enable_${corner}_min.rpt]
set setup_slack [get_property $port slack_max]
set hold_slack  [get_property $port slack_min]
foreach slack [list $setup_slack $hold_slack] {
  if {![string is double -strict $slack]} {
    lappend failures "no slack on scan_en ($slack)"
  }
}

proc pin_arrival {pin min_max} {
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no $min_max arrival at [get_full_name $pin]"
  }
  return [expr {$min_max eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

set root_pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
if {[llength $root_pin] != 1} {
  lappend failures "port net has [llength $root_pin] loads, a port buffer alone expected"
  set root_pin [lindex $root_pin 0]
}
set root_late  [pin_arrival $root_pin max]
set root_early [pin_arrival $root_pin min]

set rows {}
foreach {kind pattern} {scan_flop SDFH*/SE clock_gate ICG*/SE other *} {
  set count 0
  set late  -1e30
  set early 1e30
  foreach load $loads {
    lassign $load pin name
    if {![string match $pattern $name] || [info exists counted($pin)]} continue
    set counted($pin) 1
    set late  [expr {max($late,  [pin_arrival $pin max])}]
    set early [expr {min($early, [pin_arrival $pin min])}]
    incr count
  }
  if {$count == 0} {
    if {$kind ne "other"} {
      lappend failures "no $kind loads on scan_en"
    }
    continue
  }
  lappend rows [list $kind $count $late $early [expr {$late - $root_late}] [expr {$early - $root_early}]]
}

# ---------------------------------------------------------------- report

set levels [lsort -integer [dict keys $load_levels]]
set buffers 0
dict for {master count} $tree_cells {
  incr buffers $count
}
set lines {}
lappend lines "scan_en tree at [string toupper [string index $corner 0]][string range $corner 1 end] ([file tail $::env(CHECK_ODB)], mode shift)"
lappend lines ""
lappend lines [format "%-22s %s" "buffer levels to loads" [join [lmap level $levels {format "%d (%d loads)" $level [dict get $load_levels $level]}] ", "]]
lappend lines [format "%-22s %d" "tree buffers" $buffers]
dict for {master count} $tree_cells {
  lappend lines [format "  %-20s %d" $master $count]
}
lappend lines [format "%-22s %.1f ps late, %.1f ps early" "port buffer input" $root_late $root_early]
lappend lines [format "%-22s %.1f ps" "tree delay limit" $limit]
lappend lines ""
lappend lines [format "%-12s %6s %12s %12s %12s %12s" load_kind loads latest_ps earliest_ps tree_late_ps tree_early_ps]
foreach row $rows {
  lassign $row kind count late early tree_late tree_early
  lappend lines [format "%-12s %6d %12.1f %12.1f %12.1f %12.1f" $kind $count $late $early $tree_late $tree_early]
}
lappend lines ""
lappend lines [format "%-22s %.1f ps setup, %.1f ps hold" "slack from scan_en" $setup_slack $hold_slack]

# The tree's own delay, port buffer input to the latest load
foreach row $rows {
  lassign $row kind count late early tree_late tree_early
  if {$tree_late > $limit} {
    lappend failures [format "tree delay %.1f ps to a %s load, over %.1f ps" $tree_late $kind $limit]
  }
}

set handle [open [file join $out scan_enable_$corner.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "SCAN ENABLE REPORT FAIL"
  exit 1
}
puts "SCAN ENABLE REPORT PASS"
