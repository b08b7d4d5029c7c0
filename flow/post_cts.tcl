# Constraints again, now that the trees are built: port budgets count from each
# tree's mean arrival and every clock is propagated
set ::clock_tree_built 1
source $::env(LPC_FUNC_SDC)
source [file join [file dirname [info script]] flow_sdc.tcl]

# SRAM clock pins. The tree gives each its own leaf buffer, sized for a flop's
# pin, and the wire into the macro then slows the edge past the registers'
# limit. A level that names a driver gets it on every such leaf.
if {$::env(LPC_MACRO_CLOCK_DRIVER) ne ""} {
  set driver_master [[ord::get_db] findMaster $::env(LPC_MACRO_CLOCK_DRIVER)]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set net [[$inst findITerm $pin_name] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *__clkbuf_* [[$driver getMaster] getName]]
            && [$driver getMaster] ne $driver_master} {
          $driver swapMaster $driver_master
          incr resized
        }
      }
    }
  }
  puts "SRAM clock pins: $resized leaf drivers now $::env(LPC_MACRO_CLOCK_DRIVER)"
}

estimate_parasitics -placement

# Reset trees, built ahead of the repairs below so that repair_design does not
# buffer nets that are about to be rebuilt. The trees are dont_touch from here on.
source [file join [file dirname [info script]] reset_trees.tcl]

# scan_mode reaches the clock gates and reset muxes across the die, and the
# repairs leave a port under case analysis alone. Its tree is built here, with
# the case freed so that its slews are timed. A repair of every net with a 35%
# slew margin did this before, and added 2,266 buffers that the timing repair
# then mostly took out again.
source [file join [file dirname [info script]] port_trees.tcl]
unset_case_analysis [get_ports scan_mode]
port_tree scan_mode
set_case_analysis 0 [get_ports scan_mode]
if {$::env(LPC_SCAN_ENABLE_TREE)} {
  port_tree scan_en
}
repair_design

# Setup and hold at both corners, hold with HOLD_SLACK_MARGIN in hand
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
