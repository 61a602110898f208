# LEAF RULE
# Takes the clock rule off the leaf nets whose register clock pins all read at most the bound at SS on
# the global route stage's wires, and keeps it on the upper tree, the gate nets and the other leaves.
proc release_leaf_rule {bound} {
  set block [ord::get_db_block]
  read_spef -corner SS [stage_report grt repaired_SS.spef]
  lassign [clock_slew_over $bound registers] worst over
  set slow_nets {}
  foreach entry $over {
    dict set slow_nets [[[$block findITerm [lindex $entry 0]] getNet] getName] 1
  }

  set taken 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[bounded_clock_pin $iterm registers]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0 && ![dict exists $slow_nets [$net getName]]} {
      $net setNonDefaultRule NULL
      incr taken
    } else {
      incr kept
    }
  }
  puts [format "leaf rule: taken off %d leaf nets, kept on %d clock nets (%d leaf nets with a register clock pin over %.1f ps, worst %.1f ps at SS)" \
    $taken $kept [dict size $slow_nets] $bound $worst]
}
