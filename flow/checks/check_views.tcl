# ============================================================================
# check_views.tcl : hand-off views as chip integration reads them
# ============================================================================

package require json
source [file join [file dirname [info script]] .. scripts views_ports.tcl]

set failures 0

proc item {ok name detail} {
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc info_line {name detail} {
  puts [format "      %-28s %s" $name $detail]
}

# A check that cannot run fails
proc stop {name detail} {
  item 0 $name $detail
  puts "VIEWS FAIL"
  exit 1
}

proc read_text {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

# ---------------------------------------------------------------- inputs

foreach name {FLOW_VARS VIEW_CORNER VIEW_LEF VIEW_LIB VIEW_SDC VIEW_GDS SIGNOFF_DIR CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name" "not given"
  }
}
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner" "$corner is neither slow nor fast"
}
set signoff_corner [dict get {slow SS fast FF} $corner]
set timing_dir [file join $::env(SIGNOFF_DIR) timing func $signoff_corner]
set report_file [file join $::env(SIGNOFF_DIR) report.json]

# Port slacks of the flat block, written by the SDC session of mode func
set flat_file [file join $::env(CHECK_OUT) ports_func_$corner.tsv]
foreach file [list $::env(FLOW_VARS) $::env(VIEW_LEF) $::env(VIEW_LIB) $::env(VIEW_SDC) $::env(VIEW_GDS) $report_file \
                [file join $timing_dir setup.rpt] $flat_file] {
  if {![file exists $file]} {
    stop "input" "$file missing"
  }
}
# Pin plan
source $::env(FLOW_VARS)
source [file join [file dirname [info script]] .. settings.tcl]
foreach key {die pins,west pins,east pin_layers supply_pin_layer} {
  if {![info exists ::plan($key)]} {
    stop "setting $key" "not in the pin plan of flow/settings.tcl"
  }
}
puts "      corner                       $corner (sign-off $signoff_corner)"
puts "      abstract                     $::env(VIEW_LEF)"
puts "      timing model                 $::env(VIEW_LIB)"

# ---------------------------------------------------------------- abstract

# Kit and block LEF
read_lef $::flow(TECH_LEF)
read_lef $::flow(SC_LEF)
foreach lef $::flow(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  stop "abstract" "not read: $message"
}
set master [[ord::get_db] findMaster ebp]
if {$master eq "NULL"} {
  stop "abstract" "no macro ebp in $::env(VIEW_LEF)"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline frozen with the RTL
set width  [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
lassign $::plan(die) frozen_width frozen_height
item [expr {abs($width - $frozen_width) < 0.005 && abs($height - $frozen_height) < 0.005}] "size" \
  [format "%.3f x %.3f um, frozen %.2f x %.2f um" $width $height $frozen_width $frozen_height]

# Side of a pin shape, by the edge that it touches
proc edge_of {box width height} {
  set sides {}
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box yMax] == $height} { lappend sides north }
  return $sides
}

proc planned_side {name} {
  set found {}
  foreach side {west east} {
    foreach pattern $::plan(pins,$side) {
      if {[string match $pattern $name]} {
        lappend found $side
        break
      }
    }
  }
  return $found
}

