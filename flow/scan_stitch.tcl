# Scan chains by location, after global placement
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The one scan flop that a net feeds at its data pin, through buffers, or ""
proc only_reader {net} {
  set readers {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_scan_flop $inst]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    if {![regexp {__(clk)?(buf|dly[a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm X] getNet]
  }
  return ""
}

# The flop that drives a net through buffers and inverters, or ""
proc net_source {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_scan_flop $driver]} {
      return $driver
    }
    if {![regexp {__(clk)?(buf|inv|dly[a-z0-9]+)_[0-9]+$} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [register_clock $inst]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# A flop whose output goes only to the data pin of the next flop is kept ahead
# of it, so that shift registers shift in place and no chain ends on the first
# stage of a synchronizer.
set next {}
set previous {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set reader [only_reader [[$inst findITerm Q] getNet]]
    if {$reader ne "" && $reader ne $inst && ![dict exists $previous $reader] && [register_clock $reader] eq $clock} {
      dict set next $inst $reader
      dict set previous $reader $inst
    }
  }
}

# Strands: runs of kept pairs, each placed where its head stands
proc strands_of {flops} {
  upvar 1 next next previous previous
  set strands {}
  set taken {}
  foreach inst $flops {
    if {[dict exists $previous $inst] || [dict exists $taken $inst]} {
      continue
    }
    set strand {}
    while {$inst ne "" && ![dict exists $taken $inst]} {
      lappend strand $inst
      dict set taken $inst 1
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend strands $strand
  }
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend strands [list $inst]
      dict set taken $inst 1
    }
  }
  return $strands
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Chains of one clock: strands split into columns of equal length by x, each
# column walked as a snake in bands of 50 um from south to north
proc chains_of {flops count} {
  upvar 1 next next previous previous dbu dbu
  set strands [lsort -integer -index 1 [lmap strand [strands_of $flops] {
    list $strand {*}[location [lindex $strand 0]]
  }]]
  set total [llength $flops]
  set chains {}
  set column {}
  set length 0
  foreach entry $strands {
    lappend column $entry
    incr length [llength [lindex $entry 0]]
    if {$length * $count >= $total * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
      lappend chains $column
      set column {}
    }
  }
  lappend chains $column

  set band [expr {50 * $dbu}]
  set ordered {}
  foreach column $chains {
    set rows {}
    foreach entry $column {
      dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set chain {}
    set westward 0
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {$westward} {
        set sorted [lreverse $sorted]
      }
      foreach entry $sorted {
        lappend chain {*}[lindex $entry 0]
      }
      set westward [expr {!$westward}]
    }
    lappend ordered $chain
  }
  return $ordered
}

# Six chains on clk_core and one on each other clock, chain i from scan_in[i]
# to scan_out[i]
set plan {clk_core 6 clk_pix 1 clk_ifm 1 clk_reg 1 clk_xfer 1}
set index 0
set tied {}
foreach {clock count} $plan {
  if {![dict exists $domains $clock]} {
    error "no scan flop runs on $clock"
  }
  foreach chain [chains_of [dict get $domains $clock] $count] {
    # No chain ends on a flop that takes its data from another clock, such as
    # the pixel side's geometry copy: the nearest flop that does not moves to
    # the end.
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
      set source [net_source [[[lindex $chain $k] findITerm D] getNet]]
      if {$source eq "" || [register_clock $source] eq $clock} {
        break
      }
    }
    if {$k != $last} {
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      lappend tied $old
    }
    $scan_out connect $net
    puts [format "Scan: chain %d on %s, %d flops" $index $clock [llength $chain]]
    incr index
  }
}

# The ties that held the scan outputs low go once nothing reads them
foreach net [lsort -unique $tied] {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  set other [lmap iterm [$tie getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? 1 : [continue]}
  }]
  if {[llength $other] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
