# Metal-only ECO route, with every net but the touched ones held as special wiring

set step $::env(LPC_STEP)
set out $::env(LPC_OUT)

foreach lef $::env(LPC_LEFS) {
  read_lef $lef
}

proc read_net_list {file_name} {
  set names {}
  set list_file [open $file_name]
  foreach line [split [read $list_file] "\n"] {
    if {$line != ""} {
      lappend names $line
    }
  }
  close $list_file
  return $names
}

proc write_net_list {file_name names} {
  set list_file [open $file_name w]
  foreach name $names {
    puts $list_file $name
  }
  close $list_file
}

# Shapes of a wire as {layer x1 y1 x2 y2 patch}, and vias as {via x y x y 0}
proc wire_shapes {wire} {
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list $via $x $y $x $y 0]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$iterator isPatch]]
    }
  }
  return $shapes
}

proc antenna_nets {names} {
  set violating {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  return $violating
}

proc drc_count {block} {
  set category [$block findMarkerCategory DRC]
  if {$category == "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Count and checksum of every special box, to show that the route left the
# held wiring alone
proc held_fingerprint {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set sum [expr {($sum * 31 + [$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]) % 1000000007}]
      }
    }
  }
  return "$count/$sum"
}

if {$step == "patch"} {

  # Base layout and the connection edits
  read_def $::env(LPC_START_DEF)
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  source $::env(LPC_EDITS)
  if {[llength [$block getInsts]] != $cells} {
    error "ECO: the edits changed the cell count from $cells to [llength [$block getInsts]]"
  }

  # Touched nets lose their wiring, everything else stays as it is
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "ECO: net $name is not in the design"
    }
    if {[$net isSpecial]} {
      error "ECO: net $name is special wiring"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_net_list $out/eco_nets.txt $eco_nets
  puts "ECO: [llength $eco_nets] touched nets unrouted"
  write_def $out/patched.def

} elseif {$step == "route"} {

  read_def $out/patched.def
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set routed_nets [read_net_list $out/eco_nets.txt]
  set touched [dict create]
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getWire] != "NULL"} {
      error "ECO: net $name is missing from the patched layout or still has wiring"
    }
    dict set touched $name 1
  }

  # Every other net becomes special, with its wires, vias and patches copied
  # into special boxes with flush ends. The router then keeps its spacing to
  # them and neither moves nor reroutes them, which it does to regular wiring
  # of any type. Nets without wiring are held too.
  set held_nets 0
  set held_boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        lassign $shape object x1 y1 x2 y2
        # direction 1 is horizontal and 2 vertical
        if {$x1 == $x2 && $y1 == $y2} {
          odb::dbSBox_create $swire $object $x1 $y1 COREWIRE
        } elseif {$x2 - $x1 > $y2 - $y1} {
          odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE 1
        } else {
          odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE 2
        }
        incr held_boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
  }
  puts "ECO: $held_nets nets held as special wiring in $held_boxes boxes"

  set held_before [held_fingerprint $block]

  # Touched nets alone, on met1 to met4. A metal-only change cannot add a
  # diode or a repeater, so LPC_ROUTE_OPTIONS must hold the router's options
  # that keep its antenna cures in metal; the cell count is checked below.
  set route_options {}
  if {[info exists ::env(LPC_ROUTE_OPTIONS)]} {
    set route_options $::env(LPC_ROUTE_OPTIONS)
  }
  set_routing_layers -signal met1-met4
  global_route -allow_congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options

  # Antennas left after the route take the free spare diode (its pin open or
  # on a tie net) nearest to one of the net's inputs, and the net is routed
  # again. A tie net that gives up a diode is routed again too.
  set spare_diodes {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_diode [$inst getName]]} {
      lappend spare_diodes $inst
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    set violating [antenna_nets $routed_nets]
    if {$violating == {}} {
      break
    }
    foreach name $violating {
      set net [$block findNet $name]
      set best "NULL"
      set best_distance 1e12
      foreach diode $spare_diodes {
        set pin [$diode findITerm DIODE]
        set tie [$pin getNet]
        if {$tie != "NULL"} {
          set driver [$tie getFirstOutput]
          if {$driver == "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
            continue
          }
        }
        set box [$diode getBBox]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
              continue
            }
            set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
            if {$distance < $best_distance} {
              set best $diode
              set best_distance $distance
            }
          }
        }
      }
      if {$best == "NULL"} {
        puts "ECO: no free spare diode for $name"
        continue
      }
      set pin [$best findITerm DIODE]
      set tie [$pin getNet]
      if {$tie != "NULL"} {
        $pin disconnect
        foreach swire [$tie getSWires] {
          odb::dbSWire_destroy $swire
        }
        $tie clearSpecial
        if {[$tie getName] ni $routed_nets} {
          lappend routed_nets [$tie getName]
        }
      }
      $pin connect $net
      odb::dbWire_destroy [$net getWire]
      puts "ECO: spare diode [$best getName] joins $name, [expr {$best_distance / 1000.0}] um from an input"
    }
    set held_before [held_fingerprint $block]
    global_route -allow_congestion
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options
  }

  # The route added no cell and left the held wiring as it was
  if {[llength [$block getInsts]] != $cells} {
    error "ECO: the route changed the cell count from $cells to [llength [$block getInsts]]"
  }
  set held_after [held_fingerprint $block]
  if {$held_after != $held_before} {
    error "ECO: held wiring changed during the route ($held_before before, $held_after after)"
  }

  # Length, layers, vias and antennas of each routed net
  set antenna_total 0
  foreach name $routed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set lengths [dict create]
    set vias 0
    if {$wire != "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape object x1 y1 x2 y2 patch
        if {$x1 == $x2 && $y1 == $y2} {
          incr vias
        } elseif {!$patch} {
          set dx [expr {$x2 - $x1}]
          set dy [expr {$y2 - $y1}]
          dict incr lengths [$object getName] [expr {max($dx, $dy) - min($dx, $dy)}]
        }
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO: net $name has no wiring after the route"
    }
    set total 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
      set total [expr {$total + [dict get $lengths $layer]}]
      lappend layers [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / 1000.0}]]
    }
    set antennas [check_antennas -net $name]
    incr antenna_total $antennas
    puts [format "ECO: net %s: %.1f um (%s), %d vias, %d antenna violations" \
      $name [expr {$total / 1000.0}] [join $layers ", "] $vias $antennas]
  }
  write_net_list $out/routed_nets.txt $routed_nets

  drt::check_drc -output_file $out/route_drc.rpt
  set violations [drc_count $block]
  puts "ECO: [llength $routed_nets] nets routed, $violations routing violations, $antenna_total antenna violations"
  write_def $out/scratch.def
  if {$violations > 0 || $antenna_total > 0} {
    error "ECO: the route of the touched nets is not clean"
  }

} elseif {$step == "check"} {

  # The spliced layout as sign-off will read it
  read_def $out/lpc.def
  set block [ord::get_db_block]
  set routed_nets [read_net_list $out/routed_nets.txt]
  set antenna_total 0
  foreach name $routed_nets {
    incr antenna_total [check_antennas -net $name]
  }
  drt::check_drc -output_file $out/final_drc.rpt
  set violations [drc_count $block]
  puts "ECO: final layout has $violations routing violations, $antenna_total antenna violations on the routed nets"
  write_db $out/lpc.odb

  # Netlist without the cells that have no signal pin, as the flow writes it
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/lpc.v
  if {$violations > 0 || $antenna_total > 0} {
    error "ECO: the final layout is not clean"
  }

} else {
  error "ECO: unknown LPC_STEP $step"
}
