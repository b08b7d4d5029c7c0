# Machair-LPC corrector, scan shift mode

# Clocks
# The tester runs every clock at 20 MHz from one source, so the five clocks are
# timed against each other and the shift mode has no crossings.
set shift_period 50.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_pix -period $shift_period [get_ports clk_pix]
create_clock -name clk_ifm -period $shift_period [get_ports clk_ifm]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
create_clock -name clk_xfer -period $shift_period [get_ports clk_xfer]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell can
# meet. Every net is held to 0.5 ns instead, the SRAMs' limit on their other pins.
set_max_transition 0.5 [current_design]

# Test controls
# Scan mode is on: clock gates are open and every reset comes from its pin.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is on: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Every port takes 20% of the period each way, against its own clock. The reset
# pins are driven by the tester with the clocks while shifting, so they are
# timed for recovery and removal like any other input.
set port_budget [expr {0.2 * $shift_period}]

# clk_core: east port, core reset
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {out_ready rst_core_n}]
set core_outputs [get_ports {out_data[*] out_valid out_line_start out_line_end out_frame_start out_interrupted out_line_index[*]}]
set_input_delay {*}$outside -max $port_budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $port_budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# clk_pix: west pixels, pixel reset
set outside [at_mean_arrival clk_pix]
set pix_inputs [get_ports {pix_* rst_pix_n}]
set_input_delay {*}$outside -max $port_budget $pix_inputs
set_input_delay {*}$outside -min 0.0 $pix_inputs

# clk_ifm: north interferometer, interferometer reset
set outside [at_mean_arrival clk_ifm]
set ifm_inputs [get_ports {ifm_* rst_ifm_n}]
set_input_delay {*}$outside -max $port_budget $ifm_inputs
set_input_delay {*}$outside -min 0.0 $ifm_inputs

# clk_reg: north register port, register reset
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$outside -max $port_budget $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max $port_budget $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# clk_xfer: pass-through, pass-through reset
set outside [at_mean_arrival clk_xfer]
set xfer_inputs [get_ports {xfer_in_data[*] xfer_in_ctrl[*] rst_xfer_n}]
set xfer_outputs [get_ports {xfer_out_data[*] xfer_out_ctrl[*]}]
set_input_delay {*}$outside -max $port_budget $xfer_inputs
set_input_delay {*}$outside -min 0.0 $xfer_inputs
set_output_delay {*}$outside -max $port_budget $xfer_outputs
set_output_delay {*}$outside -min 0.0 $xfer_outputs

# Scan ports. Chains 0 to 5 shift on clk_core, 6 on clk_pix, 7 on clk_ifm, 8 on
# clk_reg and 9 on clk_xfer. The enables count against clk_core.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_pix clk_ifm clk_reg clk_xfer}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $port_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $port_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]

# Functional data pins of the scan flops
# While shifting, scan_en selects SCD in every scan flop and D is never
# captured. Hold on D from another clock's registers only measures the gap
# between two clock trees, and the delay cells that would repair it cost setup
# in func. These paths alone leave the hold check. Ports, paths within one
# clock, SCD, reset pins, non-scan flops and the macros keep theirs. The
# launching registers are named by their clock pins, because -from a clock
# would also take the ports that are timed against it.
set shift_clocks {clk_core clk_pix clk_ifm clk_reg clk_xfer}
set scan_masters {ref_name =~ sky130_fd_sc_hd__sdf* || ref_name =~ sky130_fd_sc_hd__sedf*}
foreach capture $shift_clocks {
  set scan_flops [get_cells -quiet -of_objects [all_registers -clock [get_clocks $capture] -data_pins] -filter $scan_masters]
  set data_pins [get_pins -quiet -of_objects $scan_flops -filter {name == D}]
  set launch_pins [all_registers -clock [get_clocks [lsearch -all -inline -not -exact $shift_clocks $capture]] -clock_pins]

  # The synthesized netlist has no scan flops yet. An exception with an empty
  # list does nothing and stops the strict constraints check, so it is left out.
  if {[llength $data_pins] == 0 || [llength $launch_pins] == 0} {
    continue
  }
  # Hold from another clock's registers is not checked, because shift never captures D
  set_false_path -hold -from $launch_pins -to $data_pins
}
