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
rtl/lpc_pix_fifo.sv
rtl/lpc_ifm_capture.sv
rtl/lpc_pix_capture.sv
rtl/lpc_line_stamp.sv
rtl/lpc_line_writer.sv
rtl/lpc_pix_intake.sv
tb/unit/lpc_pix_intake_tb.sv
