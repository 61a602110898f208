# Run r19, scratch measurement, not run by make: register clock pin slew at one corner on global-route
# wires, for a tree stage database routed globally here with the global route stage's settings.
# Run from the project's root: DATABASE=build/crabapple_psm/grt/crabapple_psm.odb CORNER=SS OUT=... openroad -no_init -exit -threads 4 runs/r19/grt_slew.tcl
# The final extraction's figures came from scripts/clock_pin_slew.tcl on the final database and SPEF.
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source scripts/clock_session.tcl
set design crabapple_psm
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1140
foreach file [concat [liberty_files $corner {LVT SLVT}] [macro_liberty_files]] { read_liberty $file }
read_db $::env(DATABASE)
set_parasitics_rc
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set out [open $::env(OUT) w]
foreach clock {clk cfg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
    puts $out "[get_full_name $pin]\t[get_property $pin slew_max]"
  }
}
close $out
