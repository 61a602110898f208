# Scratch script of run r20, not run by make: the shift constraints on release 1.4's final database at
# one corner, with the worst setup and hold paths from scan_en into each clock's registers and clock gates.
#   DATABASE=build/cfg_hold/final/crabapple_psm.odb SPEF=build/cfg_hold/views/crabapple_psm_SS.spef CORNER=SS \
#     openroad -no_init -exit runs/r20/scan_en_timing.tcl
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source scripts/clock_session.tcl

set corner $::env(CORNER)
open_clock_session $::env(DATABASE) constraints/crabapple_psm_shift.sdc $corner

puts "shift mode at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk cfg_clk} {
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "scan_en to %s, %s: worst slack %.1f ps at %s" $clock [dict get {max setup min hold} $side] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
