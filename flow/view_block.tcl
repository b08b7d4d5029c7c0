# Abstract of the routed block and each mode's constraints as the timer reads
# them with the trees built: LPC_ODB, LPC_LIBS, LPC_SPEF, LPC_SDC, LPC_MODE, LPC_OUT
# and, for the abstract, LPC_LEF
foreach lib $::env(LPC_LIBS) {
  read_liberty $lib
}
read_db $::env(LPC_ODB)
read_spef $::env(LPC_SPEF)

# Port budgets in the written file refer to the register at each tree's mean
# arrival, so it needs no helper at the level above
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)
write_sdc $::env(LPC_OUT)/lpc_$::env(LPC_MODE).sdc

if {[info exists ::env(LPC_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LPC_LEF)
}
