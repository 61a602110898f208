source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/ports.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage floorplan

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
prepare_design
check_constraints $asynchronous_ports

# OUTLINE
# The die is 1.5:1 and sized by scripts/utilization.tcl for 48% utilization of the trial synthesis
# (43,461 cells of 6,147 um2 and the macros' 8,818 um2, both at LEF size).
set die_width 219.51
set die_height 146.34
set core_margin 1.08
puts [format "outline: %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# A halo of four rows around each macro keeps cells off its pins and leaves room for the
# router to reach them.
set macro_halo 1.08

# SHOT BUFFERS
# A row in the east part, pins facing west. Each macro keeps the channel on its pin side for its
# write staging and read capture registers, and the eastmost one sits on the core edge.
set channel 12.0
set shot_buffers [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] shot_width shot_height
set shot_bottom 35.0
set x [expr {$core_width - [llength $shot_buffers] * ($shot_width + $channel) + $channel}]
foreach macro $shot_buffers {
  place_macro_at $macro $x $shot_bottom R0
  set x [expr {$x + $shot_width + $channel}]
}

# LUMA BUFFERS
# The north-west corner, pins facing each other across the channel that holds the register
# file write mux.
set luma_buffers [instances_of fakeram7_64x256]
lassign [master_size fakeram7_64x256] luma_width luma_height
set luma_bottom [expr {$core_height - $luma_height}]
place_macro_at [lindex $luma_buffers 0] 0 $luma_bottom MY
place_macro_at [lindex $luma_buffers 1] [expr {$luma_width + $channel}] $luma_bottom R0

# VECTOR QUEUE
# Between the best-vector logic and the realigner, pins facing west to the search side.
set queue [instances_of fakeram7_64x28]
lassign [master_size fakeram7_64x28] queue_width queue_height
place_macro_at [lindex $queue 0] [expr {105.0 - $queue_width / 2}] [expr {15.0 - $queue_height / 2}] R0

set macro_count [expr {[llength $shot_buffers] + [llength $luma_buffers] + [llength $queue]}]
if {$macro_count != 7 || [llength $shot_buffers] != 4 || [llength $luma_buffers] != 2} {
  utl::error FLW 30 "expected 4 shot, 2 luma and 1 queue macro, found $macro_count in all"
}
check_macros [expr {2 * $macro_halo}]

# KEEP-OUT
# The monitor's corner takes no cells and no signal routing below M5.
set keepout 20.0
add_keepout [expr {$die_width - $keepout}] 0 $die_width $keepout {M1 M2 M3 M4}

# TAPS AND END CAPS
# Rows beside a macro or the core edge get taps from one side only, every twice the distance,
# so 25 um keeps every point of a row within the 30 um rule.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Input stream on the north edge clear of the luma buffers, lane 0 westmost.
place_edge_pins [ports_in_order {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}] \
  north 80.0 [expr {min(220.0, $die_width - 2.0)}] $pin_layer_vertical

# Output stream on the south edge, west of the keep-out, site x in the low bits westmost.
place_edge_pins [ports_in_order {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}] \
  south 110.0 [expr {min(205.0, $die_width - $keepout - 2.0)}] $pin_layer_vertical

# Clocks and resets at the middle of the west edge, the register port above them and scan below,
# all south of the west luma buffer so that no pin faces its side.
set middle [expr {$die_height / 2}]
set west_top [expr {$core_margin + $luma_bottom - 2.0}]
place_edge_pins [ports_in_order {cfg_rst_n cfg_clk clk rst_n}] west [expr {$middle - 4.5}] [expr {$middle + 4.5}] \
  $pin_layer_horizontal
place_edge_pins [ports_in_order {cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata}] \
  west [expr {$middle + 6.0}] $west_top $pin_layer_horizontal
place_edge_pins [ports_in_order {scan_en scan_mode scan_in scan_out}] west 6.0 [expr {$middle - 6.0}] \
  $pin_layer_horizontal

# SCAN FLOPS
replace_scan_flops $scan_twins $scan_enable_port

# TIE CELLS
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$tie] 0]
}

# PORT BUFFERS
# The clock ports get their trunk buffers with the tree, and the chain ends theirs at the stitch.
buffer_signal_ports BUFx4_ASAP7_75t_L {clk cfg_clk scan_in* scan_out*}

report_utilization
save_stage
end_stage
