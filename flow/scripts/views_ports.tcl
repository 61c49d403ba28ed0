# ============================================================================
# views_ports.tcl : worst slack at every block port
# ============================================================================

# One row for each port, edge at the port and side: the worst slack of the
# paths that start at an input or end at an output, and the pin at the far
# end. A port without a path gets 'none'. Clock inputs are left out.
proc write_port_slacks {file} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  set handle [open $file w]
  puts $handle [join {port direction edge side slack_ps far_pin} "\t"]
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    set toward [dict get {input from output to} $direction]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [find_timing_paths -${edge}_$toward $port -path_delay $side]
        if {![llength $paths]} {
          puts $handle [join [list $name $direction $edge $side none -] "\t"]
          continue
        }
        set path [lindex $paths 0]
        set far [get_full_name [expr {$direction eq "input" ? [$path pin] : [get_property $path startpoint]}]]
        puts $handle [join [list $name $direction $edge $side \
          [format %.6f [sta::time_sta_ui [$path slack]]] $far] "\t"]
      }
    }
  }
  close $handle
  return [dict size $ports]
}

# The table as a dict keyed by port, edge and side, each value a list of
# direction, slack and far pin. Any line out of form is an error.
proc read_port_slacks {file} {
  set handle [open $file r]
  gets $handle header
  if {$header ne [join {port direction edge side slack_ps far_pin} "\t"]} {
    close $handle
    error "$file: no port table header"
  }
  set table {}
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields name direction edge side slack far
    if {[llength $fields] != 6 || $direction ni {input output} || $edge ni {rise fall} || $side ni {max min} ||
        ($slack ne "none" && ![string is double -strict $slack])} {
      close $handle
      error "$file: unread line: $line"
    }
    dict set table [list $name $edge $side] [list $direction $slack $far]
  }
  close $handle
  if {![dict size $table]} {
    error "$file: no ports"
  }
  return $table
}

# Arc kind of a row
proc port_arc_kind {direction side} {
  dict get {input,max input_setup input,min input_hold output,max output_max output,min output_min} $direction,$side
}
