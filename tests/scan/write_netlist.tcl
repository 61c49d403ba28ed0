# ============================================================================
# write_netlist.tcl : scan netlist and traced chain order from a database
# ============================================================================

set odb_file   $::env(SCAN_ODB)
set chain_file $::env(SCAN_CHAINS)
set out_dir    $::env(SCAN_OUT)

foreach file [list $odb_file $chain_file] {
  if {![file exists $file]} {
    puts "FAIL  input          $file missing"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]

# ---------------------------------------------------------------- netlist

# Taps, fill and decap have no signal pins and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out_dir netlist.v]

# ---------------------------------------------------------------- chains

# Every chain member must be a scan flop of this database, and every scan
# flop must be on a chain, or a stale chain list would pass unnoticed.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set handle [open $chain_file r]
set lengths [open [file join $out_dir lengths.txt] w]
set members 0
set problems 0
set chain -1
array set listed {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> chain in out length]} {
    if {$in != $chain || $out != $chain} {
      puts "FAIL  chain list     chain $chain runs from scan_in\[$in\] to scan_out\[$out\]"
      incr problems
    }
    puts $lengths "$chain $length"
    set declared($chain) $length
    set counted($chain) 0
    set order($chain) {}
    continue
  }
  if {$chain < 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
    puts "FAIL  chain list     unparsed line: $line"
    exit 1
  }
  if {[info exists listed($name)]} {
    puts "FAIL  chain list     $name is listed twice"
    incr problems
  }
  set listed($name) $chain
  lappend order($chain) $name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    if {$problems < 5} {
      puts "FAIL  chain list     $name is not a scan flop of the database"
    }
    incr problems
  }
  incr counted($chain)
  incr members
}
close $handle
close $lengths

foreach chain [lsort -integer [array names declared]] {
  if {$counted($chain) != $declared($chain)} {
    puts "FAIL  chain list     chain $chain declares $declared($chain) flops and lists $counted($chain)"
    incr problems
  }
}
if {$members != $scan_flops} {
  puts "FAIL  chain list     $members flops on chains, $scan_flops scan flops in the database"
  incr problems
}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain] && ![info exists order($chain)]} {
    puts "FAIL  chain list     no chain starts at [$port getName]"
    incr problems
  }
}
if {!$problems} {
  puts "PASS  chain list     [array size declared] chains, $members flops, all scan flops of the database"
}

# ---------------------------------------------------------------- order

# Port buffers, hold buffers and any other cell with one signal input and
# one output pass the chain on.
proc single_input {master} {
  global single
  set name [$master getName]
  if {![info exists single($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins [$mterm getIoType]
      }
    }
    set single($name) [expr {[lsort $pins] eq {INPUT OUTPUT}}]
  }
  return $single($name)
}

# Scan inputs and scan_out ports that a net reaches through such cells.
# Functional loads of a QN net end the walk at their first gate with more
# than one input.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[single_input [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc load_name {load} {
  if {[string match {scan_out\[*\]} $load]} {
    return $load
  }
  return [$load getName]
}

# Positions count from 1 at scan_in, and position length + 1 is scan_out.
set traced 0
foreach chain [lsort -integer [array names order]] {
  set net NULL
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port ne "NULL"} {
    set net [$port getNet]
  }
  set end "scan_out\[$chain\]"
  set length [llength $order($chain)]
  for {set position 1} {$position <= $length + 1} {incr position} {
    set expected [expr {$position <= $length ? [lindex $order($chain) [expr {$position - 1}]] : $end}]
    if {$net eq "NULL"} {
      puts "FAIL  chain order    chain $chain position $position is $expected in the list, and the netlist has no net there"
      incr problems
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      puts "FAIL  chain order    chain $chain position $position is $expected in the list, and net [$net getName] reaches no scan input or scan_out"
      incr problems
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {load_name $load}]
      puts "FAIL  chain order    chain $chain position $position is $expected in the list, and net [$net getName] reaches [llength $loads] scan loads ([join $names {, }])"
      incr problems
      break
    }
    set load [lindex $loads 0]
    set found [load_name $load]
    if {$found ne $expected} {
      puts "FAIL  chain order    chain $chain position $position is $expected in the list and $found in the netlist"
      incr problems
      break
    }
    if {$found eq $end} {
      incr traced
      break
    }
    set master [[$load getMaster] getName]
    if {![string match SDFH* $master]} {
      puts "FAIL  chain order    chain $chain position $position is $found, a $master and not an SDFH flop"
      incr problems
      break
    }
    set net [[$load findITerm QN] getNet]
  }
}
if {$problems} {
  exit 1
}
puts "PASS  chain order    $traced chains traced from scan_in to scan_out, flop by flop as listed"
