# Placed design (LPC_DEF) and flow settings (LPC_CONFIG) against the floorplan and scan targets
source [file join [file dirname [info script]] check_setup.tcl]

# Routing layers: signals on met1 to met4, the grid's pins on met5
if {[setting MIN_ROUTING_LAYER] ne "met1" || [setting MAX_ROUTING_LAYER] ne "met4"} {
  fault "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not met1 to met4"
}

# Outlines of the levels, fixed once derived, in um: die and core as lower left
# and upper right
set outlines {
  lpc {DIE_AREA {0 0 2090.0 2926.0} CORE_AREA {5.06 5.44 2084.72 2918.56}}
  lpc100 {DIE_AREA {0 0 2090.0 2926.0} CORE_AREA {5.06 5.44 2084.72 2918.56}}
  lpc5 {DIE_AREA {0 0 2280.0 3192.0} CORE_AREA {5.06 5.44 2274.70 3185.12}}
}
if {![dict exists $outlines $::env(GRADE)]} {
  error "no fixed outline for $::env(GRADE)"
}
set frozen [dict get $outlines $::env(GRADE)]
proc same_box {box wanted} {
  if {[llength $box] != 4} {
    return 0
  }
  foreach value $box target $wanted {
    if {![string is double -strict $value] || abs($value - $target) > 0.0005} {
      return 0
    }
  }
  return 1
}
dict for {name box} $frozen {
  if {![same_box [setting $name] $box]} {
    fault "the flow's $name is '[setting $name]', not the frozen outline $box"
  }
}

# Outline
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
puts [format "Outline: die %s, core %s" $die_box $core_box]
if {![same_box $die_box [dict get $frozen DIE_AREA]]} {
  fault "the die is $die_box, not the frozen [dict get $frozen DIE_AREA]"
}
if {![same_box $core_box [dict get $frozen CORE_AREA]]} {
  fault "the core is $core_box, not the frozen [dict get $frozen CORE_AREA]"
}
if {abs($die_height / $die_width - 1.4) > 0.005} {
  fault [format "the die is %.1f x %.1f um, not 1.4 times taller than wide" $die_width $die_height]
}

# Utilization: cells, taps and macros over the core. The placed design stands
# below the 45% target by what the clock trees and repair will add.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization < 0.40 || $utilization > 0.46} {
  fault [format "utilization is %.1f%%, outside 40 to 46%% before the trees and repair" [expr {100 * $utilization}]]
}

# Macros: six or seven banks in two columns, left R0 and right MY, two or three coefficient macros
# MX, none rotated, on the manufacturing grid, top edges 0.8 um above a multiple
# of 6.9 um
set grid [[ord::get_db_tech] getManufacturingGrid]
set banks {}
set coefs {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "macro $name is off the manufacturing grid"
  }
  set top_offset [expr {fmod([um [$box yMax]] - 0.8 + 0.05, 6.9)}]
  if {$top_offset > 0.1} {
    fault [format "macro %s has its top edge at %.3f um, not 0.8 um above a multiple of 6.9 um" $name [um [$box yMax]]]
  }
  set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 {
      set wanted [expr {$centre_x < $die_width / 2.0 ? "R0" : "MY"}]
      lappend banks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    sky130_sram_1kbyte_1rw1r_32x256_8 {
      set wanted MX
      lappend coefs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    default {
      fault "macro $name of [[$inst getMaster] getName] is not in the floorplan"
      continue
    }
  }
  if {$orient ne $wanted} {
    fault "macro $name is $orient, not $wanted"
  }
}
set bank_count [llength $banks]
if {!($bank_count == 6 && [llength $coefs] == 2) && !($bank_count == 7 && [llength $coefs] == 3)} {
  error "found $bank_count banks and [llength $coefs] coefficient macros, not 6 and 2 or 7 and 3"
}

