=====================
Ports and registers
=====================

This is what the corrector shows at its pins and in its register map. The rules
behind the behaviour (formats, filter, flagging, resets, crossing rule) are in the
specification. Every input is driven by sky130_fd_sc_hd__buf_4 and every output
carries 20 fF.

Every level has the same ports, pin order and register map: ``lpc``, ``lpc100``
and the 5-tap ``lpc5``. At the pins the levels differ only in the clk_core
frequency. In the register map they differ in the value of ID, in the coefficient
macros that COEF_INDEX can address, and in the answer to a COEF_DATA write to a
macro that the level does not have (section Writes to a missing macro).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Meaning
   * - clk_core
     - in
     -
     - main clock, 82.5 MHz (``lpc`` and ``lpc5``) or 100 MHz (``lpc100``), never
       stopped outside the block
   * - rst_core_n
     - in
     - async
     - core reset, active low
   * - clk_pix
     - in
     -
     - forwarded pixel clock, up to 66 MHz, stops between scans
   * - rst_pix_n
     - in
     - async
     - pixel-side reset
   * - pix_data[15:0]
     - in
     - clk_pix
     - pixel
   * - pix_valid
     - in
     - clk_pix
     - a pixel is transferred on this edge
   * - pix_line_start
     - in
     - clk_pix
     - first pixel of a line, with pix_valid
   * - pix_frame_start
     - in
     - clk_pix
     - first pixel of a frame, with pix_line_start
   * - clk_ifm
     - in
     -
     - interferometer clock, 20 MHz, stops on beam loss
   * - rst_ifm_n
     - in
     - async
     - interferometer-side reset
   * - ifm_x[31:0], ifm_y[31:0]
     - in
     - clk_ifm
     - stage position, s32 with 16 fraction bits
   * - ifm_valid
     - in
     - clk_ifm
     - a sample is transferred on this edge
   * - clk_reg
     - in
     -
     - control processor clock, 25 MHz, never stopped
   * - rst_reg_n
     - in
     - async
     - register-port reset
   * - reg_req
     - in
     - clk_reg
     - one-cycle request
   * - reg_write
     - in
     - clk_reg
     - 1 for a write, with reg_req
   * - reg_addr[7:0]
     - in
     - clk_reg
     - register address, with reg_req
   * - reg_wdata[31:0]
     - in
     - clk_reg
     - write data, with reg_req
   * - reg_ack
     - out
     - clk_reg
     - one-cycle answer
   * - reg_error
     - out
     - clk_reg
     - the access was refused, with reg_ack, else 0
   * - reg_rdata[31:0]
     - out
     - clk_reg
     - read data with reg_ack, else 0
   * - out_data[15:0]
     - out
     - clk_core
     - corrected pixel
   * - out_valid
     - out
     - clk_core
     - a pixel is offered; held with its data until taken
   * - out_ready
     - in
     - clk_core
     - the defect detector takes the pixel on this edge
   * - out_line_start
     - out
     - clk_core
     - first pixel of an output line
   * - out_line_end
     - out
     - clk_core
     - last pixel of an output line
   * - out_frame_start
     - out
     - clk_core
     - first pixel of the first line produced in a frame
   * - out_interrupted
     - out
     - clk_core
     - the line depends on lost information; on every pixel of the line
   * - out_line_index[11:0]
     - out
     - clk_core
     - index of the line within its frame; on every pixel of the line
   * - clk_xfer
     - in
     -
     - statistics clock, 100 MHz
   * - rst_xfer_n
     - in
     - async
     - pass-through reset
   * - xfer_in_data[127:0], xfer_in_ctrl[7:0]
     - in
     - clk_xfer
     - pass-through input, north edge
   * - xfer_out_data[127:0], xfer_out_ctrl[7:0]
     - out
     - clk_xfer
     - the input two clk_xfer cycles later, south edge
   * - scan_en
     - in
     - test
     - shift enable
   * - scan_mode
     - in
     - test
     - opens clock gates, takes resets from the pins
   * - scan_in[9:0], scan_out[9:0]
     - in, out
     - each chain's clock
     - chain ports; scan_out is 0 until the chains are stitched

The xfer pins lie in bit order from west to east on the north and south edges, the
eight control bits at the west end. The flow writes the order to
build/lpc/xfer_pin_order.txt.

``lpc5`` keeps every pin on the same side and layer and in the same order, spread
over the edges of its own outline (die 2,280 x 3,192 um). The integration notes
(section Placement and pins) give the first and last pin of each group on every
level, and the flow writes ``lpc5``'s xfer order to build/lpc5/xfer_pin_order.txt.


