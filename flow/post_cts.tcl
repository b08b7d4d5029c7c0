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

# Long clock nets. Their wire delay at the slow corner, which the tree builder
# underestimates, set lpc5's latest sinks 0.25 ns after the rest, behind a
# clkbuf_8 driving 760 um. A level that gives a length has every tree cell on
# a longer net take the largest size of its kind.
if {$::env(LPC_LONG_CLOCK_NET) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^(sky130_fd_sc_hd__clk(buf|inv))_([0-9]+)$} $master_name -> family]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::env(LPC_LONG_CLOCK_NET) && $master_name ne "${family}_16"} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_16]
      incr resized
    }
  }
  puts "Long clock nets: $resized tree cells now of size 16"
}

# Spare-cell islands, on a level that gives their pitch. They join after the
# tree: on lpc5 the builder's topology moved the latest sink by up to 0.7 ns with
# island changes that moved no sink. They are legalized with the repairs below,
# keeping the tie padding, and stay fixed from then on.
if {$::env(LPC_SPARE_PITCH) ne ""} {
  source [file join [file dirname [info script]] spare_cells.tcl]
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

# Every other input port must reach a buffer before any logic. The placement's
# repair takes out the input buffer of a port whose only load is one gate (it
# left rst_pix_n on an a21boi of lpc100), so such a port gets a tree of its own,
# which later repairs keep.
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* $port_name] || $port_name in {scan_mode scan_en}} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    expr {[$iterm isInputSignal] && [tree_repeater [$iterm getInst]] eq "" ? $iterm : [continue]}
  }]
  if {[llength $loads] > 0} {
    port_tree $port_name
  }
}
repair_design

# Hold from the scan inputs is repaired with 0.15 ns more in hand. The first flop
# of chain 2 lost 0.12 ns of hold slack at ff between this estimate and the
# routed extraction on lpc and lpc100, and ended 0.02 ns short.
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9} {
  set_input_delay {*}[at_mean_arrival $clock] -min -0.15 [get_ports "scan_in\[$chain\]"]
}

# Setup and hold at both corners, hold with HOLD_SLACK_MARGIN in hand
repair_timing_helper
detailed_placement

# Weak leaves. The repairs can move a flop away from its leaf, and on lpc100 a
# clkbuf_2 then drove seven flops over 84 um at 159 ps of typical slew, past the
# 150 ps limit. A level that gives a span has every size-2 leaf driver of a
# longer net take size 4, in place.
if {[info exists ::env(LPC_SMALL_LEAF_SPAN)] && $::env(LPC_SMALL_LEAF_SPAN) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![regexp {^(sky130_fd_sc_hd__clk(buf|inv))_2$} [[$inst getMaster] getName] -> family]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $::env(LPC_SMALL_LEAF_SPAN)} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_4]
      incr resized
    }
  }
  puts "Weak leaves: $resized size-2 leaf drivers now of size 4"
  detailed_placement
}

check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_def $::env(RESULTS_DIR)/4_cts.def
