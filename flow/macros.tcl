# Macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Sizes in um
set strip 40.0
set xfer_channel 150.0
set bank_channel 80.0
set top_channel 120.0
set south_band 180.0
set coef_gap 100.0
set mouth 40.0
set site_width 0.46

# Macros by master, in the order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Lowest bottom edge at or above y whose top edge lies 0.8 um above a multiple
# of 6.9 um. SRAMs placed so routed cleanly at the closing notes' trials; other
# offsets overflowed at their top-edge pins.
proc bottom_on_grid {y height} {
  set top [expr {0.8 + 6.9 * ceil(($y + $height - 0.8) / 6.9)}]
  return [expr {round(($top - $height) * 200.0) / 200.0}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set banks [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set coefs [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set bank_count [llength $banks]
set coef_count [llength $coefs]
if {!($bank_count == 6 && $coef_count == 2) && !($bank_count == 7 && $coef_count == 3)} {
  error "the floorplan is drawn for 6 line banks and 2 coefficient macros, or 7 and 3, not $bank_count and $coef_count"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set coef_master [[lindex $coefs 0] getMaster]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

# Bank columns: the left one R0 and the right one mirrored (MY), so that both
# read ports (top edge and right face) lie toward the spine. Each keeps a strip of
# rows to the west edge or to the pass-through channel for its write-port pins.
set left_x [expr {$site_width * ceil(($core_x0 + $strip) / $site_width)}]
set right_x [expr {$site_width * floor(($core_x1 - $xfer_channel - $strip - $bank_width) / $site_width)}]
set spine_x0 [expr {$left_x + $bank_width}]
set spine_x1 $right_x

# Bank rows from the south band up. Banks 0 and 1 form the top row. With seven
# banks the left column holds four and the right column three, in the top three
# rows, which leaves the lower right corner to the spine's logic.
set rows [expr {($bank_count + 1) / 2}]
set row_bottom {}
set y [expr {$core_y0 + $south_band}]
for {set row 0} {$row < $rows} {incr row} {
  set bottom [bottom_on_grid $y $bank_height]
  lappend row_bottom $bottom
  set y [expr {$bottom + $bank_height + $bank_channel}]
}
set right_rows {}
for {set index 0} {$index < $bank_count} {incr index} {
  set row [expr {$rows - 1 - $index / 2}]
  set bottom [lindex $row_bottom $row]
  if {$index % 2 == 0} {
    place_sram [lindex $banks $index] $left_x $bottom R0
  } else {
    place_sram [lindex $banks $index] $right_x $bottom MY
    lappend right_rows $row
  }
}

# Coefficient macros above the spine, flipped (MX) so that port 1 faces the
# horizontal filter below and port 0 the register port above
set bank_top [expr {[lindex $row_bottom end] + $bank_height}]
set coef_y [bottom_on_grid [expr {$bank_top + $top_channel}] $coef_height]
set spine_middle [expr {$site_width * round(($spine_x0 + $spine_x1) / 2.0 / $site_width)}]
if {$coef_count == 2} {
  set coef_x [list [expr {$spine_middle - $coef_gap / 2 - $coef_width}] [expr {$spine_middle + $coef_gap / 2}]]
} else {
  # The third macro stands in the middle, straight above the spine, so that its
  # port 1 lies nearest to the horizontal filter
  set middle_x [expr {$site_width * round(($spine_middle - $coef_width / 2) / $site_width)}]
  set coef_x [list [expr {$middle_x - $coef_gap - $coef_width}] $middle_x [expr {$middle_x + $coef_width + $coef_gap}]]
}
foreach inst $coefs x $coef_x {
  place_sram $inst $x $coef_y MX
}

set north_band [expr {$core_y1 - $coef_y - $coef_height}]
if {$north_band < 250.0} {
  error [format "the north band is %.1f um, too low for the register port and the filter" $north_band]
}
puts [format "Floorplan: spine %.1f um wide, north band %.1f um, rows at %s" \
  [expr {$spine_x1 - $spine_x0}] $north_band $row_bottom]

# Channel mouths. The placer would fill the spine ends of the bank channels with
# spine logic, and the read and write buses leaving them would overflow there.
for {set row 0} {$row < $rows} {incr row} {
  set channel_y0 [expr {[lindex $row_bottom $row] + $bank_height}]
  if {$row < $rows - 1} {
    set channel_y1 [lindex $row_bottom [expr {$row + 1}]]
  } else {
    set channel_y1 $coef_y
  }
  create_blockage -soft -region [list [expr {$spine_x0 - $mouth}] $channel_y0 $spine_x0 $channel_y1]
  if {$row in $right_rows} {
    create_blockage -soft -region [list $spine_x1 $channel_y0 [expr {$spine_x1 + $mouth}] $channel_y1]
  }
}

# The gaps between the coefficient macros are the ways from the north band to
# the spine, so they are kept free of logic. At 40 um, with logic placed in the
# gap, global routing overflowed there by over 3,000 tracks.
foreach left_x0 [lrange $coef_x 0 end-1] {
  set gap_x0 [expr {$left_x0 + $coef_width}]
  create_blockage -soft -region [list $gap_x0 $coef_y [expr {$gap_x0 + $coef_gap}] [expr {$coef_y + $coef_height}]]
}

# Registers that the ports matching a pattern read or are driven by, through
# buffers and inverter pairs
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

# Pass-through stages a third and two thirds of the way down the channel, each
# in a fence of its own. The stages are found by the ports they face.
set channel_x0 [expr {$core_x1 - $xfer_channel}]
set fence_x0 [expr {$channel_x0 + 10.0}]
set fence_x1 [expr {$core_x1 - 10.0}]
set stages [list [registers_at xfer_in_*] [registers_at xfer_out_*]]
set fences {}
foreach stage $stages name {xfer_stage1 xfer_stage2} share {0.3333 0.6667} {
  set area 0.0
  foreach inst $stage {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set height [expr {2.72 * ceil(max(40.0, 2.0 * $area / ($fence_x1 - $fence_x0)) / 2.72)}]
  set middle [expr {$core_y1 - $share * ($core_y1 - $core_y0)}]
  set fence_y0 [expr {$core_y0 + 2.72 * round(($middle - $height / 2 - $core_y0) / 2.72)}]
  set fence_y1 [expr {$fence_y0 + $height}]
  lappend fences [list $fence_y0 $fence_y1]

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $stage {
    $group addInst $inst
  }
  puts [format "Floorplan: %s holds %d registers in %.1f to %.1f um" $name [llength $stage] $fence_y0 $fence_y1]
}

# The rest of the channel is kept for the pass-through wires and their buffers
set y $core_y0
foreach fence [lsort -real -index 0 $fences] {
  create_blockage -soft -region [list $channel_x0 $y $core_x1 [lindex $fence 0]]
  set y [lindex $fence 1]
}
create_blockage -soft -region [list $channel_x0 $y $core_x1 $core_y1]
