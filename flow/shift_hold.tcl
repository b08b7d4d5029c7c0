# Hold in scan shift, repaired on the global routes once the functional repairs
# are done. Shift times the five clocks against each other, the scan chains, and
# the reset pins as inputs, so it has hold checks that the functional
# constraints leave out. A path from one clock's registers into another clock's
# functional D pin is not checked in shift, since D is never captured there.
# Both modes are loaded, so that the hold cells keep the functional setup slack.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)

# The functional mode as the flow wrote it, then shift at each corner. The
# shift constraints are read last, once the wires of every scene are estimated,
# because their port budgets follow the trees.
set ::clock_tree_built 1
read_sdc -mode func $::env(RESULTS_DIR)/5_1_grt.sdc
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
estimate_parasitics -global_routing
read_sdc -mode shift $::env(LPC_SHIFT_SDC)

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] tie_padding.tcl]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] antenna.tcl]
write_db $::env(RESULTS_DIR)/5_1_grt.odb
