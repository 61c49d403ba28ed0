# ============================================================================
# check_views_sdc.tcl : standalone mode SDC against the sign-off slacks
# ============================================================================

package require json
source [file join [file dirname [info script]] .. scripts views_liberty.tcl]

set failures 0
set agree_ps 1.0

proc item {ok name detail} {
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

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

foreach name {FLOW_VARS VIEW_CORNER VIEW_MODE VIEW_NETLIST VIEW_SPEF VIEW_SDC SIGNOFF_DIR CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name" "not given"
  }
}
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner" "$corner is neither slow nor fast"
}
set signoff_corner [dict get {slow SS fast FF} $corner]
set report_file [file join $::env(SIGNOFF_DIR) report.json]
foreach file [list $::env(FLOW_VARS) $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $report_file] {
  if {![file exists $file]} {
    stop "input" "$file missing"
  }
}
source $::env(FLOW_VARS)
puts "      mode and corner              $mode $corner (sign-off $signoff_corner)"
puts "      constraints                  $::env(VIEW_SDC)"

# The SDC must stand alone, with its budgets as numbers
set text [read_text $::env(VIEW_SDC)]
set leaning {}
foreach word {source -reference_pin at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^\[^#\]*[string map {- \\-} $word]" $text]} {
    lappend leaning $word
  }
}
item [expr {![llength $leaning]}] "standalone" \
  [expr {[llength $leaning] ? "leans on [join $leaning {, }]" : "no source, reference pin or arrival procedure"}]

# Sign-off slacks (ps)
set report [json::json2dict [read_text $report_file]]
set figures [dict get $report figures]
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${signoff_corner}_ns
  if {![dict exists $figures $key]} {
    stop "sign-off figure" "$key not in $report_file"
  }
  set signoff($side) [expr {[dict get $figures $key] * 1000.0}]
}

# ---------------------------------------------------------------- design

# Kit Liberty of the corner, clock gates mended as in the views
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set liberty_dir [file join $::env(CHECK_OUT) liberty_${mode}_$corner]
suppress_msg 1212
foreach lib [view_liberty_files $::flow($liberty_files) $liberty_dir] {
  read_liberty $lib
}
file delete -force $liberty_dir

# Netlist, constraints and parasitics
read_verilog $::env(VIEW_NETLIST)
if {[catch {link_design ebp} message]} {
  stop "netlist" "not linked: $message"
}
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  stop "constraints" "not read: $message"
}

# The SPEF follows the SDC, whose loads are timed wrongly until it is read
if {[catch {read_spef $::env(VIEW_SPEF)} message]} {
  stop "parasitics" "not read: $message"
}

# Every driver without parasitics must drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop "parasitics" "no annotation report"
}
set loaded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                     [llength [get_ports -quiet -of_objects $net]])} {
    lappend loaded $name
  }
}
item [expr {![llength $loaded]}] "parasitics" \
  [expr {[llength $loaded] ? "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]" : \
    "$unannotated drivers without parasitics, none with a load"}]

# ---------------------------------------------------------------- slacks

set slack(setup) [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slack(hold)  [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach side {setup hold} {
  set difference [expr {$slack($side) - $signoff($side)}]
  item [expr {abs($difference) <= $agree_ps}] "$side WNS" \
    [format "%9.3f ps, sign-off %9.3f ps, %+7.3f ps of %.1f" $slack($side) $signoff($side) $difference $agree_ps]
}

if {$failures} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
