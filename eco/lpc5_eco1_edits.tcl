# lpc5_eco1 on the lpc5 base: connection edits only, on spare cells
#
# The base's refusal nand forms core_refused = !(keep_n & clear), where keep_n
# = !(core_write & (run | core_may_run)) comes from one gate and clear is every
# other refusal term. We add the missing-macro term on the clear side:
#   macro_present = nand2(coef_select[9], coef_select[8])
#   write_allowed = or2(core_write_n, macro_present)
#   clear_checked = and2(clear, write_allowed), into the refusal nand
# keep_n's driver is a size-1 gate 54 um from the nearest island, too weak to
# carry its net that far within the slew limit, so its net stays as it is. The
# proof of the routed netlist against the patched RTL checks the result.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc eco_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Cut point, found by structure from core_may_run: the gate that forms the run
# term reads the flop at A1, and its output has the refusal nand as only load
set may_run [eco_net {u_reg_port.core_may_run$_DFFE_PP1P_} Q]
set run_gates {}
foreach iterm [$may_run getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match sky130_fd_sc_hd__o21bai_* $master] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend run_gates [[$iterm getInst] getName]
  }
}
if {[llength $run_gates] != 1} {
  error "ECO: core_may_run reaches [llength $run_gates] run-term gates, not one"
}
set run_gate [lindex $run_gates 0]
set keep_n [eco_net $run_gate Y]
set loads {}
foreach iterm [$keep_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set refusal [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__nand2_* [[$refusal getMaster] getName]]} {
  error "ECO: the run term [$keep_n getName] does not end on one refusal nand"
}
set refusal_gate [$refusal getName]
set clear_pin [$refusal findITerm [expr {[[[lindex $loads 0] getMTerm] getName] eq "A" ? "B" : "A"}]]
set clear [$clear_pin getNet]
puts "ECO: run term $run_gate ([$keep_n getName]), refusal nand $refusal_gate, clear [$clear getName]"
set core_write_n [eco_net $run_gate B1_N]
set select_9 [eco_net {u_reg_port.coef_select[9]$_DFFE_PP0P_} Q]
set select_8 [eco_net {u_reg_port.coef_select[8]$_DFFE_PP0P_} Q]

# Spare cells: the free one of a master nearest to a point. A spare is free
# while every input is on its island's tie net and its output is open.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL"} {
        return 0
      }
    } elseif {$net == "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
      continue
    }
    if {![eco_free $inst]} {
      continue
    }
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $master"
  }
  return $best
}

proc eco_pin_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [eco_centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A spare input leaves its tie net for a signal
set eco_nets {}
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {![string match spare_*_tie_lo [$old getName]]} {
      error "ECO: [$inst getName]/$pin is on [$old getName], not a tie net"
    }
    lappend ::eco_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets [$net getName]
}

proc eco_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  lappend ::eco_nets $name
  return $net
}

# macro_present near the two select flops
lassign [eco_pin_centre $select_9] x9 y9
lassign [eco_pin_centre $select_8] x8 y8
set nand [eco_spare nand2_2 [expr {($x9 + $x8) / 2}] [expr {($y9 + $y8) / 2}]]
eco_connect $nand A $select_9
eco_connect $nand B $select_8
set macro_present [eco_output $nand Y eco1_macro_present]

# write_allowed and clear_checked near the refusal nand and the drivers of
# core_write_n and clear
lassign [eco_centre $refusal] xn yn
set or [eco_spare or2_2 $xn $yn]
eco_connect $or A $core_write_n
eco_connect $or B $macro_present
set write_allowed [eco_output $or X eco1_write_allowed]

set and [eco_spare and2_2 $xn $yn]
eco_connect $and A $clear
eco_connect $and B $write_allowed
$clear_pin disconnect
$clear_pin connect [eco_output $and X eco1_clear_checked]

set eco_nets [lsort -unique $eco_nets]
foreach inst [list $nand $or $and] {
  lassign [eco_centre $inst] x y
  puts [format "ECO: spare %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "ECO: nets touched: [join $eco_nets { }]"
