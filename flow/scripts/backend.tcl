# ============================================================================
# backend.tcl : procedures common to the tree, route and final stages
# ============================================================================

# ---------------------------------------------------------------- platform files

# Fill cells, extraction rules and stream files, read from the platform
# next to the flow settings
set ::objects_dir [file dirname $::env(FLOW_VARS)]
source [file join $::objects_dir backend_vars.tcl]

# ---------------------------------------------------------------- layers and wire estimates

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7, and its wires are estimated with M5's resistance and
# capacitance (19 ohm/um) until they are routed.
proc backend_layers {} {
  set_routing_layers -signal [join $::plan(signal_layers) -] -clock [join $::plan(clock_layers) -]
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------- clock tree

# Drivers of the leaf nets that are reached from the clock port through
# buffers alone, so never behind a clock gate
proc ungated_leaf_drivers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set queue [list [$bterm getNet]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^BUF} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_flop $master]} {
        incr registers
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc count_clock_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc count_masters_of {names} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $names} {
      incr count
    }
  }
  return $count
}

# Taps and fill, which have no function and stay out of the netlist
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc count_instances_like {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- global route

# Routes with congestion allowed and returns the total overflow of the
# final congestion table, so that the stage can report before it fails.
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route -allow_congestion -verbose {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "global_route: $message"
  }
  set overflow ""
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
      set overflow $value
    }
  }
  if {$overflow eq ""} {
    error "global_route: no congestion table in its output"
  }
  return $overflow
}

# ---------------------------------------------------------------- checks

# Markers in a router's report, one "violation type" line each
proc count_drc_markers {file} {
  if {![file exists $file]} {
    error "no marker file $file"
  }
  set handle [open $file r]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

proc check_legal_placement {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      if {$unplaced < 10} {
        puts "  unplaced instance [$inst getName]"
      }
      incr unplaced
    }
  }
  if {$unplaced} {
    stage_fail "$unplaced instances unplaced"
  }
  if {[catch {check_placement -verbose} message]} {
    stage_fail "check_placement: $message"
  }
}

# Parasitics from OpenRCX, read for each corner: one read leaves the fast
# corner's hold a few picoseconds off.
proc extract_and_annotate {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::backend(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_stage_timing {label} {
  puts "---- timing $label"
  foreach {key value} [timing_figures] {
    puts [format "  %-20s %s" $key $value]
  }
}

# ---------------------------------------------------------------- stage end

# A stage that fails its checks leaves its database under another name,
# so that make never takes it for a finished stage.
proc close_stage {stage} {
  if {[catch {finish_stage $stage} message]} {
    write_db [file join $::results_dir $stage-failed.odb]
    error $message
  }
  save_stage $stage
}