# Signal pins by side and layer, supply pins by layer
set counts {}
set signal_pins {}
set misplaced {}
set supply_shapes {}
set supply_off {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {$type in {POWER GROUND}} {
    foreach box $shapes {
      dict incr supply_shapes $name
      if {[[$box getTechLayer] getName] ne $::plan(supply_pin_layer)} {
        lappend supply_off "$name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  dict set signal_pins $name [string tolower [$mterm getIoType]]
  set planned [planned_side $name]
  set sides {}
  set layers {}
  foreach box $shapes {
    lappend sides {*}[edge_of $box [$master getWidth] [$master getHeight]]
    lappend layers [[$box getTechLayer] getName]
  }
  set sides [lsort -unique $sides]
  set layers [lsort -unique $layers]
  dict incr counts "[join $sides +] [join $layers +]"
  if {[llength $planned] != 1 || $sides ne $planned || [llength $layers] != 1 || $layers ni $::plan(pin_layers)} {
    lappend misplaced "$name on [expr {[llength $sides] ? [join $sides +] : {no edge}}] [join $layers +], planned [expr {[llength $planned] ? [join $planned +] : {nowhere}}]"
  }
}

# Pin counts
foreach key [lsort [dict keys $counts]] {
  info_line "pins $key" [dict get $counts $key]
}
foreach side {west east north south} {
  set count 0
  dict for {key value} $counts {
    if {[lsearch [split [lindex $key 0] +] $side] >= 0} {
      incr count $value
    }
  }
  set side_count($side) $count
}
item [expr {[dict size $signal_pins] > 0 && ![llength $misplaced]}] "pin plan" \
  [expr {[llength $misplaced] ? "[llength $misplaced] off plan, first [lindex $misplaced 0]" : \
    "[dict size $signal_pins] pins, west $side_count(west), east $side_count(east) on $::plan(pin_layers)"}]
item [expr {$side_count(north) == 0 && $side_count(south) == 0}] "north and south" \
  "$side_count(north) pins on the north edge, $side_count(south) on the south"

# Supply pins
set supply_text {}
dict for {name count} $supply_shapes {
  lappend supply_text "$name $count"
}
item [expr {[dict exists $supply_shapes VDD] && [dict exists $supply_shapes VSS] && ![llength $supply_off]}] "supply pins" \
  [expr {[llength $supply_off] ? "[llength $supply_off] shapes off $::plan(supply_pin_layer), first [lindex $supply_off 0]" : \
    "[join $supply_text {, }] shapes, all on $::plan(supply_pin_layer)"}]

# ---------------------------------------------------------------- timing model

# Kit cells for the drivers that the SDC names
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
source $::flow(PLATFORM_TCL)
foreach lib $::flow($liberty_files) {
  read_liberty $lib
}
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  stop "timing model" "not read: $message"
}
set model [get_lib_cells -quiet */ebp]
if {[llength $model] != 1} {
  stop "timing model" "[llength $model] cells named ebp"
}

# Model pins against the abstract. write_timing_model gives the supply
# pins as plain inputs, which are reported and not failed.
set model_pins {}
foreach port [get_lib_pins -of_objects $model] {
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set model_pins [get_full_name [$members next]] $direction
    }
    $members finish
  } else {
    dict set model_pins [get_full_name $port] $direction
  }
}
set differ {}
dict for {name direction} $signal_pins {
  if {![dict exists $model_pins $name]} {
    lappend differ "$name missing"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend differ "$name [dict get $model_pins $name], abstract $direction"
  }
}
set supplies {}
foreach name [dict keys $model_pins] {
  if {[dict exists $supply_shapes $name]} {
    lappend supplies $name
  } elseif {![dict exists $signal_pins $name]} {
    lappend differ "$name not in the abstract"
  }
}
item [expr {![llength $differ]}] "model pins" \
  [expr {[llength $differ] ? "[llength $differ] differ, first [lindex $differ 0]" : "[dict size $signal_pins] signal pins as in the abstract"}]
if {[llength $supplies]} {
  info_line "model supply pins" "[join $supplies {, }] stand as inputs"
}

# ---------------------------------------------------------------- wrapper

# Top-level ports with the block's names, one instance of the macro
set buses {}
dict for {name direction} $signal_pins {
  set base $name
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
  dict set buses $base [list $direction $top]
}
file mkdir $::env(CHECK_OUT)
set wrapper [file join $::env(CHECK_OUT) ebp_wrapper_$corner.v]
set handle [open $wrapper w]
puts $handle "module ebp_wrapper ([join [dict keys $buses] {, }]);"
dict for {base value} $buses {
  lassign $value direction top
  puts $handle "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $handle "  ebp u_ebp ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $handle "endmodule"
close $handle

# Link and constraints
read_verilog $wrapper
if {[catch {link_design ebp_wrapper} message]} {
  stop "wrapper" "not linked: $message"
}
set instance [[ord::get_db_block] findInst u_ebp]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne "ebp"} {
  stop "wrapper" "no macro ebp in the linked wrapper"
}
item 1 "wrapper" "ebp_wrapper links u_ebp to the abstract and the model"

if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  stop "constraints" "$::env(VIEW_SDC) not read: $message"
}

# ---------------------------------------------------------------- sign-off figures

set report [json::json2dict [read_text $report_file]]
item [expr {[dict get $report verdict] eq "PASS"}] "sign-off verdict" [dict get $report verdict]

# GDS against the signed-off one
set signed ""
dict for {path hash} [dict get $report inputs] {
  if {[string match *.gds $path]} {
    set signed $hash
  }
}
if {$signed eq ""} {
  stop "sign-off inputs" "no GDS among the inputs of $report_file"
}
set hash [lindex [exec sha256sum $::env(VIEW_GDS)] 0]
item [expr {$hash eq $signed}] "gds" [expr {$hash eq $signed ? "equal to the signed-off GDS" : "differs from the signed-off GDS"}]

# Sign-off load on the clock port
set clock_load ""
foreach line [split [read_text [file join $timing_dir setup.rpt]] "\n"] {
  if {[regexp {^\s*\d+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^]\s+clk \(in\)$} $line -> load]} {
    set clock_load $load
    break
  }
}
if {$clock_load eq ""} {
  stop "sign-off clock load" "no clk (in) line in [file join $timing_dir setup.rpt]"
}

# ---------------------------------------------------------------- port timing

# Clock pin
set clock_cap [get_property [get_lib_pins */ebp/clk] capacitance]
item [expr {abs($clock_cap - $clock_load) <= 0.01}] "clock pin capacitance" \
  [format "%.4f fF, sign-off load on clk %.4f fF" $clock_cap $clock_load]

