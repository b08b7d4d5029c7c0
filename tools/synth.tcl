# gatesyn script for lpc; tools.mk passes the options as -name value pairs
array set option $argv
file mkdir $option(-out)

set_thread_count $option(-threads)

# Libraries: the slow corner first, since it sets the units, then the SRAM views
foreach lib $option(-lib) {
  read_liberty $lib
}
foreach lef $option(-lef) {
  read_lef $lef
}
set_dont_use $option(-dont_use)

# The level's RTL defines (taps and ID code) from its design description
set defines {}
if {[info exists option(-define)]} {
  foreach define $option(-define) {
    lappend defines -define $define
  }
}
read_rtl -top lpc {*}$defines {*}$option(-rtl)

# Units kept apart, only for counting cells by unit
if {[info exists option(-keep)]} {
  set_keep_hierarchy {*}$option(-keep)
}

# Registers stay as the RTL names them, never merged or complemented, so that
# sign-off's register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $option(-sdc)

synthesize -effort high -stages $option(-out)/stages

write_netlist $option(-out)/lpc.v
report_results > $option(-out)/results.rpt
report_checks -path_count 20 -group_path_count 5 > $option(-out)/paths.rpt
report_cell_usage -flat > $option(-out)/cells.rpt
report_design_area > $option(-out)/area.rpt
