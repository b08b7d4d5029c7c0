# Worst setup slack of clk_core by path class, on a placed layout (parasitics
# estimated) or a routed one (LPC_SPEF). LPC_ODB, LPC_LIBS, LPC_SDC, LPC_REPORT;
# LPC_SPEF and LPC_PROPAGATED optional.

foreach name {LPC_ODB LPC_LIBS LPC_SDC LPC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
set routed [expr {[info exists ::env(LPC_SPEF)] && $::env(LPC_SPEF) ne ""}]
if {$routed || [info exists ::env(LPC_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LPC_SDC)
if {$routed} {
  read_spef $::env(LPC_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

proc pins_of {cell_pattern pin_pattern} {
  set cells [get_cells -quiet $cell_pattern]
  if {[llength $cells] == 0} {
    error "no cells match $cell_pattern"
  }
  set pins [get_pins -quiet -of_objects $cells -filter "name =~ $pin_pattern"]
  if {[llength $pins] == 0} {
    error "no pins $pin_pattern on $cell_pattern"
  }
  return $pins
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "nothing timed for $args"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set core_regs [all_registers -clock clk_core]
set gates [get_cells -quiet -filter "ref_name =~ *clkp*" *]
set classes [list \
  "coefficient macro read" [list -through [pins_of *u_coef_table*u_sram dout1*]] \
  "bank macro read" [list -through [pins_of *u_bank_ring*u_sram dout1*]] \
  "filter multiplier" [list -to [get_cells u_line_filter.u_multiplier*]] \
  "filter, other" [list -to [get_cells u_line_filter.*]] \
  "vertical MAC" [list -to [get_cells u_read_path.u_resampler.g_lane*]] \
  "horizontal MAC" [list -to [get_cells u_read_path.u_resampler.u_horizontal.*]] \
  "predictor" [list -to [get_cells u_read_path.u_predictor.*]] \
  "east out" [list -to [get_ports out_*]] \
  "east in, out_ready" [list -from [get_ports out_ready]] \
  "clock-gate enables" [list -to [get_pins -of_objects $gates -filter "name == GATE"]] \
  "crossings into clk_core" [list -from [get_clocks {clk_pix clk_ifm clk_reg}] -to [get_clocks clk_core]] \
  "crossings from clk_core" [list -from [get_clocks clk_core] -to [get_clocks {clk_pix clk_ifm clk_reg}]] \
  "core recovery" [list -path_group asynchronous -to [get_clocks clk_core]] \
  "all clk_core" [list -path_group clk_core] \
]

set report [open $::env(LPC_REPORT) w]
puts $report [format "%-26s %9s  %s" class "slack" "endpoint (startpoint)"]
foreach {name arguments} $classes {
  lassign [worst {*}$arguments] slack from to
  puts $report [format "%-26s %9.3f  %s (%s)" $name $slack $to $from]
}
close $report
