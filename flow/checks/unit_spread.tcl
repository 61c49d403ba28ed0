# ============================================================================
# unit_spread.tcl : placement spread and slack of each unit
# ============================================================================

source [file join [file dirname [info script]] .. scripts common.tcl]

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL  database     $odb_file missing"
  exit 1
}
read_libraries
read_db $odb_file
set ::clock_tree_built [expr {![string match *3_place* $odb_file]}]
read_constraints

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- cells by unit

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![llength [$inst getITerms]]} continue
  # Clock-tree and port buffers carry a unit's name without belonging to it
  set unit [unit_of [$inst getName]]
  if {[band_of $unit] eq ""} {
    set unit top
  }
  lassign [$inst getLocation] x y
  lappend xs($unit) [microns $x]
  lappend ys($unit) [microns $y]
  if {[is_flop $master]} {
    lappend flops($unit) [$inst getName]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc deviation {values} {
  set centre [mean $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $centre) ** 2}]
  }
  return [expr {sqrt($sum / [llength $values])}]
}

proc worst_through {names direction} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet "$name/[expr {$direction eq "to" ? "D" : "CLK"}]"]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -$direction $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------- report

set out [expr {[info exists ::env(UNIT_SPREAD_OUT)] ? $::env(UNIT_SPREAD_OUT) : "unit_spread.rpt"}]
set handle [open $out w]
puts $handle "database $odb_file, $parasitics, setup slack at SS in ps"
puts $handle [format "%-22s %7s %9s %9s %8s %8s %9s %9s %11s %11s" \
  unit cells x_mean_um y_mean_um x_sd_um y_sd_um x_min_um x_max_um slack_in_ps slack_out_ps]
foreach unit [lsort -dictionary [array names xs]] {
  set names [expr {[info exists flops($unit)] ? $flops($unit) : {}}]
  set into  [worst_through $names to]
  set from  [worst_through $names from]
  puts $handle [format "%-22s %7d %9.1f %9.1f %8.1f %8.1f %9.1f %9.1f %11s %11s" $unit [llength $xs($unit)] \
    [mean $xs($unit)] [mean $ys($unit)] [deviation $xs($unit)] [deviation $ys($unit)] \
    [tcl::mathfunc::min {*}$xs($unit)] [tcl::mathfunc::max {*}$xs($unit)] \
    [expr {$into eq "" ? "--" : [format %.1f $into]}] [expr {$from eq "" ? "--" : [format %.1f $from]}]]
}
close $handle
puts "unit spread written to $out"
