# Buffer trees built by location: the procedures and settings that the reset
# trees and the trees from scan ports share

# A net may carry 0.17 pF, about what buf_16 drives at 0.3 ns of slew at the
# slow corner. Wire is priced as the placement estimate with the slow extraction
# rules prices it around macros (0.2 fF/um), and a buffer input counts 10 fF
# until it is sized. A connection longer than 350 um gets repeaters: routes
# between the macro columns came out up to twice the estimate, and a 670 um net
# that the estimate put at 0.3 ns reached 0.55 ns once routed.
proc tree_settings {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  return [dict create \
    buffer [$db findMaster sky130_fd_sc_hd__buf_4] \
    inverter [$db findMaster sky130_fd_sc_hd__inv_4] \
    fanout 16 \
    budget 0.17 \
    wire [expr {0.2e-3 / [$block getDbUnitsPerMicron]}] \
    reach [expr {350 * [$block getDbUnitsPerMicron]}] \
    input_capacitance 0.01 \
    slew_target 0.3]
}

# Cells that only pass the reset on
proc tree_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}

proc tree_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}
# Every pin behind the root net through buffers and inverters, as {pin
# polarity level}, and the buffers and inverters on the way
proc tree_loads {root {port_root 0}} {
  set sinks {}
  set cells {}
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity level
    if {[llength [$net getBTerms]] > 0 && !($port_root && $net eq $root)} {
      error "tree net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [tree_repeater $inst]
      if {$kind eq "" || [$inst isDoNotTouch]} {
        lappend sinks [list $iterm $parity $level]
        continue
      }
      lappend cells $inst
      set next_parity [expr {$kind eq "inverter" ? !$parity : $parity}]
      lappend queue [list [tree_output_net $inst] $next_parity [expr {$level + 1}]]
    }
  }
  return [list $sinks $cells]
}

proc tree_pin_names {sinks} {
  return [lsort [lmap sink $sinks {
    set iterm [lindex $sink 0]
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [lindex $sink 1]
  }]]
}

# Rectilinear spanning tree length of points {x y}
proc tree_span {points} {
  lassign [lindex $points 0] x y
  set rest [lrange $points 1 end]
  set nearest [lmap point $rest {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]
  set total 0
  while {[llength $rest] > 0} {
    set best [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
    set total [expr {$total + [lindex $nearest $best]}]
    lassign [lindex $rest $best] x y
    set rest [lreplace $rest $best $best]
    set nearest [lreplace $nearest $best $best]
    set nearest [lmap point $rest distance $nearest {
      expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
    }]
  }
  return $total
}

proc tree_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Load in pF of a driver at x y: wire along the spanning tree and pin capacitance.
# Items are {x y iterm capacitance}.
proc tree_load {items x y wire} {
  set load [expr {[tree_span [concat [list [list $x $y]] $items]] * $wire}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  return $load
}

# Groups of items, merged pairwise from the nearest while a group stays within
# the fanout and its driver at the centroid within the load budget
proc tree_groups {items fanout budget wire} {
  set groups [lmap item $items {list $item}]
  set cell 100000
  while {1} {
    set centers [lmap group $groups {tree_centroid $group}]
    set grid {}
    for {set index 0} {$index < [llength $centers]} {incr index} {
      lassign [lindex $centers $index] x y
      dict lappend grid "[expr {$x / $cell}] [expr {$y / $cell}]" $index
    }

    # Up to six nearest groups of each, looked up in the surrounding grid cells
    set pairs {}
    for {set index 0} {$index < [llength $centers]} {incr index} {
      lassign [lindex $centers $index] x y
      set column [expr {$x / $cell}]
      set row [expr {$y / $cell}]
      set candidates {}
      for {set ring 1} {$ring <= 30 && [llength $candidates] < 6} {incr ring} {
        set candidates {}
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
          for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
            if {![dict exists $grid "$i $j"]} {
              continue
            }
            foreach other [dict get $grid "$i $j"] {
              if {$other != $index} {
                lassign [lindex $centers $other] u v
                lappend candidates [list [expr {abs($u - $x) + abs($v - $y)}] $other]
              }
            }
          }
        }
      }
      foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 5] {
        lassign $candidate distance other
        dict set pairs "[expr {min($index, $other)}] [expr {max($index, $other)}]" $distance
      }
    }

    set used {}
    set merged {}
    foreach {pair distance} [lsort -stride 2 -index 1 -integer $pairs] {
      lassign $pair first second
      if {[dict exists $used $first] || [dict exists $used $second]} {
        continue
      }
      set group [concat [lindex $groups $first] [lindex $groups $second]]
      if {[llength $group] > $fanout || [tree_load $group {*}[tree_centroid $group] $wire] > $budget} {
        continue
      }
      dict set used $first 1
      dict set used $second 1
      lappend merged $group
    }
    if {[llength $merged] == 0} {
      return $groups
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {![dict exists $used $index]} {
        lappend merged [lindex $groups $index]
      }
    }
    set groups $merged
  }
}

