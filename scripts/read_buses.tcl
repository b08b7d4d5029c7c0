# Lengths of the SRAM read buses on a routed layout (LPC_ODB): from each bank's
# port 1 data pins, through its read register, to the logic of the spine, and
# from each coefficient macro's port 1 to the horizontal filter. A length is the
# routed wire from the pin through the buffers that repair put in, to the
# farthest logic cell.
read_db $::env(LPC_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre of the horizontal filter's cells
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_read_path.u_resampler.u_horizontal.* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
if {$count == 0} {
  error "no cell of u_read_path.u_resampler.u_horizontal found"
}
set filter_x [expr {$sum_x / $count}]
set filter_y [expr {$sum_y / $count}]
puts [format "horizontal filter: %d cells, centre %.1f %.1f um" $count [expr {$filter_x / $dbu}] [expr {$filter_y / $dbu}]]

proc routed {net} {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routing"
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routed length from a net's driver through buffers and inverters to the
# farthest other cell
proc buffered {net} {
  set length [routed $net]
  set further 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|dlygate[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set further [expr {max($further, [buffered [$output getNet]])}]
        }
      }
    }
  }
  return [expr {$length + $further}]
}

# Banks: port 1 data to read_register bits 32b to 32b + 31, and on to the spine
set bank_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? 1 : [continue]}}]]
puts [format "%-6s %5s %12s %12s" bank nets "longest (um)" "mean (um)"]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set longest 0.0
  set total 0.0
  set nets 0
  for {set bit [expr {32 * $bank}]} {$bit < 32 * ($bank + 1)} {incr bit} {
    set flop [$block findInst "u_read_path.u_bank_ring.read_register\[$bit\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      set flop [$block findInst "u_read_path.u_bank_ring.read_register\[$bit\]\$_DFFE_PP_"]
    }
    if {$flop eq "NULL"} {
      error "read_register bit $bit of bank $bank is missing"
    }
    set length [expr {[buffered [[$flop findITerm D] getNet]] + [buffered [[$flop findITerm Q] getNet]]}]
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
    incr nets
  }
  puts [format "%-6d %5d %12.1f %12.1f" $bank $nets $longest [expr {$total / $nets}]]
}

# Coefficient macros: port 1 data nets that something reads
puts [format "%-6s %5s %12s %12s %14s" macro nets "longest (um)" "mean (um)" "pin to filter"]
set index 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" ? [$inst getName] : [continue]}}]] {
  set macro [$block findInst $inst]
  set longest 0.0
  set total 0.0
  set nets 0
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set length [buffered $net]
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr nets
  }
  if {$nets == 0} {
    error "macro $inst has no port 1 data pin that is read"
  }
  set distance [expr {(abs($pin_x / $nets - $filter_x) + abs($pin_y / $nets - $filter_y)) / $dbu}]
  puts [format "%-6d %5d %12.1f %12.1f %14.1f" $index $nets $longest [expr {$total / $nets}] $distance]
  incr index
}
