# ============================================================================
# views_sdc.tcl : standalone mode constraints with numeric port budgets
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] views_liberty.tcl]

set corner        $::env(VIEW_CORNER)
set mode          $::env(VIEW_MODE)
set sdc_in        $::env(VIEW_SDC_IN)
set sdc_out       $::env(VIEW_SDC_OUT)
set database      $::env(VIEW_ODB)
set spef          $::env(VIEW_SPEF)
set run           $::env(VIEW_RUN)
set logs          $::env(VIEW_LOGS)
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

# ---------------------------------------------------------------- design

source $::flow(PLATFORM_TCL)
foreach lib [view_liberty_files $::flow($liberty_files) $::env(VIEW_LIBERTY_DIR)] {
  read_liberty $lib
}
file delete -force $::env(VIEW_LIBERTY_DIR)
read_db $database
read_spef $spef

# ---------------------------------------------------------------- constraints as sign-off reads them

# The committed SDC places its port budgets at the register nearest the
# mean clock arrival. The SPEF is read again after it, because a load set
# after the first read is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc_in
read_spef $spef

# One clock and its mean arrival
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "views_sdc: [llength $clocks] clocks in $sdc_in, one expected"
}
set clock_name [get_name [lindex $clocks 0]]
set mean [mean_clock_arrival $clock_name]

# ---------------------------------------------------------------- reference arrivals

# Rising arrival of the clock at a register clock pin, from its edge.
# OpenSTA counts a -max budget from the late arrival and a -min budget
# from the early one.
proc rise_arrival {pin_name side} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
    if {$kind ne "prop"} {
      $paths finish
      error "views_sdc: clock $clock is ideal at $pin_name"
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "views_sdc: no $side clock arrival at $pin_name"
  }
  return $found
}

# ---------------------------------------------------------------- rewrite

# The constraints as the session resolved them stay with the logs
set resolved [file join $logs [file rootname [file tail $sdc_out]]_resolved.sdc]
write_sdc -no_timestamp -digits 6 $resolved
set handle [open $resolved r]
set lines [split [read $handle] "\n"]
close $handle

# Each port delay with its reference pin becomes a number
set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set body {}
set rewritten 0
set references {}
foreach line $lines {
  if {[regexp {^#|^current_design} $line]} continue
  if {![regexp {^set_(input|output)_delay } $line]} {
    lappend body $line
    continue
  }
  if {![regexp $pattern $line -> command value options reference ports]} {
    error "views_sdc: port delay without a reference pin in $sdc_in: $line"
  }
  if {[regexp {\-clock_fall|\-reference_fall|\-source_latency|\-network_latency} $options]} {
    error "views_sdc: unexpected option in $line"
  }
  if {![dict exists $references $reference]} {
    dict set references $reference [list [rise_arrival $reference min] [rise_arrival $reference max]]
  }
  lassign [dict get $references $reference] early late

  # Budget with the arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides {}
  if {[regexp {(^| )-max( |$)} $options]} {
    lappend sides max $late
  }
  if {[regexp {(^| )-min( |$)} $options]} {
    lappend sides min $early
  }
  if {![llength $sides]} {
    set sides [list max $late min $early]
  }
  set options [string trim [regsub -all {(^| )-(min|max)(?= |$)} $options ""]]
  foreach {side arrival} $sides {
    set delay [format %.3f [expr {$value + $sign * $arrival}]]
    lappend body "$command $delay $options -$side $ports"
    incr rewritten
  }
}
if {!$rewritten} {
  error "views_sdc: no port budget with a reference pin in $sdc_in"
}

# Every port but the clock has its budgets
set budgeted {}
foreach line $body {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> kind names]} {
    foreach name $names {
      dict set budgeted $name 1
    }
  }
}
set missing {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $budgeted [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "views_sdc: [llength $missing] ports without a budget, first [lindex $missing 0]"
}

# ---------------------------------------------------------------- write

# Header and constraints
set arrivals {}
dict for {reference times} $references {
  lassign $times early late
  lappend arrivals [format "#   %-56s early %8.3f  late %8.3f" $reference $early $late]
}

set other [dict get [list slow ebp_${mode}_fast.sdc fast ebp_$mode.sdc] $corner]
set header [list \
  "Generated by flow/scripts/views_sdc.tcl from the final database of run" \
  "$run ([file tail $database]), with parasitics extracted as sign-off" \
  "extracts them, and from [file tail $sdc_in]. Rerun 'make views' rather" \
  "than editing this file." \
  "" \
  "The port budgets are numbers for this corner, and $other" \
  "holds the other corner's. They count from the rising clock at the register" \
  "nearest the mean arrival of $clock_name ([format %.3f $mean] ps). An input's -max" \
  "delay is its budget plus the late arrival there and its -min delay the" \
  "budget plus the early arrival. An output's delays are its budgets less" \
  "the same arrivals." \
  "" \
  "Arrivals at the reference register (ps):"]

set handle [open $sdc_out w]
puts $handle "# [string repeat = 76]"
puts $handle "# [file tail $sdc_out] : mode $mode at the $corner corner (ps, fF)"
puts $handle "# [string repeat = 76]"
puts $handle ""
foreach line $header {
  puts $handle [string trimright "# $line"]
}
foreach line $arrivals {
  puts $handle $line
}
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
puts $handle "current_design ebp"
foreach line $body {
  if {$line ne ""} {
    puts $handle $line
  }
}
close $handle

puts [format "views_sdc: %s %s mean arrival %.3f ps, %d port delays written to %s" \
  $mode $corner $mean $rewritten $sdc_out]
dict for {reference times} $references {
  puts [format "views_sdc: reference %s early %.3f late %.3f ps" $reference {*}$times]
}
