# Outline of a level from its synthesized netlist (LPC_NETLIST), by the rule that
# gave lpc's: 45% utilization with the macros counted, 1.4 times taller than wide
source $::env(LPC_FLOW)/scan_cells.tcl

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_verilog $::env(LPC_NETLIST)
link_design lpc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas in um2, with what the scan swap will add
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Core at the target utilization. The cells grow by 30% for repair, the trees
# and hold buffers, as lpc's first placement measured, and a tap of one site
# stands every 28 um of row.
set growth 0.30
set utilization 0.45
set aspect 1.4
set tap [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share [expr {double([$tap getWidth]) / $dbu / 28.0}]
set final_cells [expr {$cell_area * (1.0 + $growth) + $scan_area}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $final_cells) / ($utilization - $tap_share)}]

# Die width rounded up to 10 um, the core 11 sites and two rows in from the edge
set site_width 0.46
set row_height 2.72
set margin_x [expr {11 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {10.0 * ceil((sqrt($core_area / $aspect) + 2 * $margin_x) / 10.0)}]
set die_height [expr {$aspect * $die_width}]
set core_x1 [expr {$margin_x + $site_width * floor(($die_width - 2 * $margin_x) / $site_width)}]
set core_y1 [expr {$margin_y + $row_height * floor(($die_height - 2 * $margin_y) / $row_height)}]

puts [format "Outline: %d macros %.4f mm2, cells %.4f mm2, scan %.4f mm2, cells after growth %.4f mm2" \
  $macros [expr {$macro_area / 1e6}] [expr {$cell_area / 1e6}] [expr {$scan_area / 1e6}] [expr {$final_cells / 1e6}]]
puts [format "Outline: core %.4f mm2 wanted, die %.2f x %.2f um (%.0f um2)" \
  [expr {$core_area / 1e6}] $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "DIE_AREA = 0 0 %.1f %.1f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]
