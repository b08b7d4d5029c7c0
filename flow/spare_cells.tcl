# Spare-cell islands on a grid over the standard-cell rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(LPC_SPARE_PITCH) * $dbu)}]
set half [expr {$pitch / 2}]
set core [$block getCoreArea]

# Functions and masters. Every island holds the first four and a tie; the
# rotation gives each island three in turn. xor2 is the size-1 cell, because
# size 2 has input pins of 8 to 9 fF, which would take about 25 um off the reach
# of the net that a fix extends to it.
set common {buf sky130_fd_sc_hd__buf_4 nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 inv sky130_fd_sc_hd__inv_2}
set rotation {and2 sky130_fd_sc_hd__and2_2 or2 sky130_fd_sc_hd__or2_2 a21oi sky130_fd_sc_hd__a21oi_2
  o21ai sky130_fd_sc_hd__o21ai_2 mux2 sky130_fd_sc_hd__mux2_2 xor2 sky130_fd_sc_hd__xor2_1 diode sky130_fd_sc_hd__diode_2}
set rotation_functions [dict keys $rotation]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
foreach master_name [concat [dict values $common] [dict values $rotation]] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare master $master_name is missing"
  }
}

# Keep-outs: macros, placement blockages (the macros' halos among them) and
# fences, grown by a margin so that legalization does not push an island cell
# into one
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend boxes {*}[$region getBoundaries]
}
set margin [expr {5 * $dbu}]
set keepouts [lmap box $boxes {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]

# Rows by their lower edge, and the fixed cells (taps) on each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {row_y spans} $taps {
  dict set taps $row_y [lsort -integer -index 0 $spans]
}

# Free stretches of each row, clear of the keep-outs
set free {}
dict for {row_y segments} $rows {
  foreach segment $segments {
    set pieces [list [lrange $segment 0 1]]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$y0 >= $row_y + $row_height || $y1 <= $row_y} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$x0 > $start} {
          lappend cut [list $start [expr {min($end, $x0)}]]
        }
        if {$x1 < $end} {
          lappend cut [list [expr {max($start, $x1)}] $end]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      if {[lindex $piece 1] > [lindex $piece 0]} {
        dict lappend free $row_y $piece
      }
    }
  }
}

# Cells of one row of an island from x on: each slot is a width and the offset
# of its cell within it, and a slot steps over any tap in its way. Returns the
# cells' places and the row's end.
proc lay_row {x row_y slots taps} {
  set spans [expr {[dict exists $taps $row_y] ? [dict get $taps $row_y] : {}}]
  set places {}
  foreach slot $slots {
    lassign $slot width offset
    foreach span $spans {
      lassign $span tap_x0 tap_x1
      if {$tap_x0 >= $x + $width} {
        break
      }
      if {$tap_x1 > $x} {
        set x $tap_x1
      }
    }
    lappend places [expr {$x + $offset}]
    incr x $width
  }
  return [list $places $x]
}

# Whether x0 to x1 on the row at row_y lies in one free stretch
proc is_free {x0 x1 row_y free} {
  if {![dict exists $free $row_y]} {
    return 0
  }
  foreach piece [dict get $free $row_y] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}