# Latest clock latency of the model
set latency ""
foreach line [split [read_text $::env(VIEW_LIB)] "\n"] {
  if {[regexp {timing_type : max_clock_tree_path} $line]} {
    set in_tree 1
  } elseif {[info exists in_tree] && [regexp {values\("([\d.]+)"\)} $line -> value]} {
    set latency $value
    break
  }
}
if {$latency eq ""} {
  stop "model latency" "no max_clock_tree_path in $::env(VIEW_LIB)"
}
info_line "model clock latency" [format "%.1f ps, latest rising" $latency]

# ---------------------------------------------------------------- port arcs

# Every port of the wrapper against the flat block, by edge at the port.
# Pessimism is the flat slack less the model's, and an arc may be better
# than sign-off by the rounding of the slacks only.
set rounding_ps 0.01
if {[catch {read_port_slacks $flat_file} flat_slacks]} {
  stop "flat port slacks" $flat_slacks
}
set model_file [file join $::env(CHECK_OUT) ports_model_$corner.tsv]
if {[catch {write_port_slacks $model_file; read_port_slacks $model_file} model_slacks]} {
  stop "model port slacks" $model_slacks
}

set kinds {input_setup input_hold output_max output_min}
foreach kind $kinds {
  set worst($kind,optimism) {-1e9 -}
  set worst($kind,pessimism) {-1e9 -}
  set arc_count($kind) 0
}
set unmatched {}
set optimistic {}
set constant 0
set table [file join $::env(CHECK_OUT) port_arcs_$corner.csv]
set handle [open $table w]
puts $handle "port,direction,edge,kind,signoff_slack_ps,model_slack_ps,pessimism_ps,verdict"
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat_slacks] [dict keys $model_slacks]]]] {
  lassign $key name edge side
  set flat_slack none
  set model_slack none
  set direction ""
  if {[dict exists $flat_slacks $key]} {
    lassign [dict get $flat_slacks $key] direction flat_slack
  }
  if {[dict exists $model_slacks $key]} {
    lassign [dict get $model_slacks $key] direction model_slack
  }
  set kind [port_arc_kind $direction $side]
  if {$flat_slack eq "none" && $model_slack eq "none"} {
    incr constant
    puts $handle "$name,$direction,$edge,$kind,none,none,,untimed"
    continue
  }
  if {$flat_slack eq "none" || $model_slack eq "none"} {
    lappend unmatched "$name $edge $kind (sign-off $flat_slack, model $model_slack)"
    puts $handle "$name,$direction,$edge,$kind,$flat_slack,$model_slack,,FAIL"
    continue
  }
  set pessimism [expr {$flat_slack - $model_slack}]
  set ok [expr {-$pessimism <= $rounding_ps}]
  if {!$ok} {
    lappend optimistic [list [expr {-$pessimism}] "$name $edge $kind"]
  }
  incr arc_count($kind)
  if {$pessimism > [lindex $worst($kind,pessimism) 0]} {
    set worst($kind,pessimism) [list $pessimism "$name $edge"]
  }
  if {-$pessimism > [lindex $worst($kind,optimism) 0]} {
    set worst($kind,optimism) [list [expr {-$pessimism}] "$name $edge"]
  }
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%s" $name $direction $edge $kind $flat_slack $model_slack $pessimism \
    [expr {$ok ? "PASS" : "FAIL"}]]
}
close $handle
info_line "port arc table" $table

# Worst of each kind
set corner_pessimism -1e9
set corner_optimism -1e9
foreach kind $kinds {
  if {!$arc_count($kind)} {
    item 0 $kind "no timed arc"
    continue
  }
  lassign $worst($kind,pessimism) pessimism pessimism_pin
  lassign $worst($kind,optimism) optimism optimism_pin
  item [expr {$optimism <= $rounding_ps}] $kind \
    [format "%3d arcs, worst pessimism %7.3f ps (%s), worst optimism %7.3f ps (%s)" \
      $arc_count($kind) $pessimism $pessimism_pin $optimism $optimism_pin]
  set corner_pessimism [expr {max($corner_pessimism, $pessimism)}]
  set corner_optimism [expr {max($corner_optimism, $optimism)}]
}
item [expr {![llength $unmatched]}] "arcs on every timed pin" \
  [expr {[llength $unmatched] ? "[llength $unmatched] arcs on one side only, first [lindex $unmatched 0]" : \
    "$constant untimed in both, none on one side only"}]
item [expr {![llength $optimistic]}] "no optimistic arc" \
  [expr {[llength $optimistic] ? "[llength $optimistic] arcs better than sign-off by more than $rounding_ps ps" : \
    "none better than sign-off by more than $rounding_ps ps"}]
foreach entry [lrange [lsort -real -decreasing -index 0 $optimistic] 0 4] {
  lassign $entry optimism what
  info_line "optimistic" [format "%-36s %7.3f ps" $what $optimism]
}
info_line "model against sign-off" [format "%s worst pessimism %.3f ps, worst optimism %.3f ps" \
  $signoff_corner $corner_pessimism $corner_optimism]

# ---------------------------------------------------------------- verdict

if {$failures} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
