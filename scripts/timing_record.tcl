# Timing figures of the routed block that the sign-off does not break down, one
# corner and mode a run (LPC_ODB, LPC_LIBS, LPC_SPEF, LPC_SDC, LPC_CORNER,
# LPC_MODE, LPC_OUT)

foreach name {LPC_ODB LPC_LIBS LPC_SPEF LPC_SDC LPC_CORNER LPC_MODE LPC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(LPC_CORNER)
set mode $::env(LPC_MODE)

foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
read_spef $::env(LPC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)

file mkdir $::env(LPC_OUT)
set report_name [file join $::env(LPC_OUT) timing_record_${corner}_$mode.txt]
set report [open $report_name.new w]
set paths_report [file join $::env(LPC_OUT) timing_record_${corner}_$mode.paths]
set clocks {clk_core clk_pix clk_ifm clk_reg clk_xfer}
set domains {core pix ifm reg xfer}
set rows {}

proc row {section text} {
  global report rows
  puts $report [format "%-8s %s" $section $text]
  dict incr rows $section
}

proc name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# Worst path of a search, as slack, start and end, or "-" where nothing is timed
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} {
    return [list - - -]
  }
  return [list [format %.3f [lindex $best 0]] [lindex $best 1] [lindex $best 2]]
}

# Every clock of the specification must be defined and reach registers, so
# that a constraints file of another design or mode stops the run here.
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "$clock is not defined by $::env(LPC_SDC)"
  }
  if {[llength [all_registers -clock $clock -clock_pins]] == 0} {
    error "$clock reaches no register"
  }
}

# Parasitics: a driver without parasitics is allowed only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood"
}
set loaded_unannotated 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pin_name]
  }
  if {[llength $pin] == 0} {
    error "unannotated driver $pin_name not found in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded_unannotated
  }
}
if {$partial > 0 || $loaded_unannotated > 0} {
  error "$loaded_unannotated loaded and $partial partial drivers have no parasitics from $::env(LPC_SPEF)"
}
row input "corner $corner mode $mode sdc $::env(LPC_SDC) spef $::env(LPC_SPEF)"
row input "unannotated drivers $unannotated, all without load"

# Slack by clock group
foreach group [concat $clocks asynchronous] {
  lassign [worst -path_group $group -path_delay max] setup setup_from setup_to
  lassign [worst -path_group $group -path_delay min] hold hold_from hold_to
  row group [format "%-12s setup %9s %s -> %s" $group $setup $setup_from $setup_to]
  row group [format "%-12s hold  %9s %s -> %s" $group $hold $hold_from $hold_to]
}

# Port budgets by interface
set interfaces {
  pix_in    in  {pix_data[*] pix_valid pix_line_start pix_frame_start}
  ifm_in    in  {ifm_x[*] ifm_y[*] ifm_valid}
  reg_in    in  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_out   out {reg_ack reg_error reg_rdata[*]}
  east_in   in  {out_ready}
  east_out  out {out_data[*] out_valid out_line_start out_line_end out_frame_start out_interrupted out_line_index[*]}
  xfer_in   in  {xfer_in_data[*] xfer_in_ctrl[*]}
  xfer_out  out {xfer_out_data[*] xfer_out_ctrl[*]}
  scan_in   in  {scan_in[*]}
  scan_out  out {scan_out[*]}
  scan_ctl  in  {scan_en scan_mode}
  reset_in  in  {rst_core_n rst_pix_n rst_ifm_n rst_reg_n rst_xfer_n}
}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "interface $interface matches no port"
  }
  if {$direction eq "in"} {
    set side -from
  } else {
    set side -to
  }
  lassign [worst $side $ports -path_delay max] setup setup_from setup_to
  lassign [worst $side $ports -path_delay min] hold hold_from hold_to
  row port [format "%-9s %4d ports  setup %9s %s -> %s" $interface [llength $ports] $setup $setup_from $setup_to]
  row port [format "%-9s %4d ports  hold  %9s %s -> %s" $interface [llength $ports] $hold $hold_from $hold_to]
}

# Clock gates, setup and hold at their enable pins
set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates] == 0} {
  error "no clock gate found"
}
set enable_pins [get_pins -of_objects $gates -filter "name == GATE"]
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "name == GATE"]
  set gate_clocks [lmap clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks] {get_name $clock}]
  lassign [worst -to $enable -path_delay max] setup setup_from
  lassign [worst -to $enable -path_delay min] hold hold_from
  if {$setup eq "-" || $hold eq "-"} {
    error "[get_full_name $enable] carries no setup or no hold check"
  }
  row gate [format "%-46s %-9s setup %9s from %s, hold %9s from %s" [get_full_name $gate] [join $gate_clocks ,] \
    $setup $setup_from $hold $hold_from]
}

