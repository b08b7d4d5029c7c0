# Reset trees, rebuilt by location behind each synchronizer's bypass mux

# Cells that only pass the reset on
proc reset_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}

proc reset_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# The mux that hands the reset pin through in scan mode, the first cell behind
# the synchronizer that is not a buffer or an inverter
proc reset_bypass_mux {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__mux2i?_[0-9]+$} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A0 A1}} {
        lappend found $inst
      } elseif {[reset_repeater $inst] ne ""} {
        lappend nets [reset_output_net $inst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$flop getName] reaches [llength $found] bypass muxes"
  }
  return [lindex $found 0]
}

# Every pin behind the root net through buffers and inverters, as {pin
# polarity level}, and the buffers and inverters on the way
proc reset_loads {root} {
  set sinks {}
  set cells {}
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity level
    if {[llength [$net getBTerms]] > 0} {
      error "reset net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [reset_repeater $inst]
      if {$kind eq "" || [$inst isDoNotTouch]} {
        lappend sinks [list $iterm $parity $level]
        continue
      }
      lappend cells $inst
      set next_parity [expr {$kind eq "inverter" ? !$parity : $parity}]
      lappend queue [list [reset_output_net $inst] $next_parity [expr {$level + 1}]]
    }
  }
  return [list $sinks $cells]
}

proc reset_pin_names {sinks} {
  return [lsort [lmap sink $sinks {
    set iterm [lindex $sink 0]
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [lindex $sink 1]
  }]]
}

# Rectilinear spanning tree length of points {x y}
proc reset_span {points} {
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

proc reset_centroid {items} {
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
proc reset_load {items x y wire} {
  set load [expr {[reset_span [concat [list [list $x $y]] $items]] * $wire}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  return $load
}

# Groups of items, merged pairwise from the nearest while a group stays within
# the fanout and its driver at the centroid within the load budget
proc reset_groups {items fanout budget wire} {
  set groups [lmap item $items {list $item}]
  set cell 100000
  while {1} {
    set centers [lmap group $groups {reset_centroid $group}]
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
      if {[llength $group] > $fanout || [reset_load $group {*}[reset_centroid $group] $wire] > $budget} {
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
proc reset_cell {block master name x y items input_capacitance} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [reset_output_iterm $inst] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  return [list $x $y [$inst findITerm A] $input_capacitance]
}

proc reset_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Repeaters on a connection from a driver at x y to an item: the first within
# first of the driver, the others evenly at most reach apart
proc reset_repeat {block master prefix count_name x y item first reach input_capacitance} {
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
    set item [reset_cell $block $master $prefix$count [expr {round($x + ($u - $x) * $fraction)}] \
      [expr {round($y + ($v - $y) * $fraction)}] [list $item] $input_capacitance]
    incr count
  }
  return $item
}

# A driver over its load budget shares the wire that the budget allows among its
# connections, and each gets a repeater at its share
proc reset_first_reach {items x y settings} {
  dict with settings {}
  if {[reset_load $items $x $y $wire] <= $budget} {
    return $reach
  }
  return [expr {min($reach, round($budget / $wire / [llength $items]))}]
}

# One polarity's tree, leaves first, returning its top cell. The top cell stands
# beside the bypass mux, so that the mux drives only a short net, and is an
# inverter where the pins saw the root inverted.
proc reset_build {block prefix count_name root mux sinks inverting settings} {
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
  set box [$mux getBBox]
  set top_x [$box xMin]
  set top_y [$box yMin]

  while {[llength $items] > 1
         && ([llength $items] > $fanout || [reset_load $items $top_x $top_y $wire] > $budget)} {
    # Where no two items can share a driver, a few are left to the top cell and
    # more are grouped with a larger budget
    set groups [reset_groups $items $fanout $budget $wire]
    if {[llength $groups] == [llength $items] && [llength $items] <= $fanout} {
      break
    }
    foreach scale {2 1e6} {
      if {[llength $groups] == [llength $items]} {
        set groups [reset_groups $items $fanout [expr {$budget * $scale}] $wire]
      }
    }
    set items [lmap group $groups {
      if {[llength $group] == 1} {
        lindex $group 0
      } else {
        lassign [reset_centroid $group] x y
        set first [reset_first_reach $group $x $y $settings]
        set inputs [lmap item $group {
          reset_repeat $block $buffer $prefix count $x $y $item $first $reach $input_capacitance
        }]
        set item [reset_cell $block $buffer $prefix$count $x $y $inputs $input_capacitance]
        incr count
        set item
      }
    }]
  }

  set first [reset_first_reach $items $top_x $top_y $settings]
  set items [lmap item $items {
    reset_repeat $block $buffer $prefix count $top_x $top_y $item $first $reach $input_capacitance
  }]
  set top [reset_cell $block [expr {$inverting ? $inverter : $buffer}] $prefix$count $top_x $top_y $items \
    $input_capacitance]
  incr count
  [lindex $top 2] connect $root
  return [[lindex $top 2] getInst]
}

# Worst slew among the loads of an instance's output
proc reset_load_slew {inst} {
  set worst 0.0
  foreach iterm [[reset_output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Smallest size whose loads stay within the slew target at every corner
proc reset_size {inst masters target} {
  foreach master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    if {[reset_load_slew $inst] <= $target} {
      return
    }
  }
}

# Of the sizes that keep the slew target, the one that gives the earliest
# arrival at the output. Repeaters and top cells are sized so, because their
# input load slows the cell ahead.
proc reset_size_fastest {inst masters target} {
  set output [get_pins [$inst getName]/[[[reset_output_iterm $inst] getMTerm] getName]]
  set best {}
  foreach master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    set score [list [expr {max([reset_load_slew $inst], $target)}] [get_property $output arrival_max]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [concat $score $master]
    }
  }
  replace_cell [$inst getName] [lindex $best 2]
}

set reset_block [ord::get_db_block]
set reset_db [ord::get_db]
set reset_buffer_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__buf_ $size}]
set reset_inverter_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__inv_ $size}]

# A net may carry 0.17 pF, about what buf_16 drives at 0.3 ns of slew at the
# slow corner. Wire is priced as the placement estimate with the slow extraction
# rules prices it around macros (0.2 fF/um), a connection longer than 700 um
# gets repeaters, and a buffer input counts 10 fF until it is sized.
set reset_settings [dict create \
  buffer [$reset_db findMaster sky130_fd_sc_hd__buf_4] \
  inverter [$reset_db findMaster sky130_fd_sc_hd__inv_4] \
  fanout 16 \
  budget 0.17 \
  wire [expr {0.2e-3 / [$reset_block getDbUnitsPerMicron]}] \
  reach [expr {700 * [$reset_block getDbUnitsPerMicron]}] \
  input_capacitance 0.01]
set reset_slew_target 0.3
set reset_roots {}
set reset_tops {}

foreach domain {core pix ifm reg xfer} {
  set flop [$reset_block findInst "u_reset_$domain.stage\\\[1\\\]\$_DFF_PN0_"]
  if {$flop eq "NULL"} {
    error "reset synchronizer of $domain not found"
  }
  set mux [reset_bypass_mux $flop]
  set root [reset_output_net $mux]
  lappend reset_roots $root
  lassign [reset_loads $root] sinks old_cells

  # Old buffers and inverters out. Polarity is kept for every pin.
  set old_nets [lmap cell $old_cells {reset_output_net $cell}]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach cell $old_cells {
    odb::dbInst_destroy $cell
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # The larger polarity first. The other one hangs on its top cell, so that the
  # weak mux drives a single input.
  set direct [lmap sink $sinks {expr {[lindex $sink 1] ? [continue] : [lindex $sink 0]}}]
  set inverted [lmap sink $sinks {expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]}}]
  set groups [list 0 $direct 1 $inverted]
  if {[llength $inverted] > [llength $direct]} {
    set groups [list 1 $inverted 0 $direct]
  }
  set count 0
  set counts {}
  set source $root
  set source_parity 0
  foreach {parity group} $groups {
    if {[llength $group] == 0} {
      continue
    }
    set top [reset_build $reset_block reset_${domain}_tree_ count $source $mux $group \
      [expr {$parity != $source_parity}] $reset_settings]
    lappend reset_tops $top
    set source [reset_output_net $top]
    set source_parity $parity
    lappend counts "[llength $group] pins [expr {$parity ? "inverted" : "direct"}]"
  }

  # Every pin must see the root as before, with its polarity, through the new cells alone
  lassign [reset_loads $root] new_sinks new_cells
  if {[reset_pin_names $new_sinks] ne [reset_pin_names $sinks] || [llength $new_cells] != $count} {
    error "reset tree $domain does not reach its [llength $sinks] pins as before"
  }
  set levels [lmap sink $new_sinks {lindex $sink 2}]
  puts "reset tree $domain: [llength $old_cells] cells removed, $count built, [join $counts {, }],\
    [tcl::mathfunc::max {*}$levels] levels behind [$mux getName]"
}