# Grid over the free rows that can hold an island, centred, so that no free
# site lies more than half a pitch from a grid line in x or y
set island_length 0
for {set start 0} {$start < 7} {incr start} {
  set length [expr {[$tie_master getWidth] + 2 * $site_width}]
  for {set offset 0} {$offset < 3} {incr offset} {
    incr length [[$db findMaster [lindex $rotation [expr {2 * (($start + $offset) % 7) + 1}]]] getWidth]
  }
  set island_length [expr {max($island_length, $length)}]
}
set free_x0 [$core xMax]
set free_x1 [$core xMin]
set free_y0 [$core yMax]
set free_y1 [$core yMin]
dict for {row_y pieces} $free {
  foreach piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] < $island_length} {
      continue
    }
    set free_x0 [expr {min($free_x0, [lindex $piece 0])}]
    set free_x1 [expr {max($free_x1, [lindex $piece 1])}]
    set free_y0 [expr {min($free_y0, $row_y)}]
    set free_y1 [expr {max($free_y1, $row_y + $row_height)}]
  }
}
set columns [expr {int(ceil(double($free_x1 - $free_x0) / $pitch))}]
set grid_rows [expr {int(ceil(double($free_y1 - $free_y0) / $pitch))}]
set grid_x0 [expr {$free_x0 + ($free_x1 - $free_x0 - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {$free_y0 + ($free_y1 - $free_y0 - ($grid_rows - 1) * $pitch) / 2}]

# Each grid square takes one island, at the place nearest the middle of its
# free rows, so that a square that only a channel crosses has its island in the
# middle of the channel. The common cells go on the lower row; the tie, with a
# free site each side, and the three rotation cells on the upper one.
set tie_slot [list [expr {[$tie_master getWidth] + 2 * $site_width}] $site_width]
set lower_slots [lmap master_name [dict values $common] {list [[$db findMaster $master_name] getWidth] 0}]
set nominal_width [tcl::mathop::+ {*}[lmap slot $lower_slots {lindex $slot 0}]]
set islands {}
set taken {}
set empty 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set square_x0 [expr {$grid_x0 + $column * $pitch - $half}]
    set square_y0 [expr {$grid_y0 + $grid_row * $pitch - $half}]
    set start [expr {(3 * $column + 5 * $grid_row) % 7}]
    set functions {}
    for {set offset 0} {$offset < 3} {incr offset} {
      lappend functions [lindex $rotation_functions [expr {($start + $offset) % 7}]]
    }
    set upper_slots [list $tie_slot {*}[lmap function $functions {
      list [[$db findMaster [dict get $rotation $function]] getWidth] 0
    }]]

    set length 0.0
    set sum_x 0.0
    set sum_y 0.0
    set candidates {}
    dict for {row_y pieces} $free {
      if {$row_y < $square_y0 || $row_y + 2 * $row_height > $square_y0 + $pitch} {
        continue
      }
      foreach piece $pieces {
        set x0 [expr {max([lindex $piece 0], $square_x0)}]
        set x1 [expr {min([lindex $piece 1], $square_x0 + $pitch)}]
        if {$x1 <= $x0} {
          continue
        }
        set length [expr {$length + $x1 - $x0}]
        set sum_x [expr {$sum_x + ($x1 - $x0) * ($x0 + $x1) / 2.0}]
        set sum_y [expr {$sum_y + ($x1 - $x0) * ($row_y + $row_height / 2.0)}]
        for {set x [expr {[$core xMin] + $site_width * (($x0 - [$core xMin] + $site_width - 1) / $site_width)}]} \
            {$x < $x1} {incr x [expr {4 * $site_width}]} {
          lappend candidates [list $x $row_y]
        }
      }
    }
    if {$length == 0} {
      incr empty
      continue
    }
    set target_x [expr {$sum_x / $length}]
    set target_y [expr {$sum_y / $length}]
    set candidates [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate x y
      list [expr {abs($x + $nominal_width / 2 - $target_x) + abs($y + $row_height - $target_y)}] $x $y
    }]]

    set place ""
    foreach candidate $candidates {
      lassign $candidate distance x y
      lassign [lay_row $x $y $lower_slots $taps] lower_places lower_end
      lassign [lay_row $x [expr {$y + $row_height}] $upper_slots $taps] upper_places upper_end
      set end [expr {max($lower_end, $upper_end)}]
      set clear [expr {[is_free $x $lower_end $y $free] && [is_free $x $upper_end [expr {$y + $row_height}] $free]}]
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $end && $y < $y1 && $y0 < $y + 2 * $row_height} {
          set clear 0
        }
      }
      if {$clear} {
        set place [list $y $lower_places $upper_places]
        lappend taken [list $x $y $end [expr {$y + 2 * $row_height}]]
        break
      }
    }
    if {$place eq ""} {
      incr empty
      continue
    }
    lappend islands [list $column $grid_row $functions {*}$place]
  }
}

# Cells of each island. The tie's LO output holds every spare input, the
# diode's pin too: the timer takes an open diode pin for a floating input, and
# the strict constraint check stops on it.
set cell_count 0
set cell_area 0
foreach island $islands {
  lassign $island column grid_row functions y lower_places upper_places
  set name [format "spare_x%02dy%02d" $column $grid_row]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set lower_orient [lindex [dict get $rows $y] 0 2]
  set upper_orient [lindex [dict get $rows [expr {$y + $row_height}]] 0 2]
  set placements {}
  foreach {function master_name} $common cell_x $lower_places {
    lappend placements $function $master_name $cell_x $y $lower_orient
  }
  foreach function [list tie {*}$functions] cell_x $upper_places {
    set master_name [expr {$function eq "tie" ? [$tie_master getName] : [dict get $rotation $function]}]
    lappend placements $function $master_name $cell_x [expr {$y + $row_height}] $upper_orient
  }

  foreach {function master_name cell_x cell_y orient} $placements {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$function]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    if {$function eq "tie"} {
      [$inst findITerm LO] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    $inst setDoNotTouch 1
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  $tie_net setDoNotTouch 1
}
global_connect

puts [format "Spare cells: %d islands on a %.1f um grid of %d x %d points (%d with no room), %d cells, %.0f um2" \
  [llength $islands] [expr {double($pitch) / $dbu}] $columns $grid_rows $empty $cell_count $cell_area]
