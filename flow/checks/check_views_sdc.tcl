# ============================================================================
# check_views_sdc.tcl : standalone mode SDC against the sign-off slacks
# ============================================================================

package require json
source [file join [file dirname [info script]] .. scripts views_liberty.tcl]
source [file join [file dirname [info script]] .. scripts views_ports.tcl]

set failures 0
set agree_ps 1.0
set port_agree_ps 0.01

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
set facts_file [file join $::env(SIGNOFF_DIR) timing $mode $signoff_corner sta.tsv]
foreach file [list $::env(FLOW_VARS) $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $report_file $facts_file] {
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

# ---------------------------------------------------------------- port slacks

# The table that the model session compares against. It counts as
# sign-off's only where it agrees with the sign-off facts: every output's
# worst slack, and every input path that sign-off lists from a port.
set ports_file [file join $::env(CHECK_OUT) ports_${mode}_$corner.tsv]
file delete -force $ports_file
set measured [file join $::env(CHECK_OUT) ports_${mode}_${corner}_measured.tsv]
if {[catch {write_port_slacks $measured; read_port_slacks $measured} flat_slacks]} {
  stop "port slacks" $flat_slacks
}

# Worst flat slack and its far pin by port and side
set flat_worst {}
dict for {key value} $flat_slacks {
  lassign $key name edge side
  lassign $value direction port_slack far
  if {$port_slack eq "none"} continue
  if {![dict exists $flat_worst $name $side] || $port_slack < [lindex [dict get $flat_worst $name $side] 0]} {
    dict set flat_worst $name $side [list $port_slack $far]
  }
}

# Sign-off facts
set untimed {}
set facts {}
set handle [open $facts_file r]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    port {
      if {[llength $fields] < 6} {
        close $handle
        stop "sign-off facts" "unread line in $facts_file: $line"
      }
      lassign $fields - name direction tied constant clock
      if {$tied || $constant || $clock} {
        dict set untimed $name 1
      }
    }
    slack {
      if {[llength $fields] != 7} {
        close $handle
        stop "sign-off facts" "unread line in $facts_file: $line"
      }
      lassign $fields - side role on_port fact_slack endpoint startpoint
      if {$on_port} {
        lappend facts [list $endpoint $side [expr {$fact_slack * 1000.0}] $endpoint]
      } elseif {[string first / $startpoint] < 0} {
        lappend facts [list $startpoint $side [expr {$fact_slack * 1000.0}] $endpoint]
      }
    }
  }
}
close $handle
if {![llength $facts]} {
  stop "sign-off facts" "no port path in $facts_file"
}

# Untimed ports as sign-off has them
set ports {}
dict for {key value} $flat_slacks {
  dict set ports [lindex $key 0] 1
}
set differ {}
foreach name [dict keys $ports] {
  set timed [dict exists $flat_worst $name]
  if {$timed == [dict exists $untimed $name]} {
    lappend differ "$name [expr {$timed ? {timed, untimed in sign-off} : {untimed, timed in sign-off}}]"
  }
}
item [expr {![llength $differ]}] "untimed ports" \
  [expr {[llength $differ] ? "[llength $differ] differ, first [lindex $differ 0]" : \
    "[expr {[dict size $ports] - [dict size $flat_worst]}] ports, as in sign-off"}]

# Each port path of sign-off. Sign-off keeps one path for each endpoint,
# so an input's own worst path can lie elsewhere and only bounds it.
set agreed 0
set bounded 0
set worst_difference 0.0
set disagree {}
foreach fact $facts {
  lassign $fact name side fact_slack endpoint
  if {![dict exists $flat_worst $name $side]} {
    lappend disagree "$name $side has no flat path"
    continue
  }
  lassign [dict get $flat_worst $name $side] flat_slack far
  set difference [expr {$flat_slack - $fact_slack}]
  if {$far eq $endpoint} {
    incr agreed
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    if {abs($difference) > $port_agree_ps} {
      lappend disagree [format "%s %s %+.3f ps" $name $side $difference]
    }
  } else {
    incr bounded
    if {$difference > $port_agree_ps} {
      lappend disagree [format "%s %s %+.3f ps above sign-off's path to %s" $name $side $difference $endpoint]
    }
  }
}
item [expr {![llength $disagree]}] "port slacks" \
  [expr {[llength $disagree] ? "[llength $disagree] differ from sign-off, first [lindex $disagree 0]" : \
    [format "%d paths equal to sign-off within %.3f ps (worst %.4f), %d within its bound" \
      $agreed $port_agree_ps $worst_difference $bounded]}]

if {![llength $differ] && ![llength $disagree]} {
  file rename -force $measured $ports_file
}

if {$failures} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
