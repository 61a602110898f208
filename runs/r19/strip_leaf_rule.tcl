# Trial of run r19, not run by make: release 1.3's global route database with the clock rule taken
# off every clock net whose sinks are all registers (the leaf nets), the upper tree and gate nets
# keeping it, as release 1.0's tree builder ruled only its upper tree.
#   IN=build/balanced/grt/crabapple_psm.odb OUT=SCRATCH/grt/crabapple_psm.odb openroad -no_init -exit -threads 1 runs/r19/strip_leaf_rule.tcl
#   then: env BUILD_DIR=SCRATCH NUM_THREADS=12 openroad -no_init -exit flow/crabapple_psm/route.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set kept 0; set taken 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} { continue }
  set all_registers 1; set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} { set all_registers 0 }
  }
  if {$all_registers && $sinks > 0} { $net setNonDefaultRule NULL; incr taken } else { incr kept }
}
puts "clock rule taken off $taken leaf nets, kept on $kept"
write_db $::env(OUT)
