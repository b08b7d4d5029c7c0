# Slew, load and routed length of named nets on an extracted layout at one
# corner: LPC_ODB, LPC_LIBS, LPC_RCX, LPC_SDC, LPC_NETS, LPC_LIMIT, LPC_REPORT.
# Fails when a net's worst slew is over the limit.
foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LPC_RCX)
set spef [file rootname $::env(LPC_REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(LPC_LIMIT)
set report [open $::env(LPC_REPORT) w]
puts $report [format "%-34s %-30s %5s %9s %9s %9s" net driver loads length_um load_ff slew_ns]
set misses 0
foreach name $::env(LPC_NETS) {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "net slew: no net $name"
  }
  set driver ""
  set loads 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver "$pin_name [[[$iterm getInst] getMaster] getName]"
      regsub {sky130_fd_sc_hd__} $driver {} driver
    } else {
      incr loads
    }
    set slew [get_property [get_pins [list $pin_name]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  set wire [$net getWire]
  set length [expr {$wire == "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  with_output_to_variable net_report {report_net -digits 5 [list $name]}
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $net_report -> cap_low cap]} {
    error "net slew: no capacitance for $name"
  }
  set cap [expr {$cap * 1e3}]
  puts $report [format "%-34s %-30s %5d %9.1f %9.2f %9.3f" $name $driver $loads $length $cap $worst]
  if {$worst > $limit} {
    incr misses
  }
}
puts $report "net slew: [llength $::env(LPC_NETS)] nets, worst slew over $limit ns on $misses"
close $report
puts "net slew: [llength $::env(LPC_NETS)] nets, over $limit ns: $misses"
if {$misses > 0} {
  exit 1
}