# Bank columns and rows, channels, and the strips beside the columns
set left [lsort -real -index 1 [lmap box $banks {expr {[lindex $box 0] < $die_width / 2.0 ? $box : [continue]}}]]
set right [lsort -real -index 1 [lmap box $banks {expr {[lindex $box 0] >= $die_width / 2.0 ? $box : [continue]}}]]
if {[llength $left] != ($bank_count + 1) / 2 || [llength $right] != $bank_count / 2} {
  fault "the banks do not stand in columns of [expr {($bank_count + 1) / 2}] and [expr {$bank_count / 2}]"
}
foreach column [list $left $right] {
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set channel [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {$channel < 60.0} {
      fault [format "a bank channel is %.1f um high, under 60 um" $channel]
    }
  }
}
set west_strip [expr {[lindex $left 0 0] - [um [$core xMin]]}]
if {$west_strip < 30.0} {
  fault [format "the left bank column leaves %.1f um of rows to the west edge, under 30 um" $west_strip]
}

# Pass-through channel: stage registers in fences a third and two thirds of the
# way down, and at least 30 um of rows between the right column and the channel
proc registers_at {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {$inward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm Q] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp|dly[a-z0-9]+)_[0-9]+$} [$master getName]]} {
          foreach pin [$inst getITerms] {
            if {$inward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set channel_x0 [um [$core xMax]]
foreach pattern {xfer_in_* xfer_out_*} share {0.3333 0.6667} {
  set stage [registers_at $pattern]
  if {[llength $stage] != 136} {
    fault "[llength $stage] registers face $pattern, not 136"
  }
  set group [[lindex $stage 0] getGroup]
  set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  if {$region eq "NULL"} {
    fault "the registers at $pattern have no fence"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set channel_x0 [expr {min($channel_x0, [um [$box xMin]] - 10.0)}]
  set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set wanted [expr {[um [$core yMax]] - $share * [um [$core dy]]}]
  if {abs($middle - $wanted) > 0.05 * [um [$core dy]]} {
    fault [format "the fence of the registers at %s is centred at %.1f um, not near %.1f um" $pattern $middle $wanted]
  }
  foreach inst $stage {
    lassign [$inst getLocation] x y
    if {[$inst getGroup] ne $group || $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      fault "[$inst getName] lies outside its fence"
      break
    }
  }
}
set channel_width [expr {[um [$core xMax]] - $channel_x0}]
if {$channel_width < 120.0 || $channel_width > 180.0} {
  fault [format "the pass-through channel is %.1f um wide, not about 150 um" $channel_width]
}
set east_strip [expr {$channel_x0 - [lindex $right 0 2]}]
if {$east_strip < 30.0} {
  fault [format "the right bank column leaves %.1f um of rows to the pass-through channel, under 30 um" $east_strip]
}

# Halos: no cell within the halo of a macro
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fault "[$inst getName] is not placed"
    break
  }
}
foreach box [concat $banks $coefs] {
  lassign $box x0 y0 x1 y1
  set x0 [expr {round(($x0 - $halo_x) * $dbu) + 1}]
  set y0 [expr {round(($y0 - $halo_y) * $dbu) + 1}]
  set x1 [expr {round(($x1 + $halo_x) * $dbu) - 1}]
  set y1 [expr {round(($y1 + $halo_y) * $dbu) - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      fault "[$inst getName] lies within a macro's halo"
      break
    }
  }
}

# Pins by side, as in the Interfaces table
set sides {
  pix_* west clk_pix west rst_pix_n west clk_core west rst_core_n west
  reg_* north clk_reg north rst_reg_n north ifm_* north clk_ifm north rst_ifm_n north
  xfer_in_* north clk_xfer north rst_xfer_n north
  out_* east
  scan_* south xfer_out_* south
}
set xfer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fault "supply pin $name has a shape on [[$box getTechLayer] getName], not met5"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fault "port $name has no side in the floorplan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fault "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met2 met3}} {
    fault "port $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found ""
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  }
  if {$found ne $side} {
    fault "port $name is on the $found edge, not the $side edge"
  }
  if {[regexp {^xfer_(in|out)_(ctrl|data)\[(\d+)\]$} $name -> direction kind bit]} {
    dict set xfer $direction [expr {($kind eq "data" ? 8 : 0) + $bit}] $x
  }
  if {$name in {clk_core rst_core_n}} {
    set channel_y0 [lindex $left end-1 3]
    set channel_y1 [lindex $left end 1]
    if {[um $y] < $channel_y0 || [um $y] > $channel_y1} {
      fault "port $name is not at the bank channel below the top row"
    }
  }
}

