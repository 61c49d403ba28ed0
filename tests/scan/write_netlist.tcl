# ============================================================================
# write_netlist.tcl : scan netlist and chain list from a database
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
    continue
  }
  if {$chain < 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
    puts "FAIL  chain list     unparsed line: $line"
    exit 1
  }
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
if {$problems} {
  exit 1
}
puts "PASS  chain list     [array size declared] chains, $members flops, all scan flops of the database"