# Reset trees

# Walk a synchronizer's output through buffers and inverters, and through the
# scan bypass mux behind it, to the pins that it clears. A pin's level is the
# number of buffers and inverters between the synchronizer and the pin, so the
# mux does not count. Tree cells are those on the way to a cleared pin, which
# leaves out the repeaters of a scan chain that leaves the synchronizer.
proc reset_tree {root_pin} {
  set clear_pins {}
  set levels {}
  set other_pins {}
  set tree_cells {}
  set queue [list [list [get_nets -of_objects $root_pin] 0 {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level path
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin name]
      if {$port in {RESET_B SET_B}} {
        lappend clear_pins $pin
        lappend levels $level
        foreach tree_cell $path {
          dict set tree_cells [get_full_name $tree_cell] $tree_cell
        }
        continue
      }
      if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        set next_level [expr {$level + 1}]
      } elseif {[string match *__mux2* $master] && $port in {A0 A1}} {
        set next_level $level
      } else {
        lappend other_pins $pin
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [list [get_nets -quiet -of_objects $output] $next_level [concat $path [list $cell]]]
      }
    }
  }
  return [list $clear_pins $levels $other_pins [dict values $tree_cells]]
}

# Buffer names tell which step put them in: the tree builder (clkbuf_), the
# reset trees (reset_DOMAIN_tree_), the repairs (rebuffer, load_slew,
# max_length, split, wire), hold repair (hold) and antenna repair (antbuf).
# Cells named by synthesis count as synthesis.
proc buffer_kinds {cells} {
  set kinds {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {![regexp {^([A-Za-z_]+?)_?[0-9]+$} [file tail $cell_name] -> kind]} {
      set kind other
    }
    if {[string match clkbuf_* $cell_name]} {
      set kind clkbuf
    }
    if {[string match reset_*_tree_* $cell_name]} {
      set kind reset_tree
    }
    if {[string match _* $cell_name]} {
      set kind synthesis
    }
    dict incr kinds $kind
  }
  set text {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend text "$kind [dict get $kinds $kind]"
  }
  return [join $text ", "]
}

