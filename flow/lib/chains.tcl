# CHAIN ORDER BY CLOCK LEAF
# Once the tree is built the chains are stitched again, leaf by leaf. Flops on one clock leaf share
# their whole clock path, so the shift path between them keeps the common-path credit and needs no
# hold buffer. A shift path between distant branches loses about 20 ps to the derates at FF, more
# than a flop's clock-to-output leaves over. Leaves are visited along a serpentine of their centres.
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

proc reorder_scan_chains {plan limit asynchronous_ports band_height} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_height]
  set leaves [dict create]
  foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
      set clock_net [[$instance findITerm CLK] getNet]
      set clock [port_behind [$instance findITerm CLK]]
      lassign [$instance getLocation] x y
      dict lappend leaves [list $clock [$clock_net getName]] [list $x $y $instance]
    }
  }

  set report {}
  foreach entry $plan {
    lassign $entry clock chains first_index
    set centres {}
    set count 0
    dict for {key flops} $leaves {
      if {[lindex $key 0] ne $clock} {
        continue
      }
      incr count
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        incr sum_x [lindex $flop 0]
        incr sum_y [lindex $flop 1]
      }
      lappend centres [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
    }
    set ordered {}
    foreach leaf [serpentine $centres [expr {4 * $band}]] {
      foreach flop [serpentine [lindex $leaf 2] $band] {
        lappend ordered [lindex $flop 2]
      }
    }

    lappend report {*}[cut_chains $ordered $clock $chains $first_index $limit $asynchronous_ports]
    puts "chains of $clock: $count clock leaves, [llength $ordered] flops"
  }
  remove_dangling_buffers
  return $report
}

# Buffers that drove a shift path before the chains were stitched again now drive nothing. The
# tree builder's dummy loads on clock nets drive nothing by design and stay.
proc remove_dangling_buffers {} {
  set removed 0
  while {1} {
    set dangling {}
    foreach instance [[ord::get_db_block] getInsts] {
      set input [$instance findITerm A]
      if {[is_buffer [$instance getMaster]] && $input ne "NULL" && [$input getNet] ne "NULL"
          && [[$input getNet] getSigType] ne "CLOCK"} {
        set net [[$instance findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend dangling [list $instance $net]
        }
      }
    }
    if {$dangling eq {}} {
      break
    }
    foreach entry $dangling {
      lassign $entry instance net
      odb::dbInst_destroy $instance
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "chains: $removed buffers left without a load removed"
}

proc write_chain_report {report file} {
  set channel [open $file w]
  foreach chain [lsort -integer -index 0 $report] {
    lassign $chain index clock length first last
    puts $channel [format "chain %2d %-8s %4d flops, %s to %s" $index $clock $length \
      [string map {\\ {}} $first] [string map {\\ {}} $last]]
  }
  close $channel
}
