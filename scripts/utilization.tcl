proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

proc input {name stage} {
  if {[info exists ::env($name)]} {
    set path $::env($name)
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set path $::env(RESULTS_DIR)/$stage
  } else {
    fail "no $name and no RESULTS_DIR"
  }
  if {![file isfile $path]} { fail "$path not found" }
  return $path
}

foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} { fail "$name is not set" }
}

# area of a union of rectangles {x0 y0 x1 y1}, on the grid of their own edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# standard cells exclude fill, decap and taps, as in the core sizing of the floorplan
proc measure {block stage} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  if {$core_area <= 0} { fail "$stage database has no core area" }

  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set keep_outs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      if {![$inst isPlaced]} { fail "$stage macro [$inst getName] is not placed" }
      incr macros
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] / $dbu - $::env(MACRO_ROWS_HALO_X), $core_x0)}]
      set y0 [expr {max([$box yMin] / $dbu - $::env(MACRO_ROWS_HALO_Y), $core_y0)}]
      set x1 [expr {min([$box xMax] / $dbu + $::env(MACRO_ROWS_HALO_X), $core_x1)}]
      set y1 [expr {min([$box yMax] / $dbu + $::env(MACRO_ROWS_HALO_Y), $core_y1)}]
      if {$x1 > $x0 && $y1 > $y0} { lappend keep_outs [list $x0 $y0 $x1 $y1] }
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" [$master getType]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {!$cells} { fail "$stage database has no standard cells" }

  set free_area [expr {$core_area - [union_area $keep_outs]}]
  puts [format "FIGURE %s_core_area_um2 %.1f" $stage $core_area]
  puts [format "FIGURE %s_cells %d" $stage $cells]
  puts [format "FIGURE %s_cell_area_um2 %.1f" $stage $cell_area]
  puts [format "FIGURE %s_macros %d" $stage $macros]
  puts [format "FIGURE %s_macro_area_um2 %.1f" $stage $macro_area]
  puts [format "FIGURE %s_area_outside_keep_outs_um2 %.1f" $stage $free_area]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "FIGURE %s_utilization_pct %.2f" $stage $utilization]
  puts [format "FIGURE %s_utilization_outside_macros_pct %.2f" $stage [expr {100.0 * $cell_area / $free_area}]]
  return $utilization
}

# floorplan, from a database or from a DEF
set floorplan_path [input FLOORPLAN_DB 2_floorplan.odb]
if {[file extension $floorplan_path] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  set status [catch {read_def $floorplan_path} message]
} else {
  set status [catch {read_db $floorplan_path} message]
}
if {$status} { fail "$floorplan_path cannot be read: $message" }
puts "floorplan $floorplan_path"
set floorplan [measure [ord::get_db_block] floorplan]

# final layout, in a database of its own
set final_path [input FINAL_DB 6_final.odb]
if {[file extension $final_path] ne ".odb"} { fail "$final_path is not a database" }
set final_db [odb::dbDatabase_create]
if {[catch {odb::read_db $final_db $final_path} message]} { fail "$final_path cannot be read: $message" }
set chip [$final_db getChip]
if {$chip eq "NULL"} { fail "$final_path holds no design" }
puts "final $final_path"
measure [$chip getBlock] final

# the specification's 53% is the starting figure, so only the floorplan is held to it,
# within the 3 points that the floorplan document allows
if {abs($floorplan - 53.0) > 3.0} { fail [format "floorplan utilization %.2f%% is not within 3 points of 53%%" $floorplan] }
puts [format "UTILIZATION PASS: %.2f%% at the floorplan" $floorplan]
