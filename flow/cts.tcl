source [file join [file dirname [info script]] tie_padding.tcl]

# clk_core's root gate at the middle of the box round the registers and SRAMs
# behind it. The placer keeps it by the core-stop logic, which on lpc5 sits in
# the north band, and the tree below it then took 2.9 ns to reach the spine and
# the banks. The box's middle, not the sinks' mean, because the farthest sink
# sets the insertion: the mean lay 267 um north of it on lpc5 and left the
# south-west banks last.
if {$::env(LPC_ROOT_GATE_CENTRED) eq "1"} {
  set block [ord::get_db_block]
  set gate [$block findInst u_core_stop.u_root_gate.u_cell]
  if {$gate eq "NULL"} {
    error "clk_core's root gate u_core_stop.u_root_gate.u_cell is missing"
  }
  set xs {}
  set ys {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set core [$block getCoreArea]
  set site 460
  set row 2720
  set sinks [llength $xs]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set x [expr {[$core xMin] + $site * round(($middle_x - [$core xMin]) / $site)}]
  set y [expr {[$core yMin] + $row * round(($middle_y - [$core yMin]) / $row)}]
  $gate setLocation $x $y
  detailed_placement
  lassign [$gate getLocation] x y
  puts [format "Root gate: %d sinks, placed at %.1f %.1f um" $sinks [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
