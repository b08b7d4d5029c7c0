# Read by every stage of the layout once the design is loaded, in place of the
# platform's wire values alone
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates follow the kit's slow extraction rules, which sign-off reads at the
# slow corner. With the platform's values alone the clk_core tree came out of
# extraction 0.4 to 0.6 ns later than the tree builder had planned, and over
# its 3.5 ns.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The router's repairs would also buffer resets and macro inputs against
# crosstalk, which no limit of ours asks for and which costs cells and tracks.
# The setting is kept in the database.
set_signoff_parts -noise_cures 0

# LPC_SETUP_REPAIR=failing limits setup repair to the cells of failing paths.
# Without it the repair resizes thousands of cells on paths that meet: 4,671
# cells and 10,176 um2 at lpc's global route with margin 1.7 ns.
if {[info exists ::env(LPC_SETUP_REPAIR)] && $::env(LPC_SETUP_REPAIR) eq "failing"
    && [info commands lpc_repair_timing_every_path] eq ""} {
  rename repair_timing lpc_repair_timing_every_path
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      lappend args -few_cells
    }
    puts "repair_timing $args"
    lpc_repair_timing_every_path {*}$args
  }
}
