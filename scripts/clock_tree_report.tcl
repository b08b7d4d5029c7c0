# Skew and insertion of the clock trees on the routed layout, one corner and mode
# a run (LPC_ODB, LPC_LIBS, LPC_SPEF, LPC_SDC, LPC_CORNER, LPC_MODE, LPC_REPORT)

set skew_limit 0.6
set insertion_limits {clk_core 3.5 clk_pix 3.0 clk_ifm 3.0 clk_reg 3.0 clk_xfer 3.0}

foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
read_spef $::env(LPC_SPEF)

# A limit on clock slew in the SDC (set_max_transition -clock_path) is noted as
# the SDC is read, so that the tree's pins are held to it below
set clock_slew_limit {}
rename set_max_transition lpc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend clock_slew_limit [lindex $values 0]
  }
  uplevel 1 [list lpc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)
rename set_max_transition {}
rename lpc_set_max_transition set_max_transition
if {[llength $clock_slew_limit] > 0} {
  set clock_slew_limit [tcl::mathfunc::min {*}$clock_slew_limit]
}

# The clock rises at 0, so the arrival of that edge at a sink is its latency. A
# sink behind an odd number of inverters sees it as a fall.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {min($rise, $fall)}]
}

proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Every pin of a clock's tree from its port: buffer, inverter and gate inputs
# and outputs, and the clock pins of registers and SRAMs, where it ends
proc tree_pins {clock registers} {
  set found {}
  set nets [get_nets -of_objects [get_ports $clock]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend found $pin
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found $output
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $found
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set corner $::env(LPC_CORNER)
set mode $::env(LPC_MODE)
set report [open $::env(LPC_REPORT) a]
set failures {}
foreach clock {clk_core clk_pix clk_ifm clk_reg clk_xfer} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    error "$clock reaches no register"
  }
  set earliest {}
  set latest {}
  set sink_slew 0.0
  foreach pin $sinks {
    set time [latency $pin]
    set sink_slew [expr {max($sink_slew, [slew $pin])}]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]

  set worst_slew {0.0 none}
  foreach pin [tree_pins $clock $registers] {
    set value [slew $pin]
    if {$value > [lindex $worst_slew 0]} {
      set worst_slew [list $value [get_full_name $pin]]
    }
  }

  set verdict ok
  if {$skew > $skew_limit} {
    lappend failures "$corner $mode $clock: skew [format %.3f $skew] ns over $skew_limit ns"
    set verdict over
  }
  if {$insertion > [dict get $insertion_limits $clock]} {
    lappend failures "$corner $mode $clock: insertion [format %.3f $insertion] ns over [dict get $insertion_limits $clock] ns"
    set verdict over
  }
  if {$clock_slew_limit ne "" && [lindex $worst_slew 0] > $clock_slew_limit} {
    lappend failures "$corner $mode $clock: slew [format %.3f [lindex $worst_slew 0]] ns at [lindex $worst_slew 1] over $clock_slew_limit ns"
    set verdict over
  }
  puts $report [format "%-13s %-6s %-9s %6d %9.3f %6.3f %10.3f %10.3f  %-5s %s .. %s" $corner $mode $clock \
    [llength $sinks] $insertion $skew $sink_slew [lindex $worst_slew 0] $verdict [lindex $earliest 1] [lindex $latest 1]]
}

# SRAM clock pins, which the sign-off's clock slew leaves out. A level that sets
# LPC_MACRO_CLOCK_SLEW holds them at the typical corner to that figure, as the
# registers' clock pins are held.
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach name {clk0 clk1} {
    lappend macro_pins [get_pins [get_full_name $cell]/$name]
  }
}
if {[llength $macro_pins] == 0} {
  error "no SRAM clock pin found"
}
set worst_macro {0.0 none}
set latest_macro 0.0
foreach pin $macro_pins {
  set value [slew $pin]
  if {$value > [lindex $worst_macro 0]} {
    set worst_macro [list $value [get_full_name $pin]]
  }
  set latest_macro [expr {max($latest_macro, [latency $pin])}]
}
set verdict ok
set macro_limit [expr {[info exists ::env(LPC_MACRO_CLOCK_SLEW)] ? $::env(LPC_MACRO_CLOCK_SLEW) : ""}]
if {$macro_limit ne "" && $corner eq "tt_025C_1v80" && [lindex $worst_macro 0] > $macro_limit} {
  lappend failures "$corner $mode SRAM clock pins: slew [format %.3f [lindex $worst_macro 0]] ns at [lindex $worst_macro 1] over $macro_limit ns"
  set verdict over
}
puts $report [format "%-13s %-6s %-9s %6d %9.3f %6s %10.3f %10s  %-5s %s" $corner $mode sram_clk \
  [llength $macro_pins] $latest_macro - [lindex $worst_macro 0] - $verdict [lindex $worst_macro 1]]
close $report

if {[llength $failures] > 0} {
  error "clock trees over their targets:\n[join $failures \n]"
}
