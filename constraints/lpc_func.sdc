# Machair-LPC corrector, functional mode

# Clocks
set core_period 12.121
set pix_period 15.151
set ifm_period 50.0
set reg_period 40.0
set xfer_period 10.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_ifm -period $ifm_period [get_ports clk_ifm]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
create_clock -name clk_xfer -period $xfer_period [get_ports clk_xfer]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks clk_pix]
set_clock_uncertainty -setup [expr {0.03 * $ifm_period}] [get_clocks clk_ifm]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks clk_reg]
set_clock_uncertainty -setup [expr {0.03 * $xfer_period}] [get_clocks clk_xfer]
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
# Scan mode is off: clock gates follow their enables and resets pass the synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off: every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# clk_core: east port
set outside [at_mean_arrival clk_core]
set east_outputs [get_ports {out_data[*] out_valid out_line_start out_line_end out_frame_start out_interrupted out_line_index[*]}]
set_input_delay {*}$outside -max 6.0 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 5.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# clk_pix: west pixels. The front end forwards clk_pix with the pixels, so their
# budget counts from the clk_pix pin and not from the registers' mean arrival.
set_input_delay -clock clk_pix -max 7.0 [get_ports pix_*]
set_input_delay -clock clk_pix -min 0.0 [get_ports pix_*]

# clk_ifm: north interferometer
set outside [at_mean_arrival clk_ifm]
set_input_delay {*}$outside -max 20.0 [get_ports ifm_*]
set_input_delay {*}$outside -min 0.0 [get_ports ifm_*]

# clk_reg: north register port
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$outside -max 16.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 18.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# clk_xfer: pass-through, north in and south out
set outside [at_mean_arrival clk_xfer]
set xfer_inputs [get_ports {xfer_in_data[*] xfer_in_ctrl[*]}]
set xfer_outputs [get_ports {xfer_out_data[*] xfer_out_ctrl[*]}]
set_input_delay {*}$outside -max 5.0 $xfer_inputs
set_input_delay {*}$outside -min 0.0 $xfer_inputs
set_output_delay {*}$outside -max 4.5 $xfer_outputs
set_output_delay {*}$outside -min 0.0 $xfer_outputs

# Scan ports, 20% of the chain's period each way. Chains 0 to 5 shift on clk_core,
# 6 on clk_pix, 7 on clk_ifm, 8 on clk_reg and 9 on clk_xfer. The enables count
# against clk_core.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_pix clk_ifm clk_reg clk_xfer}
set chain_periods [list $core_period $core_period $core_period $core_period $core_period $core_period $pix_period $ifm_period $reg_period $xfer_period]
foreach clock $chain_clocks period $chain_periods chain {0 1 2 3 4 5 6 7 8 9} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.2 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.2 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]

# Resets
# Each reset pin is asserted asynchronously and reaches only its own
# synchronizer, whose output is timed for recovery and removal like any register.
# The bound keeps the pin close to that synchronizer, and removal at the first
# stages is meaningless because they resolve the release.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_core_n rst_pix_n rst_ifm_n rst_reg_n rst_xfer_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_ifm_n rst_reg_n rst_xfer_n}]

# Crossings
# The five clocks are unrelated. Every path between two of them ends in a
# synchronizer first stage, carries data that is held until a synchronized
# pointer, toggle or level has moved, or carries the geometry registers, which
# change only between scans. Each pair is bounded by one period of the faster
# clock, so that Gray pointer bits and a toggle with its held data never arrive a
# cycle apart, and has no hold check, which is meaningless between unrelated
# edges.

# Pixel FIFO write pointer (Gray), line-start toggle with its held record, and
# the pixel side's held-in-reset level, into the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# Pixel FIFO read pointer (Gray) and the core's reset acknowledge, back to clk_pix
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Sample FIFO write pointer (Gray) and held-in-reset level, into the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ifm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ifm] -to [get_clocks clk_core]

# Sample FIFO read pointer (Gray) and the core's reset acknowledge, back to clk_ifm
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ifm]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ifm]

# Settings and access toggles with held data, stop request, held-in-reset level,
# and the core soft reset into the core's reset synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Answer toggles with held read data, stopped level and held-in-reset level, back to clk_reg
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# LINE_PIXELS and FRAME_LINES into the pixel side's copy, which is loaded only at
# a frame start and held to the frame's end. The registers change only between
# scans, so they are still at that edge. Also the pixel soft reset into the pixel
# side's reset synchronizer.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]

# Pixel side in reset, a level into a clk_reg synchronizer
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# Interferometer soft reset into the clk_ifm reset synchronizer
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks clk_reg] -to [get_clocks clk_ifm]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_ifm]

# Interferometer side in reset, a level into a clk_reg synchronizer
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks clk_ifm] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_ifm] -to [get_clocks clk_reg]

# Pass-through soft reset into the clk_xfer reset synchronizer
set_max_delay -ignore_clock_latency $xfer_period -from [get_clocks clk_reg] -to [get_clocks clk_xfer]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_xfer]

# Pass-through in reset, a level into a clk_reg synchronizer
set_max_delay -ignore_clock_latency $xfer_period -from [get_clocks clk_xfer] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_xfer] -to [get_clocks clk_reg]
