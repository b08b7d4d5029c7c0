# Machair-LPC corrector, 5-tap derivative (lpc5), sign-off limits from the specification

kind = "block"
kit = "sky130hd"
cells = 86000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.3636]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 15.151
uncertainty_ns = [0.05, 0.4545]

[[timing.clock]]
name = "clk_ifm"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_xfer"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# West pixels, timed from the forwarded clk_pix at its pin
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 7.0]
against = "pin"

# North interferometer
[[timing.port]]
name = "ifm_*"
modes = ["func"]
input_ns = [0.0, 20.0]

# North register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

# East corrected pixels and ready
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.5]

# Pass-through, north in and south out
[[timing.port]]
name = "xfer_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

# Scan ports, and every port while shifting
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Throughput: a 1,024-pixel line in at most 1,100 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 1100

# Outline: 1.4 times taller than wide at 45% utilization with the ten macros
# counted, near 2,300 x 3,220 um. The ceiling holds a standard-cell area up to
# about 0.756 mm2, 20% over the estimate of 0.63 mm2
[[goal]]
figure = "die_area_um2"
max = 7670000