East port
=========

A pixel is transferred at a rising clk_core edge with out_valid and out_ready both
high. out_valid and every out_* output hold their values while out_valid is high and
out_ready is low. out_ready may change in any cycle and has no effect inside the
core. A pixel is never offered twice.

out_ready may stay low for any length of time. The intake keeps taking pixels, so
a long stall first costs input lines once every line bank is held. It then costs
whole frames, because a frame that starts while the core has already begun the
second frame after the one that the read side is working on is dropped and has no
output line. Output lines that need a dropped line are flagged, and a line whose
own input line was dropped is skipped (specification, sections Line banks and the
line store, and Output lines).

The cycle in which an output line begins is not fixed. Even when the input of a line
is ready, the east port may stay idle for some cycles before its first pixel, also
between lines that run back to back. Only the line time limit in the specification
bounds this delay.

A frame that starts during a core reset, or within a few cycles after it, can lose
its frame-start pixel, because the pixel FIFO is emptied in the reset and can look
full to the pixel side for a few cycles after it. Such a frame is either missing
entirely or produced from its first pixel that reaches the core, with its lines
flagged by the usual rule. Which of the two happens is not fixed.


Register access
===============

A request is one clk_reg cycle with reg_req high. The answer is one cycle with
reg_ack high, one cycle after the request for reg-domain registers, and within 12
cycles for core registers. The processor waits for reg_ack before it sends the next
request. A request sent before that is ignored, gets no answer and sets
STATUS.OVERRUN. A request in the cycle of reg_ack is an overrun. A register in the
reg domain takes a write at the clk_reg edge that samples the request. An address
not in the map ends with reg_error and has no effect. Writes to read-only registers,
and reads of COEF_DATA, also end with reg_error.

A core access is a write of COEF_DATA or a read of a core register. It ends at once
with reg_error and without effect while CONTROL.STOP is 1, STATUS.STOPPED is 1,
SOFT_RESET.CORE is 1 or the core is in reset (STATUS.CORE_RESET). On ``lpc5``
a COEF_DATA write to a macro that the level does not have is refused in the same
way at any time. A core access outstanding when the core enters reset ends with
reg_error. A read then had no effect, and a coefficient load may or may not have
been written.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 14 44

   * - Addr
     - Name
     - Access
     - Lives
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - reg
     - per level, see ID values
     - bits 31:8 block code 0x4C5043, bits 7:4 derivative, bits 3:0 clock grade
   * - 0x01
     - CONTROL
     - RW
     - reg
     - 0
     - bit 0 RUN, bit 1 STOP
   * - 0x02
     - SOFT_RESET
     - RW
     - reg
     - 0
     - bit 0 CORE, bit 1 PIX, bit 2 IFM, bit 3 XFER; each holds its domain in
       reset while 1
   * - 0x03
     - STATUS
     - R, W1C
     - reg
     - 0
     - bit 0 STOPPED, bit 1 CORE_RESET, bit 2 PIX_RESET, bit 3 IFM_RESET,
       bit 4 XFER_RESET, bit 5 SETTINGS_BUSY, bit 6 OVERRUN (sticky, write 1 to
       clear). PIX_RESET, IFM_RESET and XFER_RESET each read 1 from at most two
       clk_reg cycles after the domain's reset starts until two clk_reg cycles
       after its synchronizer releases.
   * - 0x04
     - LINE_PIXELS
     - RW
     - reg
     - 1024
     - bits 10:0, even, 128 .. 1024
   * - 0x05
     - FRAME_LINES
     - RW
     - reg
     - 64
     - bits 11:0, 4 .. 4095
   * - 0x06
     - X0
     - RW
     - reg
     - 0
     - nominal line start, s12.20 in 32 bits
   * - 0x07
     - PITCH
     - RW
     - reg
     - 0x400000
     - nominal pitch, u2.22 in bits 23:0, 0.5 .. 1.5
   * - 0x08
     - GAIN_P
     - RW
     - reg
     - 0x100000
     - position gain, s24 in bits 23:0, scale 2^-23
   * - 0x09
     - GAIN_V
     - RW
     - reg
     - 0
     - velocity gain, s24 in bits 23:0, scale 2^-7
   * - 0x0A
     - GAIN_D
     - RW
     - reg
     - 0
     - delay gain, s24 in bits 23:0, scale 2^-23
   * - 0x0B
     - GAIN_PITCH
     - RW
     - reg
     - 0
     - pitch gain, s24 in bits 23:0, scale 2^-23
   * - 0x0C
     - X_ORIGIN
     - RW
     - reg
     - 0
     - stage X of the ideal grid's origin, s32
   * - 0x0D
     - Y_ORIGIN
     - RW
     - reg
     - 0
     - stage Y of the ideal grid's origin, s32
   * - 0x0E
     - MAX_AGE
     - RW
     - reg
     - 8192
     - bits 23:0, the oldest usable sample in core cycles
   * - 0x10
     - COEF_INDEX
     - RW
     - reg
     - 0
     - bits 7:0 phase, bits 9:8 macro (taps 2m and 2m + 1), 0 to 1, or 0 to 2 on
       ``lpc5``
   * - 0x11
     - COEF_DATA
     - W
     - core
     -
     - writes one word at COEF_INDEX, then the phase field adds one (wrapping).
       For a macro that the level does not have, see Writes to a missing macro.
   * - 0x20
     - LINES_DONE
     - R
     - core
     - 0
     - output lines finished since the core reset. A line counts when its last
       pixel enters the output FIFO.
   * - 0x21
     - LINES_FLAGGED
     - R
     - core
     - 0
     - of those, the flagged ones
   * - 0x22
     - DELAY_ESTIMATE
     - R
     - core
     - 0
     - the filter's D, u16.8
   * - 0x23
     - LAST_LINE
     - R
     - core
     - 0
     - bits 11:0 index of the last finished output line (counted as for
       LINES_DONE), bit 12 its flag

