read_db $::env(SOURCE_DB)

# The westmost shot buffer goes 10.8 um north, a whole number of M4 tracks, so that only its
# span breaks the floorplan rules.
set shot {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend shot [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {$shot eq {}} { error "move_macro: no fakeram_256x128 in $::env(SOURCE_DB)" }
set macro [lindex [lsort -integer -index 0 $shot] 0 1]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + [ord::microns_to_dbu 10.8]}]
$macro setPlacementStatus $status
puts "move_macro: [$macro getName] moved from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns [lindex [$macro getLocation] 1]] um"

write_db $::env(FAULT_DB)
