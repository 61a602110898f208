# FINISHING
# Procedures of the final stage alone, kept apart from the closure library so that a change here
# reruns only the final stage.

# ROWS
# Every row must be covered from end to end by cells, taps and fill, as the layout deck wants.
# Cells are counted in sites of the row that they sit in; a row that ends at a macro counts only
# up to its own end.
proc report_fill_gaps {} {
  set block [ord::get_db_block]
  set rows_at [dict create]
  set covered [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
    dict set covered [$row getName] [list [$box dx] 0]
  }
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    set box [$instance getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
      lassign $row left right name
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        lassign [dict get $covered $name] width used
        dict set covered $name [list $width [expr {$used + [$box getDX]}]]
      }
    }
  }
  set open 0
  dict for {name entry} $covered {
    lassign $entry width used
    if {$used != $width} {
      incr open
      if {$open <= 10} {
        puts "fill: row $name covers [ord::dbu_to_microns $used] of [ord::dbu_to_microns $width] um"
      }
    }
  }
  puts "fill: [dict size $covered] rows, $open not covered end to end"
  if {$open > 0} {
    utl::error FLW 51 "$open rows have gaps after fill"
  }
}

# GDS
# KLayout reads the DEF with the platform's technology, its LEF paths set in a copy beside the DEF
# (they count from the DEF's folder), and puts each cell's layout in as an instance. The SRAMs have
# no layout and stay empty cells.
proc stream_gds {def gds} {
  set folder [file dirname $def]
  set klayout_tech $folder/klayout.lyt
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::platform_dir/KLayout/asap7.lyt --output $klayout_tech --reference-dir $folder \
    --lef-files {*}$::lef_files >@ stdout
  set cell_layouts [glob $::platform_dir/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds]
  exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=$::design -rd in_def=$def \
    -rd in_files=$cell_layouts -rd seal_file= -rd out_file=$gds -rd tech_file=$klayout_tech \
    -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  if {![file exists $gds] || [file size $gds] == 0} {
    utl::error FLW 52 "no GDS was written to $gds"
  }
}

# NAMES
# Verilog has one name space for nets, ports and instances in a module. insert_buffer gives a buffer
# and its output net the same name when both are asked for, and a net keeps the name of the port it
# served after the scan restitch moves that port to another net. Such instances and nets are renamed.
proc unused_name {block base} {
  set suffix 0
  while {[$block findNet ${base}_$suffix] ne "NULL" || [$block findInst ${base}_$suffix] ne "NULL"
         || [$block findBTerm ${base}_$suffix] ne "NULL"} {
    incr suffix
  }
  return ${base}_$suffix
}

proc separate_names {} {
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
      $net rename [unused_name $block [string map {[ _ ] {}} [$net getName]]_net]
      incr nets
    }
  }
  set instances 0
  foreach instance [$block getInsts] {
    if {[$block findNet [$instance getName]] ne "NULL"} {
      $instance rename [unused_name $block [$instance getName]_cell]
      incr instances
    }
  }
  puts "names: $nets nets renamed apart from ports, $instances instances apart from nets"
}

# ECO
# The master and location of every instance, to find what a repair changed.
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    dict set snapshot [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
  }
  return $snapshot
}

proc changed_instances {snapshot} {
  set changed {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      lappend changed $instance
    }
  }
  return $changed
}

# Only new and resized cells may move in legalization, so the routed neighbours keep their wires.
proc place_changed_cells {changed} {
  set movable [dict create]
  foreach instance $changed {
    dict set movable [$instance getName] 1
  }
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $movable [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}

# The wires of every signal net on a changed cell are removed, so the router draws them anew.
proc unroute_nets_of {instances} {
  set nets [dict create]
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# GRID LANDINGS
# The M5 to M8 stacks of the grid land on M6 across the whole 1.6 um of an M8 strap, and M6 may be
# at most 640 nm wide across its direction (M6.W.2 in the layout deck). The V5, V6 and V7 arrays
# are cut to a few rows at the centre of each stack, all three alike, because the M7 of one via
# gives the cuts of the next their end enclosure (V7.M7.EN.1). The M6 fill shrinks to match. Only
# supply shapes get smaller, so no signal wire comes closer to them.
proc narrow_grid_landings {via_layers layer max_width rows} {
  set block [ord::get_db_block]
  set tech_layer [[[$block getDb] getTech] findLayer $layer]
  set replaced [dict create]
  set half 0
  foreach via [$block getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    set touches [expr {[[$params getBottomLayer] getName] in $via_layers || [[$params getTopLayer] getName] in $via_layers}]
    if {!$touches || [$params getNumCutRows] <= $rows} {
      continue
    }
    $params setNumCutRows $rows
    set narrow [odb::dbVia_create $block [$via getName]_rows$rows]
    if {[$via getViaGenerateRule] ne "NULL"} {
      $narrow setViaGenerateRule [$via getViaGenerateRule]
    }
    $narrow setViaParams $params
    foreach box [$narrow getBoxes] {
      if {[$box getTechLayer] eq $tech_layer} {
        set half [expr {max($half, [$box yMax])}]
      }
    }
    dict set replaced [$via getName] $narrow
  }
  if {2 * $half > [ord::microns_to_dbu $max_width]} {
    utl::error FLW 54 "$rows rows of cuts still make a $layer landing of [ord::dbu_to_microns [expr {2 * $half}]] um"
  }

  set vias 0
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![dict exists $replaced [$via getName]]} {
            continue
          }
          lassign [$box getViaXY] x y
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire [dict get $replaced [$via getName]] $x $y $shape
          incr vias
        } elseif {[$box getTechLayer] eq $tech_layer && [$box getDY] > [ord::microns_to_dbu $max_width]} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set left [$box xMin]
          set right [$box xMax]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $tech_layer $left [expr {$centre - $half}] $right [expr {$centre + $half}] $shape
          incr shapes
        }
      }
    }
  }
  puts "grid landings: [dict size $replaced] via definitions narrowed to $rows rows, $vias vias and $shapes $layer shapes replaced"
}

# PORT BUFFERS
# Every signal port must meet a buffer first. The clock ports already drive their trunk buffers,
# and the scan outputs lost theirs when the chains were restitched after the tree.
proc buffer_bare_ports {buffer clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$count \
      -net_name port_net_$count
    incr count
  }
  puts "port buffers: $count ports buffered"
}
