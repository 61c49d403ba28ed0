# ============================================================================
# vt_share.tcl : threshold-voltage mix and SLVT share
# ============================================================================

# The share counts standard cells with a signal pin. Taps, fill and decap
# have none and are left out, as are the macros.
set limit_pct 32.0

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL  database     $odb_file missing"
  puts "VT SHARE FAIL"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
puts "      database     $odb_file"

# ---------------------------------------------------------------- count

set flavours {R L SL}
foreach flavour $flavours {
  set count($flavour) 0
}
set physical 0
set macros 0
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown [$master getName]
  }
}

set cells 0
foreach flavour $flavours {
  incr cells $count($flavour)
}

# ---------------------------------------------------------------- report

set failures 0
if {[llength $unknown]} {
  puts "FAIL  flavour      [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL  cells        no standard cells found"
  puts "VT SHARE FAIL"
  exit 1
}

foreach flavour $flavours name {RVT LVT SLVT} {
  puts [format "      %-12s %7d cells %6.2f %%" $name $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "      %-12s %7d cells, and %d taps, fill or decap and %d macros not counted" \
  total $cells $physical $macros]

set share [expr {100.0 * $count(SL) / $cells}]
set ok [expr {$share <= $limit_pct}]
puts [format "%-4s  %-12s %6.2f %% of %d cells, limit %.0f %%" [expr {$ok ? "PASS" : "FAIL"}] \
  "SLVT share" $share $cells $limit_pct]
if {!$ok} {
  incr failures
}

if {$failures} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"
