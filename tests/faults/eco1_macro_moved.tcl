# ============================================================================
# eco1_macro_moved.tcl : one pool macro of ECO 1 moved off its origin
# ============================================================================

# Deliberate test bug: pool macro 2 of the ECO's final database sits 5 um
# east of its frozen origin, which the floorplan check must find.

set odb_file build/eco1/final/ebp_final.odb
set name     {u_pool_buffer/g_macro\[2\].u_pool_ram/u_macro}

read_db $odb_file
set block [ord::get_db_block]
set macro [$block findInst $name]
if {$macro eq "NULL"} {
  puts "eco1_macro_moved: $name not in $odb_file"
  exit 1
}

# A FIRM instance cannot move, so it is released and fixed again.
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus $status
write_db $odb_file
