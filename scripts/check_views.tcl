# Reads the block's hand-off views as the level above will, one corner a session:
# LPC_TECH_LEF, LPC_LEF, LPC_LIB, LPC_CORNER, LPC_WORK, LPC_REPORT
read_lef $::env(LPC_TECH_LEF)
read_lef $::env(LPC_LEF)
read_liberty $::env(LPC_LIB)

set corner $::env(LPC_CORNER)
set master [[ord::get_db] findMaster lpc]
if {$master == "NULL"} {
  error "check_views.tcl: the LEF has no macro lpc"
}

# LEF pins against the timing model's pins, bit by bit
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lef_pins [$term getName]
}
set lib_cell [get_lib_cells lpc_$corner/lpc]
if {$lib_cell == ""} {
  error "check_views.tcl: the Liberty view has no cell lpc"
}
set lib_pins [lmap port [get_lib_pins -of_objects $lib_cell] {get_property $port name}]
set only_lef [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set only_lib [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
if {[llength $only_lef] || [llength $only_lib]} {
  error "check_views.tcl: $corner pins differ, LEF only: [lrange $only_lef 0 9], Liberty only: [lrange $only_lib 0 9]"
}

# Top of one instance, every bus and pin brought out to a port of its name
set widths [dict create]
set directions [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set base [$term getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} [$term getName] -> base bit
  dict set directions $base [string tolower [$term getIoType]]
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
    dict set widths $base [expr {$bit + 1}]
  }
}
set ports {}
set connections {}
dict for {base width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports "  [dict get $directions $base] $range$base"
  lappend connections "    .$base ($base)"
}
set netlist $::env(LPC_WORK)/views_top_$corner.v
set file [open $netlist w]
puts $file "module views_top (\n[join $ports ",\n"]\n);\n  lpc u_lpc (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog $netlist
link_design views_top

create_clock -name clk_core -period 12.121 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports out_ready]
set_output_delay 0 -clock clk_core [get_ports {out_valid out_data*}]
set path [find_timing_paths -from [get_clocks clk_core] -to [get_ports out_valid] -path_delay max]
if {$path == ""} {
  error "check_views.tcl: no clk_core path to out_valid in the $corner view"
}
set arrival [get_property $path arrival]
set hold [find_timing_paths -from [get_clocks clk_core] -to [get_ports out_valid] -path_delay min]
set early [get_property $hold arrival]

set report [open $::env(LPC_REPORT) a]
puts $report [format "%-13s %5d %9.3f %9.3f" $corner [llength $lef_pins] $arrival $early]
close $report