global_connect
detailed_placement
estimate_parasitics -placement

# Sizes, leaves first, twice so that each cell sees its final input slew
set reset_names [lmap inst [$reset_block getInsts] {
  expr {[string match reset_*_tree_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set reset_cells [lmap name [lsort -dictionary $reset_names] {$reset_block findInst $name}]
foreach pass {1 2} {
  foreach inst $reset_cells {
    set sizes [expr {[reset_repeater $inst] eq "inverter" ? $reset_inverter_sizes : $reset_buffer_sizes}]
    set loads [lmap iterm [[reset_output_net $inst] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {$inst in $reset_tops
        || ([llength $loads] == 1 && [string match reset_*_tree_* [[lindex $loads 0] getName]])} {
      reset_size_fastest $inst $sizes $reset_slew_target
    } else {
      reset_size $inst $sizes $reset_slew_target
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Each bypass mux drives only its top cell, over a short net, but its smallest
# size can't drive a large top cell within the target, so it is sized too
foreach net $reset_roots {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set mux [$iterm getInst]
    regexp {^(.*__mux2i?_)[0-9]+$} [[$mux getMaster] getName] -> family
    set sizes [lmap size {1 2 4 8} {
      expr {[$reset_db findMaster $family$size] ne "NULL" ? "$family$size" : [continue]}
    }]
    reset_size $mux $sizes $reset_slew_target
  }
}
detailed_placement
estimate_parasitics -placement

# Later repairs and sizing recovery must leave the trees as built
foreach inst $reset_cells {
  set slew [reset_load_slew $inst]
  if {$slew > $reset_slew_target} {
    puts "reset tree [$inst getName] ([[$inst getMaster] getName]) drives a slew of [format %.3f $slew] ns"
  }
  $inst setDoNotTouch 1
  [reset_output_net $inst] setDoNotTouch 1
}
foreach net $reset_roots {
  $net setDoNotTouch 1
}
