# ============================================================================
# eco1_pin_north.tcl : one west pin of ECO 1 moved north
# ============================================================================

# Deliberate test bug: idx_valid of the ECO's final database sits on the
# north edge instead of the west edge, which the floorplan check must find.

set odb_file build/eco1/final/ebp_final.odb
set name     idx_valid

read_db $odb_file
set block [ord::get_db_block]
set port  [$block findBTerm $name]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  puts "eco1_pin_north: $name has no single pin in $odb_file"
  exit 1
}

# Same layer and shape, in the middle of the north edge
set pin    [lindex [$port getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set width  [$box getDX]
set height [$box getDY]
set die    [$block getDieArea]
set x      [expr {([$die xMin] + [$die xMax]) / 2}]
set y      [$die yMax]

odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x [expr {$y - $height}] [expr {$x + $width}] $y
$pin setPlacementStatus PLACED
write_db $odb_file