# A new cell at x y driving the given items, returned as an item of the level above
proc tree_cell {block master name x y items input_capacitance} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [tree_output_iterm $inst] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  return [list $x $y [$inst findITerm A] $input_capacitance]
}

proc tree_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Repeaters on a connection from a driver at x y to an item: the first within
# first of the driver, the others evenly at most reach apart
proc tree_repeat {block master prefix count_name x y item first reach input_capacitance} {
  upvar $count_name count
  lassign $item u v
  set distance [expr {abs($u - $x) + abs($v - $y)}]
  if {$distance <= $first} {
    return $item
  }
  set positions [list $first]
  set rest [expr {$distance - $first}]
  set more [expr {int(ceil(double($rest) / $reach)) - 1}]
  for {set step 1} {$step <= $more} {incr step} {
    lappend positions [expr {$first + $rest * $step / ($more + 1)}]
  }
  foreach position [lreverse $positions] {
    set fraction [expr {double($position) / $distance}]
    set item [tree_cell $block $master $prefix$count [expr {round($x + ($u - $x) * $fraction)}] \
      [expr {round($y + ($v - $y) * $fraction)}] [list $item] $input_capacitance]
    incr count
  }
  return $item
}

# A driver over its load budget shares the wire that the budget allows among its
# connections, and each gets a repeater at its share
proc tree_first_reach {items x y settings} {
  dict with settings {}
  if {[tree_load $items $x $y $wire] <= $budget} {
    return $reach
  }
  return [expr {min($reach, round($budget / $wire / [llength $items]))}]
}

# One polarity's tree, leaves first, returning its top cell. The top cell stands
# beside the anchor cell that drives the root, so that the anchor drives only a
# short net, and is an inverter where the pins saw the root inverted.
proc tree_build {block prefix count_name root anchor sinks inverting settings} {
  upvar $count_name count
  dict with settings {}
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set port [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    set capacitance [expr {[llength $port] > 0 ? [get_property [lindex $port 0] capacitance] : $input_capacitance}]
    lappend items [list $x $y $iterm $capacitance]
  }
  set box [$anchor getBBox]
  set top_x [$box xMin]
  set top_y [$box yMin]

  while {[llength $items] > 1
         && ([llength $items] > $fanout || [tree_load $items $top_x $top_y $wire] > $budget)} {
    # Where no two items can share a driver, a few are left to the top cell and
    # more are grouped with a larger budget
    set groups [tree_groups $items $fanout $budget $wire]
    if {[llength $groups] == [llength $items] && [llength $items] <= $fanout} {
      break
    }
    foreach scale {2 1e6} {
      if {[llength $groups] == [llength $items]} {
        set groups [tree_groups $items $fanout [expr {$budget * $scale}] $wire]
      }
    }
    set items [lmap group $groups {
      if {[llength $group] == 1} {
        lindex $group 0
      } else {
        lassign [tree_centroid $group] x y
        set first [tree_first_reach $group $x $y $settings]
        set inputs [lmap item $group {
          tree_repeat $block $buffer $prefix count $x $y $item $first $reach $input_capacitance
        }]
        set item [tree_cell $block $buffer $prefix$count $x $y $inputs $input_capacitance]
        incr count
        set item
      }
    }]
  }

  set first [tree_first_reach $items $top_x $top_y $settings]
  set items [lmap item $items {
    tree_repeat $block $buffer $prefix count $top_x $top_y $item $first $reach $input_capacitance
  }]
  set top [tree_cell $block [expr {$inverting ? $inverter : $buffer}] $prefix$count $top_x $top_y $items \
    $input_capacitance]
  incr count
  [lindex $top 2] connect $root
  return [[lindex $top 2] getInst]
}

# Worst slew among the loads of an instance's output
proc tree_load_slew {inst} {
  set worst 0.0
  foreach iterm [[tree_output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Smallest size whose loads stay within the slew target at every corner
proc tree_size {inst masters target} {
  foreach master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    if {[tree_load_slew $inst] <= $target} {
      return
    }
  }
}

# Of the sizes that keep the slew target, the one that gives the earliest
# arrival at the output. Repeaters and top cells are sized so, because their
# input load slows the cell ahead.
proc tree_size_fastest {inst masters target} {
  set output [get_pins [$inst getName]/[[[tree_output_iterm $inst] getMTerm] getName]]
  set best {}
  foreach master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    set score [list [expr {max([tree_load_slew $inst], $target)}] [get_property $output arrival_max]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [concat $score $master]
    }
  }
  replace_cell [$inst getName] [lindex $best 2]
}