Fields not listed read as 0 and ignore writes. The port does not check a written
value against its stated range, and a value outside the range gives undefined
results. The macro field of COEF_INDEX is the exception. It takes all four values,
and a COEF_DATA write to a macro that the level does not have has the outcome given
in section Writes to a missing macro.

ID values
---------

ID is a constant of each level. The clock grade in bits 3:0 tells software which
filter settings to load, since those count core cycles, and the derivative in
bits 7:4 tells it how many taps the coefficient table has.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Level
     - Grade (3:0)
     - Derivative (7:4)
     - ID
   * - ``lpc``
     - 1 (82.5 MHz)
     - 0 (4 taps, eight macros)
     - 0x4C504301
   * - ``lpc100``
     - 2 (100 MHz)
     - 0 (4 taps, eight macros)
     - 0x4C504302
   * - ``lpc5``
     - 1 (82.5 MHz)
     - 1 (5 taps, ten macros)
     - 0x4C504311

Grade values other than 1 and 2, and derivative values other than 0 and 1, are
not used. Before release 1.4 every grade read 0x4C504301. Bits 7:0 come from the
level's design description (specification, section Grade in the ID register).

Coefficient words
-----------------

Each COEF_DATA word holds two taps of one phase, tap 2m in bits 15:0 and tap
2m + 1 in bits 31:16, where m is the macro field of COEF_INDEX. A full table is
256 words per macro.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Macro
     - Bits 15:0
     - Bits 31:16
     - Levels
   * - 0
     - tap 0
     - tap 1
     - all
   * - 1
     - tap 2
     - tap 3
     - all
   * - 2
     - tap 4
     - 0 (never read)
     - ``lpc5`` only

On ``lpc5`` the five taps of a phase take two and a half words, so software writes
the high half of each macro 2 word as 0. The block never reads that half, so
another value has no effect.

Writes to a missing macro
-------------------------

The macro field has four values, but the 4-tap levels have two coefficient macros
and ``lpc5`` has three. COEF_INDEX takes any field value and reads it back as
written. A COEF_DATA write whose field names a missing macro (2 or 3 on the 4-tap
levels, 3 on ``lpc5``) writes no coefficient on any level. The answer and
COEF_INDEX afterwards depend on the level:

.. list-table::
   :header-rows: 1
   :widths: 24 12 28 12 24

   * - Level
     - Missing macros
     - Answer
     - Coefficients
     - COEF_INDEX afterwards
   * - ``lpc``, ``lpc100``
     - 2, 3
     - reg_ack within 12 cycles, reg_error 0
     - unchanged
     - phase field plus one (255 wraps to 0), macro field kept
   * - ``lpc5``
     - 3
     - reg_ack with reg_error in the cycle after the request, as for a load while
       RUN is 1. No core access starts.
     - unchanged
     - unchanged

The table holds while RUN is 0 and no other refusal applies. Otherwise the write
is refused as any other load is, on every level (section Where accesses meet).

