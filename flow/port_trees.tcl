# Buffer trees from an input port, rebuilt by location with the builder and
# settings of the reset trees

source [file join [file dirname [info script]] buffer_trees.tcl]

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc port_tree {port_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  lassign [tree_loads $root 1] sinks old_cells
  set old_area [cell_area $old_cells]

  # Old buffers and inverters out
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

  set settings [tree_settings]
  set slew_target [dict get $settings slew_target]
  # Bus brackets stay out of cell names, which extraction and the power run
  # would otherwise have to match escaped
  set prefix [string map {[ _ ] _} $port_name]_tree_

  # Every pin sees the port as before. Inverted pins, if any, hang on the top cell.
  set direct [lmap sink $sinks {expr {[lindex $sink 1] ? [continue] : [lindex $sink 0]}}]
  set inverted [lmap sink $sinks {expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]}}]
  set count 0
  set source $root
  set source_parity 0
  set tops {}
  foreach {parity group} [list 0 $direct 1 $inverted] {
    if {[llength $group] == 0} {
      continue
    }
    set top [tree_build $block $prefix count $source $port $group [expr {$parity != $source_parity}] $settings]
    lappend tops $top
    set source [tree_output_net $top]
    set source_parity $parity
  }

  lassign [tree_loads $root 1] new_sinks new_cells
  if {[tree_pin_names $new_sinks] ne [tree_pin_names $sinks] || [llength $new_cells] != $count} {
    error "$port_name tree does not reach its [llength $sinks] pins as before"
  }

  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Sizes, leaves first, twice so that each cell sees its final input slew
  set names [lmap inst [$block getInsts] {
    expr {[string match $prefix* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  set cells [lmap name [lsort -dictionary $names] {$block findInst $name}]
  set buffer_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__buf_ $size}]
  set inverter_sizes [lmap size {2 4 6 8 12 16} {string cat sky130_fd_sc_hd__inv_ $size}]
  foreach pass {1 2} {
    foreach inst $cells {
      set sizes [expr {[tree_repeater $inst] eq "inverter" ? $inverter_sizes : $buffer_sizes}]
      if {$inst in $tops} {
        tree_size_fastest $inst $sizes $slew_target
      } else {
        tree_size $inst $sizes $slew_target
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Later repairs must leave the tree as built
  foreach inst $cells {
    set slew [tree_load_slew $inst]
    if {$slew > $slew_target} {
      puts "$port_name tree [$inst getName] ([[$inst getMaster] getName]) drives a slew of [format %.3f $slew] ns"
    }
    $inst setDoNotTouch 1
    [tree_output_net $inst] setDoNotTouch 1
  }
  $root setDoNotTouch 1
  set levels [lmap sink $new_sinks {lindex $sink 2}]
  puts [format "%s tree: %d cells of %.0f um2 removed, %d built of %.0f um2, %d pins, %d levels" $port_name \
    [llength $old_cells] $old_area $count [cell_area $cells] [llength $sinks] [tcl::mathfunc::max {*}$levels]]
}
