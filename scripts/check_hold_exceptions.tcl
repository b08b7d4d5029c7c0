# Hold exceptions of the shift constraints, pin by pin (LPC_ODB, LPC_LIBS, LPC_SDC, LPC_REPORT, optional LPC_SPEF)

foreach name {LPC_ODB LPC_LIBS LPC_SDC LPC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
if {[info exists ::env(LPC_SPEF)] && $::env(LPC_SPEF) ne ""} {
  read_spef $::env(LPC_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)

# The exceptions as the timer holds them, with every query expanded to its objects
set written $::env(LPC_REPORT).sdc
write_sdc -no_timestamp $written

# Written constraints that cannot remove a hold check
set harmless {
  current_design set_units set_hierarchy_separator create_clock create_generated_clock set_propagated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_input_delay set_output_delay
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_timing_derate set_case_analysis set_max_delay set_operating_conditions set_wire_load_mode
  set_wire_load_model set_fanout_load set_max_area
}

# The written file is read in an interpreter that knows only list. Object
# queries return words that stand for their objects, exception commands are
# recorded, and any other command that is not known to be harmless counts as
# unparsed.
set reader [interp create]
foreach command [$reader eval {info commands}] {
  if {$command ne "list"} {
    $reader hide $command
  }
}
set exceptions {}
set unparsed {}

# Each object becomes a plain word (obj1, obj2 ...) that nested lists keep whole
set objects {}
proc tagged {kind args} {
  if {[llength $args] != 1} {
    return -code error "$kind query with options [lrange $args 0 end-1]"
  }
  set words {}
  foreach name [regexp -all -inline {\S+} [lindex $args 0]] {
    set word obj[dict size $::objects]
    dict set ::objects $word [list $kind $name]
    lappend words $word
  }
  return $words
}
foreach {query kind} {get_pins pin get_ports port get_clocks clock get_cells cell get_nets net get_lib_cells lib_cell
                      get_lib_pins lib_pin} {
  $reader alias $query tagged $kind
}

proc exception {command args} {
  lappend ::exceptions [list $command $args]
}
foreach command {set_false_path set_multicycle_path set_min_delay set_clock_groups set_disable_timing set_data_check
                 set_clock_sense set_sense set_clock_gating_check} {
  $reader alias $command exception $command
}
proc skipped {args} {
  set command [lindex $args 0]
  if {$command ni $::harmless} {
    lappend ::unparsed "command $command"
  }
}
foreach command $harmless {
  $reader alias $command skipped $command
}
$reader alias unknown skipped

set channel [open $written]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  lappend unparsed "written constraints: $message"
}
interp delete $reader

# The clocks that reach a register's clock pin
proc register_clocks {cell} {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

# The port behind a pin's net, and whether an odd number of inverters lies
# between, or "" where a cell other than a buffer or inverter drives it. The
# repairs build the scan_en tree from buffers and inverter pairs.
set net_sources {}
proc driving_port {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set walked {}
  set inverted 0
  set port ""
  while {[llength $net] == 1} {
    set net_name [get_full_name $net]
    if {[dict exists $::net_sources $net_name]} {
      lassign [dict get $::net_sources $net_name] port parity
      set inverted [expr {$inverted ^ $parity}]
      break
    }
    lappend walked $net_name $inverted
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 1 && [llength $drivers] == 0} {
      set port [get_full_name $ports]
      break
    }
    if {[llength $drivers] != 1 || [llength $ports] != 0} {
      break
    }
    set driver [get_cells -of_objects $drivers]
    set master [get_property $driver ref_name]
    if {[regexp {^sky130_fd_sc_hd__((clk)?inv|clkinvlp|bufinv)_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "name == A"]]
  }
  foreach {net_name before} $walked {
    dict set ::net_sources $net_name [list $port [expr {$inverted ^ $before}]]
  }
  return [list $port $inverted]
}

set report [open $::env(LPC_REPORT) w]
set misses 0
set checked_pins 0
set launch_pins {}
set scan_flops {}

proc miss {text} {
  global report misses
  puts $report "MISS $text"
  puts "MISS $text"
  incr misses
}

# Each exception needs -hold, register clock pins at -from and scan D pins at -to
foreach exception $exceptions {
  lassign $exception command arguments
  set options {}
  set from {}
  set to {}
  set other {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-name -comment}} {
      incr index
      continue
    }
    if {![regexp {^-((rise_|fall_)?(from|to|through)|group)$} $argument]} {
      lappend options $argument
      continue
    }
    incr index
    set value {}
    foreach word [regexp -all -inline {[^\s{}]+} [lindex $arguments $index]] {
      if {[dict exists $objects $word]} {
        lappend value [dict get $objects $word]
      } else {
        lappend unparsed "$command $argument $word"
      }
    }
    switch -- $argument {
      -from { lappend from {*}$value }
      -to { lappend to {*}$value }
      default { lappend other $argument }
    }
  }
  set label "$command [join $options { }]"
  if {$command eq "set_false_path" && "-setup" in $options} {
    continue
  }
  if {$command ne "set_false_path" || $options ne "-hold" || [llength $other] > 0} {
    miss "$label [join $other { }]: only set_false_path -hold -from -to is accepted in shift"
    continue
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    miss "$label: no -from or no -to, so ports or every capture would be excepted"
    continue
  }

  set launch_clocks {}
  foreach item $from {
    lassign $item kind name
    if {$kind ne "pin"} {
      miss "$label -from $kind $name: a port, or a clock that also takes its ports"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
      miss "$label -from $name: not a register clock pin"
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      miss "$label -from $name: no clock reaches it"
      continue
    }
    foreach clock $clocks {
      lappend launch_clocks [get_name $clock]
    }
    dict set launch_pins $name 1
  }
  set launch_clocks [lsort -unique $launch_clocks]

  foreach item $to {
    lassign $item kind name
    incr checked_pins
    if {$kind ne "pin"} {
      miss "$label -to $kind $name: not a pin of a cell"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      miss "$label -to $name: no such pin"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set pin_name [get_property $pin name]
    if {![string match sky130_fd_sc_hd__sdf* $master] && ![string match sky130_fd_sc_hd__sedf* $master]} {
      miss "$label -to $name: $master is no scan flop"
      continue
    }
    if {$pin_name ne "D"} {
      miss "$label -to $name: $pin_name of a scan flop is not its functional data pin"
      continue
    }
    lassign [driving_port [get_pins -of_objects $cell -filter "name == SCE"]] source inverted
    if {$source ne "scan_en" || $inverted} {
      miss "$label -to $name: SCE is not scan_en through buffers"
      continue
    }
    set capture_clocks [register_clocks $cell]
    set shared [lmap clock $capture_clocks {expr {$clock in $launch_clocks ? $clock : [continue]}}]
    if {[llength $shared] > 0} {
      miss "$label -to $name: launch and capture share [join $shared ,]"
      continue
    }
    puts $report [format "ok   %-60s %-28s capture %s from %s" $name $master [join $capture_clocks ,] \
      [join $launch_clocks ,]]
    dict set scan_flops [get_full_name $cell] 1
  }
}
foreach item $unparsed {
  puts $report "UNPARSED $item"
  puts "UNPARSED $item"
}
close $report

set verdict [expr {$misses == 0 && [llength $unparsed] == 0 && [llength $exceptions] > 0 ? "pass" : "fail"}]
puts [format "hold exceptions: %s, %d commands, %d excepted pins on %d scan flops, %d launch pins, %d misses, %d unparsed" \
  $verdict [llength $exceptions] $checked_pins [dict size $scan_flops] [dict size $launch_pins] $misses [llength $unparsed]]
if {$verdict ne "pass"} {
  exit 1
}
