# Constraints again, now that the trees are built: port budgets count from each
# tree's mean arrival and every clock is propagated
set ::clock_tree_built 1
source $::env(LPC_FUNC_SDC)
source [file join [file dirname [info script]] flow_sdc.tcl]

estimate_parasitics -placement

# Reset trees, built ahead of the repairs below so that repair_design does not
# buffer nets that are about to be rebuilt. The trees are dont_touch from here on.
source [file join [file dirname [info script]] reset_trees.tcl]

# The repairs leave the nets of a port under case analysis alone, and scan_mode
# reaches the clock gates and reset muxes across the die, at 0.79 ns of slew
# against the 0.5 ns limit. Its tree is buffered here with the case freed, with
# a third of the limit in hand, since the estimate read 0.2 ns low on its long
# wires.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 35 -max_wire_length 400
set_case_analysis 0 [get_ports scan_mode]

# Setup and hold at both corners, hold with HOLD_SLACK_MARGIN in hand
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
