# ============================================================================
# common.tcl : libraries, constraints and stage checks
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] .. settings.tcl]

set ::setup_dir   [file normalize [file join [file dirname [info script]] .. setup]]
set ::results_dir $::env(RESULTS_DIR)
set ::reports_dir $::env(REPORTS_DIR)
set ::stage_failures {}

# ---------------------------------------------------------------- libraries

proc read_libraries {} {
  source $::flow(PLATFORM_TCL)
  # The RVT FF view is a later release than the SS view, and the two
  # disagree on a few XOR and half-adder arcs. Hold at FF is judged at
  # sign-off.
  suppress_message STA 1111

  read_lef $::flow(TECH_LEF)
  read_lef $::flow(SC_LEF)
  foreach lef $::flow(ADDITIONAL_LEFS) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib $::flow(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::flow(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  # OpenSTA only warns on an object that matches nothing, so any warning
  # while the SDC is read fails the stage.
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      stage_fail "constraints: $line"
    }
  }

  # Layer RC fitted to extraction of this block, over the platform's values
  source $::flow(SET_RC_TCL)
  source [file join $::setup_dir layer_rc_fit.tcl]

  foreach pattern $::flow(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ---------------------------------------------------------------- units

# Top-level instance of an instance, or "top" for glue logic
proc unit_of {name} {
  set slash [string first "/" $name]
  if {$slash < 0} {
    return top
  }
  return [string map {"\\" ""} [string range $name 0 [expr {$slash - 1}]]]
}

proc band_of {unit} {
  foreach band $::plan(bands) {
    foreach pattern $::plan(units,$band) {
      if {[string match $pattern $unit]} {
        return $band
      }
    }
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- macros

# Macros of one role, sorted by instance name
proc find_macros {role} {
  lassign $::plan(macro,$role) master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {"\\" ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Side of the die that a macro's pins face. Every fakeregfile pin lies on
# the west edge of its LEF.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

# ---------------------------------------------------------------- power grid

# The core grid, with STRAPS holding "M5 pitch, M5 width, M6 pitch, M6
# width, M7 pitch, M8 and M9 pitch" in um (::plan(core_grid) in the flow).
# The rails reach an M5 strap every 2.7 um, and M7 to M9 are twice as dense
# as a first grid that dropped 6.5% on VDD and 7.0% on VSS (flow estimate
# with 3 mW a macro). Most of that drop was along the M1 and M2 rails and in
# the sparse upper straps.
proc define_core_grid {straps} {
  lassign $straps m5_pitch m5_width m6_pitch m6_width m7_pitch top_pitch
  define_pdn_grid -name core -pins $::plan(supply_pin_layer)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0   -pitch $top_pitch -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch $top_pitch -offset 4.0

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Fixed cut pitches, because the default via arrays break the V6 spacing
  # and the M8 to M9 cut rules
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# The register files have their rails on M4, and the core's M5 straps
# cross over and drop onto them.
proc define_macro_grid {} {
  define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -halo [lrepeat 4 $::plan(macro_halo)] -grid_over_boundary
  add_pdn_connect -grid macros -layers {M4 M5}
}

# ---------------------------------------------------------------- stage checks

proc stage_fail {message} {
  puts "CHECK FAIL: $message"
  lappend ::stage_failures $message
}

proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set text [utl::teeStringEnd]
  if {!$clean} {
    stage_fail "check_setup: [lindex [split [string trim $text] "\n"] 0]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [dbu 0.054]
  set row_height [dbu 0.27]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      stage_fail "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      stage_fail "macro $name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] != 12} {
    stage_fail "[expr {[llength $boxes] / 2}] macros found, 6 expected"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins unconnected"
  }
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_fail "power grid $net: $message"
    }
  }
}

proc finish_stage {stage} {
  check_constraints
  check_macros
  check_supply_pins
  if {[llength $::stage_failures]} {
    error "$stage: [llength $::stage_failures] check(s) failed"
  }
  puts "$stage: stage checks passed"
}

# ---------------------------------------------------------------- reports

proc write_summary {stage lines} {
  set handle [open [file join $::reports_dir $stage.summary] w]
  foreach {key value} $lines {
    puts $handle [format "%-28s %s" $key $value]
  }
  close $handle
}

proc timing_figures {} {
  set figures {}
  lappend figures setup_wns_ss_ps [format %.1f [sta::worst_slack -max -corner slow]]
  lappend figures setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
  lappend figures hold_wns_ff_ps  [format %.1f [sta::worst_slack -min -corner fast]]
  lappend figures hold_wns_ss_ps  [format %.1f [sta::worst_slack -min -corner slow]]
  return $figures
}

proc utilization_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list core_area_um2 [format %.1f $core_area] \
               cell_area_um2 [format %.1f $cells] \
               macro_area_um2 [format %.1f $macros] \
               instances $count \
               utilization_pct [format %.1f [expr {100.0 * ($cells + $macros) / $core_area}]]]
}

proc save_stage {stage} {
  write_db [file join $::results_dir $stage.odb]
  puts "$stage: wrote [file join $::results_dir $stage.odb]"
}
