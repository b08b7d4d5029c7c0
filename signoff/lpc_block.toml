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
        "u_reg_port.u_core.u_hold.hold", "u_reg_port.u_core.u_hold.echo"]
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
        "u_reg_port.access_data", "u_reg_port.access_select", "u_reg_port.u_core.answer_data"]
reason = "held data of the register port's toggle handshakes, taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_pix_intake.u_fifo.storage", "u_ifm_capture.u_fifo.storage",
        "u_pix_intake.u_capture.line_index_held", "u_pix_intake.u_capture.line_frame_held",
        "u_pix_intake.u_capture.line_frame_start_held"]
reason = "FIFO words read behind the synchronized write pointer, and the line-start data held with its toggle"

# LINE_PIXELS (control bits 262:252) and FRAME_LINES (251:240) into the pixel
# side's geometry copy. Bit 262 has no crossing, because the pixel side counts
# with LINE_PIXELS - 1 in 10 bits and synthesis drops that bit of its copy.
[[crossing]]
scheme = "static"
from = ["u_reg_port.control[261]", "u_reg_port.control[260]", "u_reg_port.control[259]", "u_reg_port.control[258]",
        "u_reg_port.control[257]", "u_reg_port.control[256]", "u_reg_port.control[255]", "u_reg_port.control[254]", "u_reg_port.control[253]",
        "u_reg_port.control[252]", "u_reg_port.control[251]", "u_reg_port.control[250]", "u_reg_port.control[249]", "u_reg_port.control[248]",
        "u_reg_port.control[247]", "u_reg_port.control[246]", "u_reg_port.control[245]", "u_reg_port.control[244]", "u_reg_port.control[243]",
        "u_reg_port.control[242]", "u_reg_port.control[241]", "u_reg_port.control[240]"]
reason = "The pixel side loads its own copy of LINE_PIXELS and FRAME_LINES only at a frame start, through a clock gate that the frame start enables, and counts the whole frame with that copy. The geometry may change only between scans (Integration notes, section Bring-up), so the registers are still at every frame start. The RTL does not enforce this for a reg reset, which returns the registers to their reset values asynchronously and can meet a frame start at the pins. That frame may then take a mix of old and new values, so some of its lines can be cut, flagged or missing, and the core gives up the rest of the frame once the RUN = 0 that the reset brings reaches it."
