# ============================================================================
# stage_timing.tcl : worst path of each pipeline stage at SS
# ============================================================================

foreach lib [glob $env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

# ---------------------------------------------------------------- clock

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# ---------------------------------------------------------------- ports

# Operands are taken to come straight from a register in the caller, so the
# input delay stands for one clock-to-output delay.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay $env(INPUT_DELAY) -clock clk $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- stages

# Registers are ranked from the data inputs: a register fed only by inputs
# is in stage 1, and any other register is one stage after the latest
# register that feeds it. Every register must land in one of the expected
# stages.
set feeders [dict create]
foreach cell [all_registers -cells] {
  set data [get_pins -of_objects $cell -filter "direction==input && name!=CLK"]
  set sources {}
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend sources [get_full_name [get_cells -of_objects $pin]]
    }
  }
  dict set feeders [get_full_name $cell] [lsort -unique $sources]
}

set rank_of [dict create]
set progress 1
while {$progress} {
  set progress 0
  dict for {name sources} $feeders {
    if {[dict exists $rank_of $name]} continue
    set rank 0
    set ready 1
    foreach source $sources {
      if {![dict exists $rank_of $source]} { set ready 0; break }
      set rank [expr {max($rank, [dict get $rank_of $source])}]
    }
    if {$ready} {
      dict set rank_of $name [expr {$rank + 1}]
      set progress 1
    }
  }
}

set ranks {}
for {set stage 1} {$stage <= $env(STAGES)} {incr stage} {
  set rank {}
  dict for {name value} $rank_of {
    if {$value == $stage} { lappend rank $name }
  }
  if {[llength $rank] == 0} {
    puts "ERROR stage $stage has no registers"
    exit 1
  }
  lappend ranks $rank
}
set ranked [llength [join $ranks]]
if {$ranked != [dict size $feeders]} {
  puts "ERROR [dict size $feeders] registers, $ranked in the expected stages"
  exit 1
}

proc report_stage {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $paths] == 0} {
    puts "ERROR no path for $name"
    exit 1
  }
  # Logic depth is the arrival less the launch, which is the clock-to-output
  # delay of a register or the input delay of a port.
  set path    [lindex $paths 0]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set launch  [sta::time_sta_ui [[[$path path] start_path] arrival]]
  set slack   [sta::time_sta_ui [$path slack]]
  puts [format "STAGE %-8s %8.1f %8.1f %8.1f %s" $name $arrival [expr {$arrival - $launch}] $slack \
    [get_full_name [$path pin]]]
  report_checks -from $from -to $to -fields {fanout cap slew} -digits 1
}

set from $data_inputs
set stage 1
foreach rank $ranks {
  set cells [get_cells $rank]
  report_stage stage$stage $from $cells
  set from $cells
  incr stage
}
report_stage output $from [all_outputs]
