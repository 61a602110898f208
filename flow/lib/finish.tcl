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
