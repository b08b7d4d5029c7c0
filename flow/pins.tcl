# Pins by side, next to the logic that each group serves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Placed macros as {x0 y0 x1 y1} in um, by master
proc macro_boxes {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# Pins in the order given, on every step-th track of the edge's pin layer from
# the track nearest to start: met2 tracks going east on the north and south
# edges, met3 tracks going north on the west and east edges.
proc place_group {names edge start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
  if {$edge in {north south}} {
    set layer met2
    set pitch 0.46
    set offset 0.23
  } else {
    set layer met3
    set pitch 0.68
    set offset 0.34
  }
  set track [expr {$offset + $pitch * round(($start - $offset) / $pitch)}]
  set placed {}
  foreach name $names {
    switch $edge {
      north {set location [list $track $die_y1]}
      south {set location [list $track 0]}
      west {set location [list 0 $track]}
      east {set location [list $die_x1 $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set box [[$block findBTerm $name] getBBox]
    lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set track [expr {$track + $step * $pitch}]
  }
  return $placed
}

# Start of a group of count pins centred on centre
proc centred {count centre step edge} {
  set pitch [expr {$edge in {north south} ? 0.46 : 0.68}]
  return [expr {$centre - ($count - 1) * $step * $pitch / 2.0}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Landmarks of the floorplan
set banks [lsort -real -index 1 [macro_boxes sky130_sram_2kbyte_1rw1r_32x512_8]]
set coefs [lsort -real -index 0 [macro_boxes sky130_sram_1kbyte_1rw1r_32x256_8]]
set bottom_row [lindex $banks 0 1]
set top_row [lindex $banks end 1]
set below_top [tcl::mathfunc::max {*}[lmap box $banks {expr {[lindex $box 1] < $top_row ? [lindex $box 3] : [continue]}}]]
set middle_channel [expr {($below_top + $top_row) / 2.0}]
set top_channel [expr {([lindex $banks end 3] + [lindex $coefs 0 1]) / 2.0}]
set coef0_middle [expr {([lindex $coefs 0 0] + [lindex $coefs 0 2]) / 2.0}]
set coef1_middle [expr {([lindex $coefs 1 0] + [lindex $coefs 1 2]) / 2.0}]
if {[llength $coefs] == 2} {
  set spine_middle [expr {([lindex $coefs 0 2] + [lindex $coefs 1 0]) / 2.0}]
} else {
  set spine_middle $coef1_middle
}
set channel_middle [expr {$core_x1 - 75.0}]

# West: pixels with their clock and reset at the intake in the south band, the
# core clock and reset at the bank channel below the top row, a short way from the
# root gate
set pins [list rst_pix_n clk_pix pix_frame_start pix_line_start pix_valid {*}[bus pix_data 16]]
place_group $pins west [centred [llength $pins] [expr {($core_y0 + $bottom_row) / 2.0}] 6 west] 6
place_group {clk_core rst_core_n} west [centred 2 $middle_channel 6 west] 6

# North: register port above the loading port of coefficient macro 0, the
# interferometer above macro 1
set pins [list clk_reg rst_reg_n reg_req reg_write {*}[bus reg_addr 8] {*}[bus reg_wdata 32] \
  reg_ack reg_error {*}[bus reg_rdata 32]]
place_group $pins north [centred [llength $pins] $coef0_middle 8 north] 8
set pins [list clk_ifm rst_ifm_n ifm_valid {*}[bus ifm_x 32] {*}[bus ifm_y 32]]
place_group $pins north [centred [llength $pins] $coef1_middle 8 north] 8

# East: the corrected pixels leave at the top channel, behind the horizontal filter
set pins [list out_ready out_valid out_line_start out_line_end out_frame_start out_interrupted \
  {*}[bus out_data 16] {*}[bus out_line_index 12]]
place_group $pins east [centred [llength $pins] $top_channel 6 east] 6

# South: scan ports below the spine
set pins [list scan_en scan_mode {*}[bus scan_in 10] {*}[bus scan_out 10]]
place_group $pins south [centred [llength $pins] $spine_middle 12 south] 12

# Pass-through in bit order from west to east on both edges, the control bits at
# the west end, over its channel and straight across it. Clock and reset follow
# at the east end of the north group.
set bits [list {*}[bus xfer_in_ctrl 8] {*}[bus xfer_in_data 128]]
set start [centred [expr {[llength $bits] + 2}] $channel_middle 2 north]
set order [place_group [list {*}$bits clk_xfer rst_xfer_n] north $start 2]
lappend order {*}[place_group [list {*}[bus xfer_out_ctrl 8] {*}[bus xfer_out_data 128]] south $start 2]

set file [open $::env(LPC_BUILD)/xfer_pin_order.txt w]
puts $file "# pin x_um y_um, west to east on the north edge, then on the south edge"
foreach entry $order {
  if {[string match xfer_* [lindex $entry 0]]} {
    puts $file [format "%s %.3f %.3f" {*}$entry]
  }
}
close $file
