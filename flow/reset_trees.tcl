# Reset trees, rebuilt by location behind each synchronizer's bypass mux

source [file join [file dirname [info script]] buffer_trees.tcl]

# The mux that hands the reset pin through in scan mode, the first cell behind
# the synchronizer that is not a buffer or an inverter
proc reset_bypass_mux {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__mux2i?_[0-9]+$} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A0 A1}} {
        lappend found $inst
      } elseif {[tree_repeater $inst] ne ""} {
        lappend nets [tree_output_net $inst]
      }
    }
  }
  if {[llength $found] == 0} {
    error "[$flop getName] reaches no bypass mux"
  }
  set keep [lindex $found 0]
  foreach other [lrange $found 1 end] {
    reset_merge_mux $flop $keep $other
  }
  return $keep
}

# Source net of an input pin through buffers and inverters, as {net parity}
proc reset_pin_source {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [tree_repeater $driver] eq ""} {
      return [list $net $parity]
    }
    if {[tree_repeater $driver] eq "inverter"} {
      set parity [expr {!$parity}]
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

# Synthesis may copy a bypass mux for fanout. A copy that selects on the same
# scan_mode source and takes the same synchronizer on A0 gives the same reset
# in either mode, so its pins move to the first mux and the copy and the cells
# that fed only it are removed.
proc reset_merge_mux {flop keep other} {
  set keep_master [[$keep getMaster] getName]
  set other_master [[$other getMaster] getName]
  regexp {__(mux2i?)_} $keep_master -> keep_family
  regexp {__(mux2i?)_} $other_master -> other_family
  if {$keep_family ne $other_family
      || [reset_pin_source [$keep findITerm S]] ne [reset_pin_source [$other findITerm S]]
      || [reset_pin_source [$keep findITerm A0]] ne [reset_pin_source [$other findITerm A0]]
      || [lindex [reset_pin_source [$keep findITerm A0]] 0] ne [[$flop findITerm Q] getNet]} {
    error "[$flop getName] reaches bypass muxes [$keep getName] and [$other getName], which differ"
  }
  set other_name [$other getName]
  set keep_net [tree_output_net $keep]
  set other_net [tree_output_net $other]
  foreach iterm [$other_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $keep_net
    }
  }
  set fed [lmap iterm [$other getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  odb::dbInst_destroy $other
  odb::dbNet_destroy $other_net
  set removed 1
  while {[llength $fed] > 0} {
    set fed [lassign $fed net]
    set driver ""
    set loaded [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded || $driver eq ""
        || ![regexp {__(buf|inv|clkbuf|clkinv|a21boi|a21bo|o21bai|o21ba|and[2-4]b?|or[2-4]b?|nand[2-4]b?|nor[2-4]b?)_[0-9]+$} \
               [[$driver getMaster] getName]]} {
      continue
    }
    lappend fed {*}[lmap input [$driver getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "reset tree: $other_name merged into [$keep getName], $removed cells removed"
}


set reset_block [ord::get_db_block]
set reset_db [ord::get_db]
set reset_buffer_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__buf_ $size}]
set reset_inverter_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__inv_ $size}]

set reset_settings [tree_settings]
set reset_slew_target [dict get $reset_settings slew_target]
set reset_roots {}
set reset_tops {}

foreach domain {core pix ifm reg xfer} {
  set flop [$reset_block findInst "u_reset_$domain.stage\\\[1\\\]\$_DFF_PN0_"]
  if {$flop eq "NULL"} {
    error "reset synchronizer of $domain not found"
  }
  set mux [reset_bypass_mux $flop]
  set root [tree_output_net $mux]
  lappend reset_roots $root
  lassign [tree_loads $root] sinks old_cells

  # Old buffers and inverters out. Polarity is kept for every pin.
  set old_nets [lmap cell $old_cells {tree_output_net $cell}]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach cell $old_cells {
    odb::dbInst_destroy $cell
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # The larger polarity first. The other one hangs on its top cell, so that the
  # weak mux drives a single input.
  set direct [lmap sink $sinks {expr {[lindex $sink 1] ? [continue] : [lindex $sink 0]}}]
  set inverted [lmap sink $sinks {expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]}}]
  set groups [list 0 $direct 1 $inverted]
  if {[llength $inverted] > [llength $direct]} {
    set groups [list 1 $inverted 0 $direct]
  }
  set count 0
  set counts {}
  set source $root
  set source_parity 0
  foreach {parity group} $groups {
    if {[llength $group] == 0} {
      continue
    }
    set top [tree_build $reset_block reset_${domain}_tree_ count $source $mux $group \
      [expr {$parity != $source_parity}] $reset_settings]
    lappend reset_tops $top
    set source [tree_output_net $top]
    set source_parity $parity
    lappend counts "[llength $group] pins [expr {$parity ? "inverted" : "direct"}]"
  }

  # Every pin must see the root as before, with its polarity, through the new cells alone
  lassign [tree_loads $root] new_sinks new_cells
  if {[tree_pin_names $new_sinks] ne [tree_pin_names $sinks] || [llength $new_cells] != $count} {
    error "reset tree $domain does not reach its [llength $sinks] pins as before"
  }
  set levels [lmap sink $new_sinks {lindex $sink 2}]
  puts "reset tree $domain: [llength $old_cells] cells removed, $count built, [join $counts {, }],\
    [tcl::mathfunc::max {*}$levels] levels behind [$mux getName]"
}

global_connect
detailed_placement
estimate_parasitics -placement

# Sizes, leaves first, twice so that each cell sees its final input slew
set reset_names [lmap inst [$reset_block getInsts] {
  expr {[string match reset_*_tree_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set reset_cells [lmap name [lsort -dictionary $reset_names] {$reset_block findInst $name}]
foreach pass {1 2} {
  foreach inst $reset_cells {
    set sizes [expr {[tree_repeater $inst] eq "inverter" ? $reset_inverter_sizes : $reset_buffer_sizes}]
    set loads [lmap iterm [[tree_output_net $inst] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {$inst in $reset_tops
        || ([llength $loads] == 1 && [string match reset_*_tree_* [[lindex $loads 0] getName]])} {
      tree_size_fastest $inst $sizes $reset_slew_target
    } else {
      tree_size $inst $sizes $reset_slew_target
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Each bypass mux drives only its top cell, over a short net, but its smallest
# size can't drive a large top cell within the target, so it is sized too
foreach net $reset_roots {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set mux [$iterm getInst]
    regexp {^(.*__mux2i?_)[0-9]+$} [[$mux getMaster] getName] -> family
    set sizes [lmap size {1 2 4 8} {
      expr {[$reset_db findMaster $family$size] ne "NULL" ? "$family$size" : [continue]}
    }]
    tree_size $mux $sizes $reset_slew_target
  }
}
detailed_placement
estimate_parasitics -placement

# Later repairs and sizing recovery must leave the trees as built
foreach inst $reset_cells {
  set slew [tree_load_slew $inst]
  if {$slew > $reset_slew_target} {
    puts "reset tree [$inst getName] ([[$inst getMaster] getName]) drives a slew of [format %.3f $slew] ns"
  }
  $inst setDoNotTouch 1
  [tree_output_net $inst] setDoNotTouch 1
}
foreach net $reset_roots {
  $net setDoNotTouch 1
}
