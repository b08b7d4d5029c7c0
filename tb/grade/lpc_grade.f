--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/lpc_pkg.sv
rtl/lpc_sync.sv
rtl/lpc_reset_sync.sv
rtl/lpc_clock_gate.sv
rtl/lpc_toggle_hold.sv
rtl/lpc_toggle_receive.sv
rtl/lpc_timebase.sv
rtl/lpc_core_stop.sv
rtl/lpc_pix_fifo.sv
rtl/lpc_ifm_capture.sv
rtl/lpc_pix_capture.sv
rtl/lpc_line_stamp.sv
rtl/lpc_line_writer.sv
rtl/lpc_pix_intake.sv
rtl/lpc_filter_multiplier.sv
rtl/lpc_filter_sequencer.sv
rtl/lpc_line_filter.sv
rtl/lpc_reg_core.sv
rtl/lpc_reg_port.sv
rtl/lpc_line_bank.sv
rtl/lpc_coef_ram.sv
rtl/lpc_read_mac.sv
rtl/lpc_column_buffer.sv
rtl/lpc_read_line_select.sv
rtl/lpc_read_scheduler.sv
rtl/lpc_predictor.sv
rtl/lpc_bank_ring.sv
rtl/lpc_coef_table.sv
rtl/lpc_resampler.sv
rtl/lpc_out_stage.sv
rtl/lpc_read_path.sv
rtl/lpc_xfer_stage.sv
rtl/lpc_xfer_pipe.sv
rtl/lpc.sv
model/lpc_model_pkg.sv
tb/lpc_tb_pkg.sv
tb/grade/lpc_grade_tb.sv