# The synchronizer's stages are its two flops (a tie cell shares the name).
proc flops {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match *__*df* [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

foreach domain $domains {
  set stage0 [flops "u_reset_$domain.stage\[0\]*"]
  set stage1 [flops "u_reset_$domain.stage\[1\]*"]
  set sync_cells [concat $stage0 $stage1]
  if {[llength $stage0] != 1 || [llength $stage1] != 1} {
    error "reset synchronizer u_reset_$domain not found"
  }
  lassign [reset_tree [get_pins -of_objects $stage1 -filter "name == Q"]] clear_pins levels other_pins tree_cells
  if {[llength $clear_pins] == 0} {
    error "u_reset_$domain clears nothing"
  }
  set clocks_cleared {}
  foreach pin $clear_pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        dict incr clocks_cleared [get_name $clock]
      }
    }
  }
  set other_names [lsort -unique [lmap pin $other_pins {get_property $pin name}]]
  row reset [format "%-5s fanout %5d clear pins, %d other loads (%s), clocks %s" $domain [llength $clear_pins] \
    [llength $other_pins] [join $other_names ,] [join [lmap {clock count} $clocks_cleared {string cat $clock " " $count}] ", "]]
  row reset [format "%-5s tree %d cells, %d levels, shortest %d: %s" $domain [llength $tree_cells] \
    [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::min {*}$levels] [buffer_kinds $tree_cells]]

  # Every cleared pin must carry a recovery and a removal check.
  set recovery_paths [find_timing_paths -to $clear_pins -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  set removal_paths [find_timing_paths -to $clear_pins -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  lassign [worst -to $clear_pins -path_delay max] recovery recovery_from recovery_to
  lassign [worst -to $clear_pins -path_delay min] removal removal_from removal_to
  row reset [format "%-5s recovery %9s on %d of %d pins, %s -> %s" $domain $recovery [llength $recovery_paths] \
    [llength $clear_pins] $recovery_from $recovery_to]
  row reset [format "%-5s removal  %9s on %d of %d pins, %s -> %s" $domain $removal [llength $removal_paths] \
    [llength $clear_pins] $removal_from $removal_to]

  # The synchronizer's own clear, from the pin and from the soft reset
  set sync_pins [get_pins -of_objects $sync_cells -filter "name == RESET_B"]
  set sources [lsort -unique [lmap pin [get_fanin -to $sync_pins -startpoints_only -flat] {get_full_name $pin}]]
  lassign [worst -to $sync_pins -path_delay max] sync_recovery sync_from sync_to
  lassign [worst -to $sync_pins -path_delay min] sync_removal sync_removal_from sync_removal_to
  row reset [format "%-5s synchronizer recovery %9s %s -> %s, removal %s, sources %s" $domain $sync_recovery $sync_from \
    $sync_to $sync_removal [join $sources " "]]

  # Soft reset from the register port, a crossing bounded by the constraints
  foreach source $sources {
    if {[llength [get_ports -quiet $source]] > 0} {
      continue
    }
    lassign [worst -from [get_pins $source] -to $sync_pins -path_delay max] soft soft_from soft_to
    row reset [format "%-5s soft reset recovery %9s %s -> %s" $domain $soft $soft_from $soft_to]
  }
}

# Paths behind the worst slack
proc path_summary {path} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  set largest {0 -}
  set stages 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      incr stages
      set delay [expr {$arrival - $previous}]
      set cell [get_cells -of_objects $pin]
      if {$delay > [lindex $largest 0]} {
        set largest [list $delay "[get_full_name $cell] ([get_property $cell ref_name])"]
      }
    }
    set previous $arrival
  }
  set launch [get_property [lindex $points 0] arrival]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture_name [get_full_name $capture_pin]
  } else {
    set capture_name -
  }
  return [format "slack %7.3f arrival %7.3f launch %7.3f stages %2d largest %.3f %s | %s -> %s (capture %s)" \
    [get_property $path slack] [get_property $path arrival] $launch $stages [lindex $largest 0] [lindex $largest 1] \
    [get_full_name $start_pin] [name [get_property $path endpoint]] $capture_name]
}

foreach group [concat $clocks asynchronous] {
  foreach delay {max min} check {setup hold} {
    set count [expr {$group eq "clk_core" ? 5 : 1}]
    set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count $count -endpoint_path_count 1]
    foreach path $paths {
      row path "[format %-12s $group] $check [path_summary $path]"
    }
  }
}
sta::redirect_file_begin $paths_report.new
report_checks -path_group clk_core -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3 -fields {slew cap fanout}
report_checks -to $enable_pins -path_delay max -endpoint_path_count 1 -digits 3
report_checks -to $enable_pins -path_delay min -endpoint_path_count 1 -digits 3
sta::redirect_file_end

# Clock arrival at the sinks. The clock rises at 0, so the earlier of the rise
# and fall arrival is the active edge's latency, as in the clock-tree report.
proc arrival {pin edge} {
  set rise [get_property $pin arrival_${edge}_rise]
  set fall [get_property $pin arrival_${edge}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {min($rise, $fall)}]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [format %.3f [expr {$sum / [llength $values]}]] \
    [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
}

proc clock_rows {derates} {
  global clocks
  foreach clock $clocks {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros [arrival $pin max]
      } else {
        lappend registers [arrival $pin max]
      }
    }
    lassign [statistics $registers] register_count register_mean register_min register_max
    lassign [statistics $macros] macro_count macro_mean macro_min macro_max
    lassign [statistics [concat $registers $macros]] all_count all_mean all_min all_max
    row clock [format "%-8s %-9s registers %5d mean %s min %s max %s | macros %2d mean %s min %s max %s | all max %s skew %.3f" \
      $derates $clock $register_count $register_mean $register_min $register_max $macro_count $macro_mean $macro_min \
      $macro_max $all_max [expr {$all_max - $all_min}]]
  }
}

clock_rows derated
unset_timing_derate
clock_rows nominal

close $report

# Each section must have its rows, or the report is incomplete.
set expected [dict create input 2 group 12 port 24 gate 1 reset 20 path 16 clock 10]
dict for {section count} $expected {
  if {![dict exists $rows $section] || [dict get $rows $section] < $count} {
    error "section $section has [expr {[dict exists $rows $section] ? [dict get $rows $section] : 0}] rows, expected $count"
  }
}
file rename -force $report_name.new $report_name
file rename -force $paths_report.new $paths_report
puts "timing record written to $report_name"
