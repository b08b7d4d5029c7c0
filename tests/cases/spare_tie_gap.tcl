# A copy of a layout (LPC_DEF to LPC_OUT) with one spare tie abutted, on which the spare-cell check must fail.
# Filler cells are passed over: the one in the tie's free site then overlaps the moved cell.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_def $::env(LPC_DEF)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells by row
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}

# The first spare tie, in name order, whose east neighbour is a cell other
# than a tap and stands its free site away
set moved ""
foreach name [lsort [lmap inst [$block getInsts] {expr {[string match spare_*_tie [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set tie [$block findInst $name]
  set tie_box [$tie getBBox]
  set neighbour ""
  foreach inst [dict get $rows [$tie_box yMin]] {
    set box [$inst getBBox]
    if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
      continue
    }
    if {$inst ne $tie && [$box xMin] >= [$tie_box xMax]
        && ($neighbour eq "" || [$box xMin] < [[$neighbour getBBox] xMin])} {
      set neighbour $inst
    }
  }
  if {$neighbour ne "" && ![string match *tapvpwrvgnd* [[$neighbour getMaster] getName]]
      && [[$neighbour getBBox] xMin] - [$tie_box xMax] == $site} {
    set moved $neighbour
    break
  }
}
if {$moved eq ""} {
  error "no spare tie in $::env(LPC_DEF) has a cell one site to its east"
}

# Slide it west against the tie, over the free site
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - $site}] $y
$moved setPlacementStatus $status
puts "[$moved getName] moved one site west, against [$tie getName]"
write_def $::env(LPC_OUT)