# Pass-through pins in bit order from west to east, control bits first, each
# output straight below its input
foreach direction {in out} {
  set last -1
  for {set bit 0} {$bit < 136} {incr bit} {
    if {![dict exists $xfer $direction $bit]} {
      fault "pass-through pin $bit of xfer_$direction is missing"
      break
    }
    set x [dict get $xfer $direction $bit]
    if {$x <= $last} {
      fault "pass-through pin $bit of xfer_$direction breaks the bit order"
      break
    }
    set last $x
  }
}
for {set bit 0} {$bit < 136} {incr bit} {
  if {[dict exists $xfer in $bit] && [dict exists $xfer out $bit] && [dict get $xfer in $bit] != [dict get $xfer out $bit]} {
    fault "pass-through bit $bit leaves off the line of its input"
    break
  }
}

# Scan: every flop a mux-D scan flop in one of ten chains, each chain on one
# clock, none ending on the first stage of a synchronizer
proc driver_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp|dly[a-z0-9]+|s?dlclkp)_[0-9]+$} $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}
# Scan flops whose scan input a net reaches, through buffers and inverters
proc scan_readers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp|dly[a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net bterm} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$bterm in [$net getBTerms]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp|dly[a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return 0
}

proc clock_of {inst} {
  set source [driver_of [[$inst findITerm CLK] getNet]]
  if {$source eq "" || [string match *dbBTerm* $source]} {
    return [expr {$source eq "" ? "" : [$source getName]}]
  }
  return ""
}

set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    fault "[$inst getName] is a [$master getName], not a scan flop"
    continue
  }
  dict set flops $inst [clock_of $inst]
  set enable [driver_of [[$inst findITerm SCE] getNet]]
  if {$enable eq "" || ![string match *dbBTerm* $enable] || [$enable getName] ne "scan_en"} {
    fault "[$inst getName] does not take its scan enable from scan_en"
  }
}

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_pix clk_ifm clk_reg clk_xfer}
set seen {}
set lengths {}
foreach clock $chain_clocks index {0 1 2 3 4 5 6 7 8 9} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set readers [scan_readers $net]
    if {[llength $readers] > 1} {
      fault "chain $index forks after $length flops"
      break
    }
    set next [lindex $readers 0]
    if {$next eq ""} {
      if {$last eq "" || ![reaches_port $net $scan_out]} {
        fault "chain $index breaks after $length flops"
      }
      break
    }
    if {[dict exists $seen $next]} {
      fault "chain $index runs into [$next getName] a second time"
      break
    }
    dict set seen $next $index
    if {![dict exists $flops $next] || [dict get $flops $next] ne $clock} {
      fault "chain $index of $clock takes [$next getName], which is on [expr {[dict exists $flops $next] ? [dict get $flops $next] : "no clock"}]"
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$length > 100000} {
      error "chain $index does not end"
    }
  }
  lappend lengths $length
  if {$last ne ""} {
    set source [driver_of [[$last findITerm D] getNet]]
    if {$source ne "" && ![string match *dbBTerm* $source] && [dict exists $flops $source] && [dict get $flops $source] ne $clock} {
      fault "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
  }
}
puts "Scan chains: $lengths flops"
if {[dict size $seen] != [dict size $flops]} {
  fault "[expr {[dict size $flops] - [dict size $seen]}] scan flops are in no chain"
}
set core_lengths [lrange $lengths 0 5]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths] + 1} {
  fault "the six clk_core chains differ in length by over 10%: $core_lengths"
}

if {[llength $faults] > 0} {
  error "[llength $faults] faults against the floorplan and scan targets"
}
puts "Floorplan and scan targets hold"
