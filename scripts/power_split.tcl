# Register power split into clock pin and the rest, at the sign-off's workload
# activity (LPC_ODB, LPC_LIBS, LPC_SPEF, LPC_ACTIVITY, LPC_OUT)

foreach name {LPC_ODB LPC_LIBS LPC_SPEF LPC_ACTIVITY LPC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
read_spef $::env(LPC_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Drivers and loads as the functional constraints give them. No clock is
# defined, as in the sign-off's power run, so every slew comes from the tree.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Activity of every pin, in transitions per second and duty, read as data
set activity_file [open $::env(LPC_ACTIVITY)]
set entries 0
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr entries
  }
}
close $activity_file
if {$entries == 0} {
  error "no activity in $::env(LPC_ACTIVITY)"
}

proc plain_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# The session counts density per ns
proc apply {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

set applied 0
foreach port [get_ports *] {
  set name [plain_name $port]
  if {[info exists activity($name)]} {
    set_power_activity -input_ports $port -density [expr {[lindex $activity($name) 0] * 1e-9}] \
      -duty [lindex $activity($name) 1]
    incr applied
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [plain_name $pin]
  if {[info exists activity($name)]} {
    apply $pin {*}$activity($name)
    incr applied
  }
}
puts "activity: $applied of $entries entries applied"
if {$applied < 0.95 * $entries} {
  error "only $applied of $entries activity entries match the layout"
}

# Full activity: every standard cell, so that the sign-off's table can be matched
file mkdir $::env(LPC_OUT)
set scene [sta::cmd_scene]
set table [open [file join $::env(LPC_OUT) cells.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match *fill* $cell] || [string match *tapvpwrvgnd* $cell]} {
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# Clock pin only: every other pin of every flop stops, so what is left of a
# flop's internal power is spent by its clock pin. Duty is kept, so leakage
# does not move.
set registers {}
foreach register [all_registers -edge_triggered -cells] {
  if {[string match sky130_fd_sc_hd__* [get_property $register ref_name]]} {
    lappend registers $register
  }
}
set stopped 0
foreach register $registers {
  set clocked 0
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      incr clocked
      continue
    }
    set name [plain_name $pin]
    if {![info exists activity($name)]} {
      continue
    }
    apply $pin 0 [lindex $activity($name) 1]
    incr stopped
  }
  if {$clocked != 1} {
    error "[get_full_name $register] has no CLK pin"
  }
}
puts "clock pin run: $stopped register pins stopped on [llength $registers] registers"

set table [open [file join $::env(LPC_OUT) registers.tsv] w]
puts $table "instance\tcell\tclock_pin_w\tclock_slew_rise_ns\tclock_slew_fall_ns"
foreach register $registers {
  set power [sta::instance_power $register $scene]
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set slews [list [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_max_fall]]
  puts $table [join [list [string map {\\ {}} [get_full_name $register]] [get_property $register ref_name] [lindex $power 0] {*}$slews] \t]
}
close $table
puts "registers: [llength $registers]"
