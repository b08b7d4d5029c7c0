# Machair-LPC corrector: the sign-off settings that both grades share. Each
# grade's own file (lpc.toml, lpc100.toml) gives its design description, its
# modes' constraints and its build folder.

# Run-time copies of the kit's abstracts with a gate area on every input pin, so
# that the antenna check and repair see the wires into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement"

[power]
workload = "test=workload"

# The SRAMs' Liberty limits slew on address and mask pins to 0.04 ns, which no
# cell of the kit can drive; the SDC holds these nets to 0.5 ns like every other.
[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the macros' 0.04 ns pin slew limit lies below every cell's reach"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_stop.stopped", "u_reg_port.stop_request",
        "u_ifm_capture.u_fifo.read_ack", "u_ifm_capture.u_fifo.read_gray",
        "u_ifm_capture.u_fifo.write_gray", "u_ifm_capture.u_fifo.write_held",
        "u_pix_intake.u_fifo.read_ack", "u_pix_intake.u_fifo.read_gray",
        "u_pix_intake.u_fifo.write_gray", "u_pix_intake.u_fifo.write_held",
        "u_pix_intake.u_capture.line_toggle", "u_pix_intake.u_capture.end_pending",
        "u_reg_port.access_toggle", "u_reg_port.settings_toggle",
        "u_reg_port.u_core.answer_toggle", "u_reg_port.u_core.settings_ack_toggle",
        "u_reg_port.u_hold.hold", "u_reg_port.u_hold.echo",
        "u_reg_port.u_core.u_hold.hold", "u_reg_port.u_core.u_hold.echo",
        "u_reg_port.geometry_toggle", "u_pix_intake.geometry_ack",
        "u_reg_port.u_geometry_hold.hold", "u_reg_port.u_geometry_hold.echo",
        "u_pix_intake.u_geometry_hold.hold", "u_pix_intake.u_geometry_hold.echo"]
reason = "Gray FIFO pointers, handshake toggles, held-in-reset levels and the pending frame end, each through its own lpc_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_pix_n", "rst_ifm_n", "rst_reg_n", "rst_xfer_n"]
reason = "reset pins, asserted asynchronously and released through each domain's lpc_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reg_port.soft_reset", "u_pix_intake.u_fifo.read_held", "u_ifm_capture.u_fifo.read_held",
        "u_reset_pix.stage[1]", "u_reset_ifm.stage[1]", "u_reset_xfer.stage[1]"]
reason = "soft resets into the other domains' reset synchronizers, and each domain's reset level to the register port and the FIFOs' far sides"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.settings_sent", "u_reg_port.access_index", "u_reg_port.access_write",
        "u_reg_port.access_data", "u_reg_port.access_select", "u_reg_port.u_core.answer_data",
        "u_reg_port.held_line_pixels", "u_reg_port.held_frame_lines"]
reason = "held data of the register port's toggle handshakes, taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_pix_intake.u_fifo.storage", "u_ifm_capture.u_fifo.storage",
        "u_pix_intake.u_capture.line_index_held", "u_pix_intake.u_capture.line_frame_held",
        "u_pix_intake.u_capture.line_frame_start_held"]
reason = "FIFO words read behind the synchronized write pointer, and the line-start data held with its toggle"
