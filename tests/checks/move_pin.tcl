read_db $::env(SOURCE_DB)

# m_axis_tvalid leaves the south edge for the north edge at the same x.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set width [ord::dbu_to_microns [$box getDX]]
set height [ord::dbu_to_microns [$box getDY]]
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name m_axis_tvalid -layer $layer -location [list $x $top] -pin_size [list $width $height] \
  -force_to_die_boundary
set moved [lindex [[lindex [[$block findBTerm m_axis_tvalid] getBPins] 0] getBoxes] 0]
puts [format "move_pin: m_axis_tvalid on %s now spans y %.3f to %.3f um" $layer \
  [ord::dbu_to_microns [$moved yMin]] [ord::dbu_to_microns [$moved yMax]]]

write_db $::env(FAULT_DB)
