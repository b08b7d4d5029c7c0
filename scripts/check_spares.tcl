# Spare-cell islands of a level that sets their pitch, on a layout (LPC_DEF) and the flow settings (LPC_CONFIG)
source [file join [file dirname [info script]] check_setup.tcl]

# Standard cells, and their area without filler and decap cells
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lappend cells $inst
  if {![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

if {![dict exists $level_settings $::env(GRADE)_SPARE_PITCH]} {
  error "$::env(GRADE) sets no spare pitch"
}

set spare_pitch [setting LPC_SPARE_PITCH]
set reach_script [file join [file dirname [info script]] spare_reach.py]
if {[catch {exec python3 $reach_script --figures} figures] || [llength $figures] != 2} {
  error "scripts/spare_reach.py gave no reach: $figures"
}
lassign $figures reach derived_pitch
if {$spare_pitch > $derived_pitch} {
  fault "the spare pitch is $spare_pitch um, over the $derived_pitch um that the reach allows"
}

# Cells by island, each under its function's master
set spare_masters {buf buf_4 inv inv_2 nand2 nand2_2 nor2 nor2_2 tie conb_1 and2 and2_2 or2 or2_2
  a21oi a21oi_2 o21ai o21ai_2 mux2 mux2_2 xor2 xor2_1 diode diode_2}
set rotation {and2 or2 a21oi o21ai mux2 xor2 diode}
set islands {}
set spare_cells {}
set spare_area 0.0
set misnamed {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spare_cells $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp {^spare_x(\d+)y(\d+)_([a-z0-9]+)$} $name -> column row function] || ![dict exists $spare_masters $function]
      || [$master getName] ne "sky130_fd_sc_hd__[dict get $spare_masters $function]"} {
    lappend misnamed $name
    continue
  }
  dict lappend islands [list [scan $column %d] [scan $row %d]] $function $inst
}
if {[llength $misnamed] > 0} {
  fault "[llength $misnamed] spare cells have no island, function or master of the template, such as [lindex $misnamed 0]"
}
if {[dict size $islands] == 0} {
  fault "$::env(GRADE) sets a spare pitch, but no spare island is placed"
}

# Function mix: the common four and a tie, and three of the rotation in turn
set centres {}
set wrong_mix {}
dict for {key members} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach {function inst} $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [expr {[llength $members] / 2}]
  dict set centres $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set functions [lsort [dict keys $members]]
  set turns [lmap function $functions {expr {$function in $rotation ? [lsearch $rotation $function] : [continue]}}]
  set in_turn 0
  foreach start $turns {
    if {[lsort -integer $turns] eq [lsort -integer [list $start [expr {($start + 1) % 7}] [expr {($start + 2) % 7}]]]} {
      set in_turn 1
    }
  }
  if {$count != 8 || [llength [lsort -unique $functions]] != 8 || !$in_turn
      || [llength [lmap function {buf inv nand2 nor2 tie} {expr {$function in $functions ? 1 : [continue]}}]] != 5} {
    lappend wrong_mix [format x%02dy%02d {*}$key]
  }
}
if {[llength $wrong_mix] > 0} {
  fault "[llength $wrong_mix] spare islands lack the template's mix, such as [lindex $wrong_mix 0]"
}

# Every island and those within two grid steps hold the whole rotation
set short {}
dict for {key members} $islands {
  lassign $key column row
  set held {}
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy [expr {abs($dx) - 2}]} {$dy <= 2 - abs($dx)} {incr dy} {
      set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $islands $other]} {
        lappend held {*}[dict keys [dict get $islands $other]]
      }
    }
  }
  if {[llength [lmap function $rotation {expr {$function in $held ? 1 : [continue]}}]] != 7} {
    lappend short [format x%02dy%02d {*}$key]
  }
}
if {[llength $short] > 0} {
  fault "[llength $short] spare islands and their neighbours within two steps lack a rotation function, such as [lindex $short 0]"
}

# Pitch: centre spacing between neighbours on the grid
set spacings {x {} y {}}
dict for {key centre} $centres {
  lassign $key column row
  foreach axis {x y} step {{1 0} {0 1}} index {0 1} {
    set other [list [expr {$column + [lindex $step 0]}] [expr {$row + [lindex $step 1]}]]
    if {[dict exists $centres $other]} {
      dict lappend spacings $axis [um [expr {[lindex [dict get $centres $other] $index] - [lindex $centre $index]}]]
    }
  }
}
set measured {x - y -}
foreach axis {x y} {
  set values [lsort -real [dict get $spacings $axis]]
  if {[llength $values] == 0} {
    fault "no two spare islands are neighbours in $axis"
    continue
  }
  set median [lindex $values [expr {[llength $values] / 2}]]
  dict set measured $axis [format %.1f $median]
  puts [format "Spare pitch in %s: median %.1f um, %.1f to %.1f um over %d pairs" \
    $axis $median [lindex $values 0] [lindex $values end] [llength $values]]
  if {abs($median - $spare_pitch) > 0.05 * $spare_pitch} {
    fault [format "the spare islands stand %.1f um apart in %s, not the %s um set" $median $axis $spare_pitch]
  }
}

