source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/finish.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage final
# The routed database: the ECO stage's, or the stage that FINAL_FROM names (release 1.4's hold ECO).
load_clocked_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]
puts "cells: [count_instances] placed before fill, against the planned 51000"

# FILL
# Decap cells first, then plain fillers. Their M1 shapes are safe after routing, because no signal
# routes below M2 and the via landings lie on the pins of the neighbouring cells. The placer fills
# each gap with the threshold flavour of its neighbours, so every flavour in the layout needs a set.
log_step "fill"
set fill_cells {}
foreach flavour {L SL R} {
  foreach size {x10 x6 x4 x2 x1} {
    lappend fill_cells DECAP${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
report_fill_gaps

global_connect
check_supply_pins

# The database and DEF are written before extraction, which drops the router's patches.
save_stage
write_def [stage_file final def]

# GDS
log_step "stream"
stream_gds [stage_file final def] [stage_file final gds]

# TIMING
log_step "extraction"
set spef [extract_routed_parasitics final]
report_utilization
report_stage_timing final
report_register_file_ports final $spef

log_step "layout picture"
exec $::env(PYTHON_EXE) scripts/routed_picture.py [stage_file final def] [stage_file final png] >@ stdout
end_stage