On ``lpc`` and ``lpc100`` the write goes to the core as a normal load and is
answered as one, so a driver that miscounts the macros gets no sign of it. For
example, a driver that loads a 5-tap table into ``lpc`` has its 256 writes to
macro 2 acknowledged without error, and COEF_INDEX ends at 0x200, as after a real
load.

Software takes the number of macros from the derivative field of ID, not from the
answers.


Where accesses meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - settings written while a set is in flight
     - the port sends the newer set after the acknowledge; the core never holds a
       mix of two sets
   * - RUN = 0 while a frame is in flight, written or by a reg reset, also inside a
       core stop
     - the lines whose fetch has begun, at most two, finish, and no later line of
       that frame comes out, also after RUN = 1 (specification, section Run control)
   * - COEF_DATA while RUN is 1, or while the core still holds RUN = 1
     - reg_error, nothing written
   * - COEF_DATA to a missing macro while RUN is 0 and nothing else refuses it
     - On ``lpc5`` reg_error in the cycle after the request, with nothing
       written and COEF_INDEX unchanged. On the other levels reg_ack without
       reg_error, nothing written, and the phase field still steps (section Writes
       to a missing macro).
   * - COEF_DATA to a missing macro while RUN is 1, while the core still holds
       RUN = 1, or while a core access is refused (section Register access)
     - reg_error in the cycle after the request on every level, nothing written,
       COEF_INDEX unchanged
   * - COEF_DATA and the resampler's reads
     - cannot meet: loads need the core's acknowledge of RUN = 0, which waits
       until the lines whose fetch has begun have left the predictor
   * - STOP written while a core access is outstanding
     - cannot happen, since the processor waits for reg_ack; such a write is an
       overrun and is ignored
   * - a core access after STOP = 1
     - reg_error at once, until STATUS.STOPPED is 0 again after STOP = 0
   * - STOP written while a settings set is in flight
     - the stop request is sent after the set's acknowledge
   * - a core reset (pin or soft) while a core access is outstanding
     - the access ends with reg_error
   * - a core reset (pin or soft) while STOP is 1
     - the core stops again after the reset (STATUS.STOPPED returns to 1), and
       STOP = 0 restarts it
   * - STOP = 0 and STOP = 1 written before the core has answered
     - the last value wins; STATUS.STOPPED follows the core
   * - two requests without waiting for reg_ack
     - the second is ignored and sets STATUS.OVERRUN


Resets
======

The specification gives the effect of each domain's reset and when a reset
ends (section Resets). This section states what that means at the pins in a few
cases that tests need, and which outcomes it leaves open.

The pass-through keeps passing data during an xfer reset, so xfer_out_data is
the input of two clk_xfer cycles earlier in every cycle. xfer_out_ctrl reads 0
from the moment rst_xfer_n falls or SOFT_RESET.XFER is set. The first control
input that comes through again is the one sampled at the third clk_xfer edge
after the release, two cycles later. SOFT_RESET.XFER cannot be held for less
than two clk_reg cycles, because the write that clears it has to wait for the
answer to the write that set it. Its minimum of four clk_xfer cycles therefore
always passes with margin.

A write to SOFT_RESET while a core access is open is an overrun like any other
request. It is ignored, the access is answered as usual and STATUS.OVERRUN is
set, so SOFT_RESET.CORE can never cut a core access from the port.

A frame start that is still crossing into the core when a pixel reset begins
may reach the core or be dropped in the realignment. If it arrives, the frame
yields at most its line 0, flagged, and otherwise nothing. The frame start
offered in the first cycle after the reset is taken either way.

The pixel side counts each frame with the LINE_PIXELS and FRAME_LINES that the
registers hold at its frame start (specification, section Input lines and
frames). A reg reset in the middle of a frame therefore leaves that frame's
counting alone, and the frame still ends at its own last pixel while the register
port already reads the reset values 1,024 and 64. The next frame is counted with
the reset values or with what software has written since. A reg reset that meets
a frame start at the pins may give that frame a mix of the old and the reset
values. Its lines can then come out flagged or be missing until the core holds
the reset's RUN = 0, and the rest of the frame is given up.

A pixel reset ends the frame in progress at once. The output lines that the cut
frame still yields leave the east port without waiting for another frame start,
also when clk_pix stops after the reset, each within the line time limit. The
length of the realignment itself is not fixed. The core takes no FIFO entry
while it lasts and the pixel side can write 16 entries meanwhile, so a longer
realignment only delays these flagged lines by a few cycles.

Every answer from the core belongs to an access that the port sent and still
holds open. The toggle receivers on both sides ignore every change while either
side is in reset, so a reset never lets a stale answer through, and no answer
reaches the port outside an open access.