# Placement blockages, fences and the pass-through channel, where no island
# may stand
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach region [$block getRegions] {
  lappend keepouts {*}[$region getBoundaries]
}
set channel_x0 [um [$core xMax]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set channel_x0 [expr {min($channel_x0, [um [$box xMin]] - 10.0)}]
  }
}
proc in_keepout {x y keepouts} {
  if {$x >= $::channel_x0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return 1
  }
  foreach box $keepouts {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Reach: Manhattan distance from every logic cell to the nearest island
# centre, and to the nearest island with each function of the rotation.
# Islands are looked up in squares of one pitch, widening the search until
# nothing outside it can be nearer. Cells that the repairs put in a blockage,
# a fence or the pass-through channel are counted apart, since no island may
# stand there.
set bucket [expr {$spare_pitch * $dbu}]
set widest [expr {int(max([$die dx], [$die dy]) / $bucket) + 1}]
set buckets {}
dict for {key centre} $centres {
  lassign $centre x y
  dict lappend buckets [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] \
    [list $x $y [dict keys [dict get $islands $key]]]
}
set farthest 0.0
set farthest_cell ""
set function_farthest [dict create {*}[concat {*}[lmap function $rotation {list $function 0.0}]]]
set beyond 0
set beyond_kept 0
set logic 0
foreach inst [expr {[dict size $centres] > 0 ? $cells : {}}] {
  if {[string match spare_* [$inst getName]] || [regexp {__(fill|decap|tapvpwrvgnd|diode)_} [[$inst getMaster] getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set bucket_x [expr {int($x / $bucket)}]
  set bucket_y [expr {int($y / $bucket)}]
  for {set radius 1} {$radius <= $widest} {incr radius} {
    set nearest inf
    set best [dict create {*}[concat {*}[lmap function $rotation {list $function inf}]]]
    for {set i [expr {$bucket_x - $radius}]} {$i <= $bucket_x + $radius} {incr i} {
      for {set j [expr {$bucket_y - $radius}]} {$j <= $bucket_y + $radius} {incr j} {
        if {![dict exists $buckets [list $i $j]]} {
          continue
        }
        foreach island [dict get $buckets [list $i $j]] {
          lassign $island island_x island_y functions
          set distance [expr {abs($island_x - $x) + abs($island_y - $y)}]
          set nearest [expr {min($nearest, $distance)}]
          foreach function $functions {
            if {[dict exists $best $function] && $distance < [dict get $best $function]} {
              dict set best $function $distance
            }
          }
        }
      }
    }
    if {[tcl::mathfunc::max {*}[dict values $best]] <= $radius * $bucket} {
      break
    }
  }
  set nearest [um $nearest]
  if {$nearest > min($reach, $farthest) && [in_keepout $x $y $keepouts]} {
    if {$nearest > $reach} {
      incr beyond_kept
    }
    continue
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  dict for {function distance} $best {
    dict set function_farthest $function [expr {max([dict get $function_farthest $function], [um $distance])}]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
if {$logic > 0} {
    puts [format "Spare reach: %d logic cells, the farthest %.1f um from an island (%s), every rotation function within %.1f um,\
 outside blockages, fences and the pass-through channel" $logic $farthest $farthest_cell [tcl::mathfunc::max {*}[dict values $function_farthest]]]
}
if {$beyond > 0} {
  fault "$beyond logic cells outside the blockages, fences and pass-through channel lie over the $reach um reach from every spare island"
}

# No island cell in a macro's halo (above), a blockage or a fence, and every
# one fixed
set inside {}
set loose {}
foreach inst $spare_cells {
  set cell [$inst getBBox]
  foreach box $keepouts {
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      lappend inside [$inst getName]
      break
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose [$inst getName]
  }
}
if {[llength $inside] > 0} {
  fault "[llength $inside] spare cells lie in a placement blockage or a fence, such as [lindex $inside 0]"
}
if {[llength $loose] > 0} {
  fault "[llength $loose] spare cells are not fixed, such as [lindex $loose 0]"
}

# A free site on each side of every tie cell, since conb_1 next to some
# cells breaks the kit's npc.2 rule. Filler cells draw no poly and may abut.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set ties [lmap inst $cells {expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $inst : [continue]}}]
set tie_rows {}
foreach inst $ties {
  dict set tie_rows [[$inst getBBox] yMin] {}
}
set row_cells {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[dict exists $tie_rows [$box yMin]] && ![string match *__fill_* [[$inst getMaster] getName]]} {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set crowded {}
foreach tie $ties {
  set box [$tie getBBox]
  foreach neighbour [dict get $row_cells [$box yMin]] {
    lassign $neighbour x0 x1 inst
    if {$inst ne $tie && $x1 > [$box xMin] - $site && $x0 < [$box xMax] + $site} {
      lappend crowded "[$tie getName] beside [$inst getName]"
      break
    }
  }
}
if {[llength $crowded] > 0} {
  fault "[llength $crowded] tie cells have no free site on each side, such as [lindex $crowded 0]"
}

puts [format "Spare islands: %d islands, %d cells, %.0f um2 (%.1f%% of the cell area), pitch %s x %s um (set %s, derived %s),\
 farthest logic cell %.1f um against a reach of %s um (%d cells beyond it, and %d in blockages, fences and the pass-through channel),\
 %d of %d ties with a free site each side" \
  [dict size $islands] [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] [dict get $measured x] [dict get $measured y] \
  $spare_pitch $derived_pitch $farthest $reach $beyond $beyond_kept [expr {[llength $ties] - [llength $crowded]}] [llength $ties]]

if {[llength $faults] > 0} {
  error "[llength $faults] faults against the spare-cell targets"
}
puts "Spare-cell targets hold"
