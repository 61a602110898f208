source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/crabapple_psm/setup.tcl

begin_stage pdn
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Every macro channel is about 10 um wide between halos, so a pitch of 5.4 um puts a strap of
# each net across the rails of every channel.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35

# Top mesh, M8 across and M9 up, one pair every 80 rows. The vector queue is only 6 um tall, so
# the M8 pairs are set out from its centre to give it a strap of each net.
set queue_box [[lindex [instances_of fakeram7_64x28] 0] getBBox]
set queue_centre [ord::dbu_to_microns [expr {([$queue_box yMin] + [$queue_box yMax]) / 2}]]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set mesh_pitch 21.6
set mesh_offset [expr {fmod($queue_centre - $core_bottom - 2.1 + 10 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch $mesh_pitch -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 and M7 carry only the landings of the M5 to M8 stack. The default cut arrays of V6 stand
# closer than the deck's spacing, and those of V8 break the GDS wire check, so both get a pitch.
# Across the 1.6 um of an M8 strap the stack would land on M6 wider than its 640 nm limit
# (M6.W.2), so its arrays keep seven rows at the centre.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs bring their supplies on horizontal M4 across the whole macro, so M5 straps cross them
# and join the M8 mesh above.
define_pdn_grid -name sram -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

pdngen

# CHECKS
# Cells are not placed yet, so only the fixed ones (macros, taps) are held to the grid here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [stage_report pdn $net.unconnected.rpt]
}

report_utilization
save_stage
end_stage
