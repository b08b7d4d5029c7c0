=====================================
Machair-LPC line-position corrector
=====================================

The corrector sits between the detector front end and the defect detector of the
inspection image ASIC. Raw scan lines arrive on the forwarded pixel clock, the
interferometer reports the stage position on its own clock, and the corrector
works out where each line really lay and resamples the image onto the ideal grid.
Corrected pixels leave on the east side on clk_core, one per cycle.

The block is the flat sky130hd level ``lpc``. It has five clocks, eight SRAM macros
and about 40,000 standard cells. The same RTL is built in two speed grades, ``lpc``
with clk_core at 82.5 MHz and ``lpc100`` at 100 MHz (section Speed grades), and
everything below holds for both unless a grade is named. From release 1.5 it is
also built as ``lpc5``, a derivative with five taps in each direction, seven line
banks and three coefficient macros (section The 5-tap derivative). Everything
below describes the 4-tap block, and that section gives what five taps change.
``lpc5`` carries spare cells for changes made in metal alone (section Spare cells
of lpc5).
The interface description (Ports and registers) lists the ports and registers.
This document is the specification: it fixes the
data formats, the algorithms, the crossing and reset rules, and the floorplan and
clocking. The reference model under model/ implements the same rules bit for bit.

.. contents::
   :local:
   :depth: 1


Data flow
=========

Pixels enter on clk_pix, are counted into lines and frames, and cross into the core
through a 16-entry asynchronous FIFO. The core pairs them into 32-bit words and
writes each input line into one of six line banks. Interferometer samples cross
through their own 4-entry FIFO and are stamped with the core timebase. Each input
line start is stamped as well, and the line filter turns the stamp and the newest
sample into the line's start position, pitch and cross-scan phase.

The predictor then walks each output line one pixel per cycle. The read scheduler
fetches the same word address from the four banks that hold the lines around the
output line, the two vertical lanes filter the two pixels of the word, and the
horizontal filter combines four filtered columns into the output pixel. The output
FIFO feeds the east port, which runs on the free-running clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Job
   * - lpc_pix_intake
     - pix, core, free
     - pin capture, line and frame counting, async FIFO, pixel pairing, bank
       allocation and writes, line status, line-start stamps, filter result table
   * - lpc_ifm_capture
     - ifm, free
     - sample register, async FIFO, sample stamps, newest sample
   * - lpc_timebase
     - free
     - 32-bit cycle counter
   * - lpc_line_filter
     - free (own gate)
     - complementary filter, one sequencer, two pipelined 32 x 24 multipliers
   * - lpc_predictor
     - core
     - output line selection, position accumulator, column advance, read scheduler,
       coefficient read addresses
   * - lpc_bank_ring
     - core
     - six lpc_line_bank wrappers, read and write ports, read-data registers,
       bank-to-tap select
   * - lpc_resampler
     - core
     - two vertical lanes of four MACs, column buffer, horizontal MAC, round and clamp
   * - lpc_coef_table
     - core
     - two lpc_coef_ram wrappers, horizontal reads on port 1, vertical reads and
       loads on port 0
   * - lpc_out_stage
     - core, free
     - output FIFO with credits, east port registers on the free clock
   * - lpc_reg_port
     - reg, free
     - request/acknowledge port, register file, settings and status crossings, stop
       and soft-reset control
   * - lpc_core_stop
     - free
     - root clock gate, stop request, drain, acknowledge
   * - lpc_xfer_pipe
     - xfer
     - 136-bit pass-through, two register stages

"Free" is clk_core ahead of the root gate, and "core" is clk_core behind it.


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Format
     - Note
   * - pixel
     - u16
     - input and output
   * - coefficient
     - s1.14 in 16 bits
     - 16384 is a gain of one; four taps usually sum to 16384
   * - interferometer sample X, Y
     - s32, LSB 2^-16
     - X in input pixels, Y in lines
   * - timestamp
     - u32 core cycles
     - wraps; only differences are used
   * - filter position P
     - s32, LSB 2^-16
     - as the samples
   * - filter velocity V
     - s32, LSB 2^-32 per cycle
     - position per core cycle, 0.5 pixel per cycle at most
   * - filter delay D
     - u16.8 held in 32 bits
     - core cycles, clamped to 0 .. 2^24 - 1
   * - line start x0
     - s12.22, 34 bits
     - held to -512 .. 512 - 2^-22
   * - pitch
     - u2.22, 24 bits
     - held to 0.5 .. 1.5
   * - vertical phase
     - u8
     - 256 phases of one line
   * - position accumulator
     - s12.22, 34 bits
     - x0 + n * pitch, never overflows within the limits above
   * - filter gains
     - s24
     - scales given with each use

The accumulator needs 12 integer bits with sign: x0 may be negative, and pitch 1.5
over 1,023 steps adds 1,534.5, so the largest position is 512 + 1,534.5 = 2,046.5,
inside the +2,048 that 12 integer bits reach.


Input lines and frames
======================

A pixel is transferred on a rising clk_pix edge with pix_valid high. pix_line_start
marks the first pixel of a line and pix_frame_start the first pixel of a frame,
which also carries pix_line_start. Lines hold exactly LINE_PIXELS pixels and frames
FRAME_LINES lines. pix_valid may be low between any two pixels, and clk_pix may stop
at any time.

The pixel side counts lines in clk_pix. A frame start sets the line index to 0 and
each later line start adds one. The index therefore counts every line that reached
the pins, including lines that are later lost. Pixels before the first frame start
after a reset, and line starts past FRAME_LINES - 1, are ignored. The last pixel of
line FRAME_LINES - 1 ends the frame. A source that sends more than LINE_PIXELS valid
pixels after a line start has the surplus ignored up to the next line or frame
start, and the line counts as whole.

Each FIFO entry is 34 bits: the pixel, line start, frame start, frame end, a gap
bit, a 2-bit frame tag and the 12-bit line index. The frame tag counts frames
modulo 4 in clk_pix. The gap bit says that at least one
pixel was dropped, because the FIFO was full, between this entry and the previous
written one. When the first pixel of a frame is dropped, the next pixel written
carries the frame-start bit, so every frame that reaches the core starts with a
frame-start entry. When the last pixel of a frame is itself dropped, the pixel side
writes a frame-end entry with line index 4095 and no pixel as soon as there is room.
The pending frame end also crosses to the core as a level of its own, synchronized
in three stages on the free clock like the FIFO pointers. Room never comes when
clk_pix stops between scans with the FIFO full, so the core side then ends the frame
from that level once the FIFO has been empty for two more cycles. Every entry
written ahead of the lost last pixel has crossed by then. A frame-end entry that
still arrives later finds the frame closed and is dropped. The core side therefore
learns of every frame end, even when the last lines were lost and clk_pix has
stopped, and the index in every entry keeps line numbers right after an overflow.

The pixel side takes LINE_PIXELS and FRAME_LINES from the registers at each frame
start and counts that frame with them to its end. A geometry written between scans
therefore takes effect at the next frame start at the pixel pins, on whichever
clk_pix edge it comes.

LINE_PIXELS is even and lies in 128 .. 1,024. FRAME_LINES lies in 4 .. 4,095.
Consecutive line starts are at least LINE_PIXELS clk_pix cycles apart. The filter
needs up to 64 core cycles after each line start, which is 776 ns on ``lpc`` and 640
ns on ``lpc100``, so two line starts must be at least that far apart. This is also
the shortest scan flyback that the filter allows, counted from the last line start
of one scan to the frame start of the next. The lower bound on the line length keeps
every source above it. A line lasts at least 128 clk_pix cycles, which is 1.94 us at
66 MHz, or 160 core cycles on ``lpc`` and 194 on ``lpc100``.


Line banks and the line store
=============================

Input line m is written into one bank, two pixels per word, pixel 2w in bits 15:0
and pixel 2w+1 in bits 31:16 of word w. A bank is chosen when the line's first
entry is taken from the FIFO: the lowest-numbered free bank. A bank is free when it
holds no line, or holds a line that no unfinished output line can still need. If
no bank is free the line is dropped, and all its pixels are discarded.

The intake may also run at most two frames ahead of the read side. The output frame
is the frame that the read side is working on. The read side leaves it once the
frame's last produced line has been fetched and taken by the predictor, and the
lines after that one have been skipped. The predictor takes a line only after it
has issued every pixel of the line before, so by then the east port has taken all
but at most 16 pixels of that line. A frame that starts while the intake has
already begun the second frame after the output frame is dropped whole, and none of
its lines is stored. Lines of the output frame and of the two frames after it share
the banks by the rule above. For example, when the east port stalls in line 0 of
frame 1, frames 2 and 3 are begun and lose their lines once every bank is held,
frames 4 and later are dropped whole, and the first frame that starts after the
read side has left frame 1 is taken again.

Each bank carries the line's status: frame tag, index, present, complete,
damaged, and the filter result of that line once it is known. A line is damaged
when a pixel of it was dropped (a gap), when it ended with fewer than LINE_PIXELS
pixels (cut by the next line start, a frame start or a pixel-side reset), or when
its filter result was lost. A line is missing when no bank holds it.

Filter results arrive in a two-entry table on the free clock, indexed by bit 0 of
the line index and tagged with the pixel side's frame tag and the index. Every line
start that the stamp logic sees empties the entry of its parity, also while RUN is
0 and for lines that are later cut or dropped, so a valid entry always holds the
result of the newest line of that parity. A result is copied into its bank's
status as soon as both exist, and only into the bank that holds the line with the
same tag and index. A bank's result is therefore never replaced by another line's,
however long the output side waits, and a result of an earlier frame with the same
2-bit tag is never copied, however many frames pass in between. A result is lost
only when the next line start of the same parity reaches the table before the
writer has copied it, which needs a core stop that holds the writer in the line or
ahead of it. The line then settles damaged.

The stale entry is always emptied before the writer can copy for the new line. One
clk_pix edge flips the line-start toggle and writes the line's first FIFO entry,
and both cross in three stages on the free clock. The table entry is emptied one
edge after the toggle is seen. The writer registers the FIFO entry one edge after
the pointer is seen, opens the line at the next edge and may copy only from the
cycle after that. The table entry is therefore empty two edges before the first
copy, which still holds when the toggle is seen up to two edges after the
pointer, the most that the one-period bound on these crossings allows. A full
FIFO or a stopped core only delays the writer. On the other side, a line's own
result follows its stamp within the filter's latency, and the next line start of
the same parity comes at least one line time later (section Input lines and
frames), so a running writer always copies the result before the entry is
emptied again.

A line is settled when its input is over: the next line start or a frame end has
been taken from the FIFO, or the line is complete, or a later frame has started.


Run control
===========

RUN enables the corrector. While the core holds RUN = 0 the intake discards every
FIFO entry, the filter ignores line starts and the predictor starts no output line.
When RUN becomes 1 the intake and the filter begin at the next frame start. When
RUN returns to 0, the output lines whose fetch has begun, at most two, are
finished, and the input line in progress is cut. The core applies a settings set
that clears RUN only once those lines have left the predictor, and acknowledges it
then, so a coefficient load, which needs that acknowledge, never meets their port 1
reads. Settings other than RUN are changed only while RUN is 0.

The rest of a frame cut by RUN = 0 is given up, and it yields no further output
line once RUN is 1 again, whatever the geometry is then. Output resumes with the
first frame that starts at the pixel pins after RUN = 1. A line that the read side
has planned but not started is dropped too, so every output line is planned,
fetched and issued under the geometry that its frame started with. The same holds
for the reset settings that follow a reg reset. A set that clears RUN while the
core clock is stopped is met by the intake and the read side at the first core
edge after the restart, even if RUN is 1 again by then.


Output lines
============

Output line k of a frame is produced when input line k of that frame is present.
Otherwise line k is skipped, and the index sequence on out_line_index shows the
gap. Output lines are produced in index order within each frame, and frames in
order. A frame that was dropped whole has no output line.

Output line k uses input lines k + t - 1 for t = 0 .. 3, each clamped to
0 .. FRAME_LINES - 1, and the filter result of input line k. Its first fetch may
be issued once all these input lines are settled, RUN is held and no stop is
pending, while the previous line's tail still drains. Its first pixel follows the
previous line's last pixel. A result still absent when the line starts counts as
missing, and the line then runs with x0 = 0, pitch 1.0 and phase 0, flagged.

Output line k is flagged (out_interrupted high on all its pixels) exactly when one
of these holds:

* one of its input lines is missing or damaged,
* its filter result is missing or stale (see the filter's sample age rule).

Every other line is not flagged. A pause of clk_pix or clk_ifm that loses no pixel
and leaves a sample young enough does not flag a line, because the timestamps
follow the pause exactly.

The pixels of output line k are n = 0 .. LINE_PIXELS - 1, in order. out_line_start
marks pixel 0, out_line_end the last pixel, and out_frame_start pixel 0 of the
first line produced in each frame. out_line_index and out_interrupted are valid on
every pixel of the line.


Resampling
==========

Let N = LINE_PIXELS and L = FRAME_LINES. For output line k with filter result
(x0, pitch, phase) and input pixels in[l][c]:

Vertical filter. With cv[t] = coef(phase, t) and l_t = clamp(k + t - 1, 0, L - 1),
each column c = 0 .. N - 1 gives

.. code-block:: text

   col(c) = clamp16(round14(sum over t of cv[t] * in[l_t][c]))

Position. Pixel n lies at pos(n) = x0 + n * pitch (s12.22). Its integer column is
i(n) = floor(pos(n)), an arithmetic shift by 22, and its horizontal phase
h(n) = bits 21:14 of pos(n).

Horizontal filter. With ch[t] = coef(h(n), t):

.. code-block:: text

   out(n) = clamp16(round14(sum over t of ch[t] * col(clamp(i(n) + t - 1, 0, N - 1))))

round14(s) = (s + 8192) >> 14, an arithmetic shift, and clamp16 limits to 0 .. 65535.
Products and sums are exact (35 bits hold four 17 x 16-bit products).

Edges repeat the nearest real pixel, as the clamps say: columns below 0 read
column 0, columns past N - 1 read column N - 1, and lines outside the frame read
its first or last line. No address wraps.

Coefficients. coef(p, t) is tap t of phase p. Tap t lives in coefficient macro t / 2
at address p, in bits 15:0 for even t and 31:16 for odd t, as a signed 16-bit value.
The same table serves both directions.

With TAPS = 3 or 5 the same rules hold with t running over 0 .. TAPS - 1 and the
first tap offset -(TAPS - 1) / 2 (rounded toward zero), so -1 at 3 and -2 at 5.
Five taps put tap 4 in a third macro. ``lpc`` and ``lpc100`` are built with 4 and
``lpc5`` with 5.


Timestamps and the crossing rule
================================

lpc_timebase counts free core clock edges. Every event that crosses from clk_pix or
clk_ifm is stamped by the same rule, so the testbench can compute each stamp from
its own clock edges:

  An event sampled at the pins on source edge E is stamped with the timebase value
  of the first free clk_core rising edge after source edge E + 1, plus a constant.

Source edge E + 1 is the edge at which the event's toggle or FIFO pointer changes.
The constant is CROSSING_OFFSET in the package (2: the stamp is the timebase
value just after that core edge plus 2). It is the same for pixel line starts and
interferometer samples, so it cancels in every difference that the filter uses.
The rule holds for events that reach the core from two free core edges after its
reset ends, and after the realignment that follows a pixel-side or
interferometer-side reset. Events that arrive while a reset or a realignment is
still open are stamped late or discarded. The testbench must keep the edges
of clocks that exchange data from ever coinciding, so "after" is always decided.

Line starts are stamped on the free clock whether the core is stopped or not. The
pixel side flips a line-start toggle for each line start that it counts, and holds
the line index, frame tag and frame-start bit until the next one. The stamp logic
synchronizes the toggle in three stages, records the stamp, and takes a snapshot
of the newest interferometer sample whose stamp is less than the line-start stamp.
The record waits for the filter, which always finishes before the next line start.

Interferometer samples are read from their FIFO on the free clock, so they are
stamped whether the core is stopped or not. The newest sample and its stamp are
held until the next one. Each FIFO pointer also crosses in three stages. The free
clock reads one entry in every cycle, faster than clk_ifm can write, so the sample
side checks for room only until its reset realignment has ended.

When clk_pix restarts after a stop, the pixel side sees the drained FIFO only
three clk_pix edges later. If the FIFO looked nearly full when clk_pix stopped, up
to three pixels are dropped with the gap bit, and the line is flagged.


Line filter
===========

The filter runs once for each line-start record, on the free clock. It estimates
the stage position and velocity on both axes from the regular line-start stamps,
corrects them with the interferometer samples, and recursively estimates the
interferometer delay. It must deliver the result within 64 core cycles of the
line-start stamp. Two shared 32 x 24 multipliers with three pipeline stages and one
sequencer do the work. The filter's clock has its own gate, open only while it
runs.

mul(a, b, s) is the signed 56-bit product of a 32-bit a and a 24-bit b, shifted
right arithmetically by s and truncated to 32 bits. All other sums wrap at 32 bits
unless a clamp is stated. sat(v, lo, hi) clamps v.

State: P_x, P_y, V_x, V_y, D, the previous stamp T_prev and a primed bit, all reset
to 0. Inputs of one run: stamp T, frame-start bit F, and the sample snapshot
(X, Y, t_s, valid).

.. code-block:: text

   dt     = primed ? min(T - T_prev, 2^23 - 1) : 0
   age    = T - t_s                                   (unsigned)
   stale  = !valid or age > MAX_AGE
   lag    = min(age + (D >> 8), 2^23 - 1)             (33-bit sum)

   Q_a    = P_a + mul(V_a, dt, 16)                    for a in x, y
   M_a    = S_a + mul(V_a, lag, 16)                   S_x = X, S_y = Y
   E_a    = M_a - Q_a

   if stale:                P_a = Q_a
   elif !primed or F:       P_a = M_a ; primed = 1
   else:
       P_a   = Q_a + mul(E_a, GAIN_P, 23)
       V_a   = V_a + mul(E_a, GAIN_V, 7)
       step  = mul(E_y, GAIN_D, 23)
       D     = sat(D - (V_y < 0 ? -step : step), 0, 2^24 - 1)      (34-bit signed)
   T_prev = T

   x0     = sat((X0 << 2) - ((P_x - X_ORIGIN) << 6), -2^31, 2^31 - 1)   (s12.22)
   pitch  = sat(PITCH + mul(V_x, GAIN_PITCH, 23), 2^21, 3 * 2^21)      (u2.22)
   phase  = bits 15:8 of (P_y - Y_ORIGIN)

The velocity and delay update on the old values of V and D, and the outputs use
the new ones. The differences inside the x0 and pitch clamps are exact (no wrap at
32 bits), and only the final value is clamped. The delay step is negated in 34
bits, so a step of -2^31 with V_y < 0 adds 2^31 before the clamp. The result carries the line's frame tag and index and the stale bit. The
sign rule on the delay follows from the physics: when the stage moves forward and
the measured position lags the prediction, the delay estimate was too short.

Operand sizes: dt and lag fit in 23 bits, so as 24-bit signed operands they are
positive. The gains are read as signed 24-bit values.

Setting units
-------------

The filter counts time in core cycles. Stamps, dt, age, lag and D are core cycles,
and V is in pixels (X) or lines (Y) per core cycle. Both grades run the same RTL,
so every setting that enters the equations together with one of these means
something different on each grade. Working the units through the equations above
gives the table below, where E is the position error in pixels or lines and one
core cycle is 12.121 ns on ``lpc`` and 10.000 ns on ``lpc100``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Register
     - Meaning and unit
     - On ``lpc100``, for the same behaviour in ns
   * - MAX_AGE
     - oldest usable sample, in core cycles
     - times 100/82.5
   * - GAIN_P
     - each line moves P by E x GAIN_P / 2^23, a fraction per line
     - unchanged
   * - GAIN_V
     - each line moves V by E x GAIN_V / 2^23 per core cycle, so 2^23 / GAIN_V
       is the velocity loop's time constant in core cycles
     - times 82.5/100
   * - GAIN_PITCH
     - pitch moves by V_x x GAIN_PITCH / 2^13, with V_x per core cycle
     - times 100/82.5
   * - GAIN_D
     - each line moves D by E_y x GAIN_D / 2^15 core cycles
     - times 100/82.5
   * - DELAY_ESTIMATE (read)
     - D, in 1/256 core cycle (47.3 ps on ``lpc``, 39.1 ps on ``lpc100``)
     - reads 100/82.5 times higher for the same delay

GAIN_P = 2^23 - 1 is almost a gain of one. GAIN_V = 1024 spreads the error over
8,192 core cycles, which is 99.3 us on ``lpc`` and 81.9 us on ``lpc100``.

GAIN_PITCH turns the velocity into a pitch correction. A stage that moves during
the line travels V_x times the pixel period over the core period in each pixel,
so GAIN_PITCH = 2^13 x pixel period / core period corrects it. With clk_pix at
66 MHz that is 10,240 on ``lpc`` and 12,412 on ``lpc100``. The same value written to
both grades gives 17.5% less pitch correction on ``lpc100``.

GAIN_D changes meaning with the period too, although the error that it scales is
a position. E_y is held in units of 2^-16 line and D in units of 2^-8 core cycle,
so mul(E_y, GAIN_D, 23) moves D by E_y x GAIN_D / 2^15 core cycles. The same delay
correction in ns therefore needs GAIN_D times 100/82.5 on ``lpc100``, and the same
value gives 17.5% less correction per line there.

The limits of the filter count cycles as well. dt and lag saturate at 2^23 - 1
cycles (101.7 ms on ``lpc``, 83.9 ms on ``lpc100``), D just below 65,536 cycles
(794 us and 655 us), and the largest MAX_AGE is 2^24 - 1 cycles (203 ms and
168 ms). The reset value of MAX_AGE, 8,192 cycles, is 99.3 us on ``lpc`` and
81.9 us on ``lpc100``. X0, PITCH, X_ORIGIN and Y_ORIGIN are positions and pitch,
and the counters count lines, so none of them depends on the grade. The
integration notes give the settings of both grades for the same stage.

A frame start re-primes the position (the flyback between scans breaks the
recursion) but keeps V and D. A stale frame start does not re-prime: P coasts on
the prediction as for any stale line. A core reset clears everything, and the
filter then ignores line starts until the next frame start. While the core holds
RUN = 0 the filter also waits for a frame start, and keeps P, V, D, T_prev and the
primed bit. An ignored record changes nothing, T_prev included.


Output stage
============

The output FIFO holds 16 pixels with their line signals. The predictor issues a
pixel only when it holds a credit, and a credit returns when the east port takes a
pixel. out_ready acts only on the FIFO's read side, so no pipeline stage sees it.
The read side and the east port registers run on the free clock, because the defect
detector keeps sampling the east port while the core is stopped. out_valid stays
high with its data until out_ready is seen high at a rising clk_core edge, and each
pixel is transferred exactly once.


Throughput
==========

The predictor issues one pixel per cycle while it holds credits. A line costs the
column buffer's prefill plus the pipeline depth, about 30 cycles, and the next
line's prefill overlaps the previous line's tail. A 1,024-pixel line therefore takes
about 1,060 cycles with out_ready high, against the limit of 1,100. Each cycle with
out_ready low adds one cycle to the limit. The limit is the same count of core
cycles on both grades, so a line may take up to 13.33 us on ``lpc`` and 11.00 us on
``lpc100``.

The line time is measured from the later of two cycles, the previous output line's
last pixel on the east port and the cycle at which the last input pixel that the
line needs is written to its bank, to its own last pixel on the east port. The
testbench computes the second cycle from its own edges: a pixel that is sampled at
the pins on clk_pix edge E is written to its bank INTAKE_LATENCY core edges after
the first free core edge that follows source edge E + 1, with the core running.
INTAKE_LATENCY is 5. A line's last needed input is its last input line's last
pixel, or the frame end.

The workload run measures 1,044 cycles on both grades, and one more on ``lpc5``
(section The 5-tap derivative).


Register port
=============

The register port runs on clk_reg. A request is one cycle with reg_req high, in
which reg_write, reg_addr and reg_wdata are valid. The answer is one cycle with
reg_ack high, in which reg_error and reg_rdata are valid. reg_rdata is 0 on writes
and on errors. The processor waits for reg_ack before the next request. A request
made while another is outstanding is ignored and sets STATUS.OVERRUN.

Registers that live in the reg domain answer in the cycle after the request. Core
registers (COEF_DATA, the core counters) cross to the core by a toggle handshake
with held data and answer within 12 clk_reg cycles. A core access ends at once
with reg_error, without effect, while any of these holds: STOP is set, the core has
not confirmed its restart (STATUS.STOPPED), the core is in reset or soft reset, or
SOFT_RESET.CORE is set. A core access outstanding when the core enters reset ends
with reg_error. A core read then has had no effect. A coefficient load may or may
not have been written, because the macros keep their contents through a core reset,
so software repeats it.

Settings (the geometry, the filter gains and origins, RUN) live in the reg domain.
After any write to them the port sends the whole settings set to the core by a
toggle handshake with held data, and sends it again if it changed in flight. The
core takes a set only whole. After each core reset the port sends the set again.
A coefficient load is accepted only while RUN is 0 and the core holds RUN = 0;
otherwise it ends with reg_error and nothing is written, so a load and a read
never meet on one entry. On ``lpc5`` a load to a coefficient macro that the level
does not have is refused in the same way at any time (section The 5-tap
derivative).


Clock stop
==========

Writing STOP = 1 asks the core to stop. From that write on, the port refuses core
accesses. The stop request goes to the core only when no reg-to-core handshake is
open (no core access and no settings set in flight), so a request is never sent to
a stopped core and no late acknowledge can complete a later access.

In the core, lpc_core_stop tells the predictor to start no further output line. When
the line in progress has issued its last pixel, and that pixel and the pipeline
behind it have reached the output FIFO, the root gate closes and the stopped level
returns to the reg domain, where it sets STATUS.STOPPED. Once STATUS.STOPPED reads
1, at most 17 pixels still leave the east port (16 in the output FIFO and one on the
port), and no line starts. Back-pressure on the east port can delay the acknowledge,
because the line must finish. The east port keeps running on the free clock
throughout.

While the core is stopped, the pixel FIFO fills and then drops pixels, and the
lines concerned are damaged or missing. Line starts, interferometer samples and the
filter keep running on the free clock.

Writing STOP = 0 opens the gate. Core accesses are accepted again once
STATUS.STOPPED has returned to 0.


Resets
======

Every domain has its own active-low reset pin. The reset is asserted asynchronously
and released through the domain's lpc_reset_sync, in two stages of the domain's own
clock. The register port adds a soft reset for the core, pix, ifm and xfer domains
(SOFT_RESET), which acts at the synchronizer's input exactly like the pin. No flop
is cleared or released by another domain's reset. A reset ends at the second rising
edge of the domain's clock after the pin rises or the soft bit clears, and a
transfer offered at those two edges may be lost.

Control flops and all state that carries from one line to the next have the reset.
Pipeline data and storage that is always written before it is read have none.

After a core reset, STATUS.CORE_RESET stays set for about five clk_reg cycles
while the two sides of the register port confirm each other's reset, and core
accesses end with reg_error meanwhile. After a reg reset, a core read in the first
cycle is answered once the port's own recovery has ended, within 10 cycles, and a
coefficient load ends with reg_error until the reset settings are acknowledged.

Minimum length. A reset pin must be held low for at least four cycles of its own
clock, with that clock running. A soft reset bit must be held for at least four
cycles of the domain's clock, which is five clk_reg cycles for clk_ifm. Everything
that a reset must clear is cleared within that time. The handshakes with other
domains recover after release, by the levels below, however short the reset was.

Crossing recovery. Each side of a crossing sends a held-in-reset level, set
asynchronously by its reset, to the other side through a two-stage synchronizer.
Pointers and toggles cross in three stages. The level therefore arrives no later
than any pointer or toggle change that the reset causes, and the far side
ignores those changes while the level is high.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect
   * - core
     - Core and free-clock logic return to reset. The pixel FIFO's read pointer
       follows the synchronized write pointer while the reset lasts, so the FIFO is
       emptied without any answer from clk_pix, whether clk_pix runs or not.
       The interferometer FIFO does the same. The output FIFO is emptied, and an
       output line cut by the reset has no out_line_end. The filter and the intake
       ignore input until the next frame start, so the rest of that frame is
       missing and nothing of it is flagged. A core access outstanding in the reg
       domain ends with reg_error. The port then sends the settings again.
   * - pix
     - The pixel side returns to reset and ignores input until the next frame start.
       Its write pointer returns to 0, and the core side, on the held-in-reset level,
       realigns its read pointer to 0 and returns an acknowledge. Until the
       acknowledge has arrived and been withdrawn, the pixel side writes from
       slot 0 with its view of the read pointer held at 0, so at most 16 entries,
       and the core reads none of them while it sees the level. A frame start
       offered in the first cycle after the reset is therefore taken. Only the
       pointer synchronizers run on the free clock. The FIFO's read side (the
       held read, its acknowledge and the read pointer) runs on the gated
       clk_core, so while the core is stopped the acknowledge waits for the
       restart, and the pixel side writes up to 16 entries from slot 0 and then
       drops pixels, as during any stop. The core treats the line in progress
       as cut, so it is damaged, and the frame's later lines as missing. A second
       line start while the exchange is still open is lost.
   * - ifm
     - The sample side returns to reset, its FIFO is realigned in the same way,
       and the newest sample in the core is kept. Lines are flagged stale only if
       MAX_AGE passes before a new sample arrives.
   * - reg
     - Every register returns to its reset value, and an outstanding access is
       abandoned without an acknowledge. Handshake receivers on the core side
       realign their toggle copies on the held-in-reset level. The port then sends
       the reset settings, with RUN = 0, and clears STOP, which restarts a stopped
       core. The pixel side goes on counting the frame in progress with its own
       geometry, and the next frame start takes the registers as they are then.
   * - xfer
     - The pass-through's control bits return to 0 and its data holds. Nothing else
       is affected.

A request that arrives in the first clk_reg cycle after the reg reset ends is
served. A transfer that a port offers in the first cycle after its domain's reset
ends (a pixel, a sample) is taken, subject to the frame-start rule.


Scan
====

scan_mode opens every clock gate, the root gate included, and brings every reset
to its pin, bypassing the synchronizers. scan_en selects the shift path. Ten mux-D
chains never mix clocks: six on clk_core (free and gated logic together) and one
each for clk_pix, clk_ifm, clk_reg and clk_xfer. No chain ends on a synchronizer's
first stage. Chains 0 to 5 are on clk_core, chain 6 on clk_pix, 7 on clk_ifm, 8 on
clk_reg and 9 on clk_xfer, each from scan_in[i] to scan_out[i]. The soft resets are
masked in scan mode, since shifting the reg chain would otherwise reset the other
domains. The RTL declares the scan ports and ties scan_out low, and the flow
stitches the chains after the first placement.


Unit connections
================

The top (rtl/lpc.sv) connects the units. lpc_read_path groups lpc_predictor,
lpc_bank_ring, lpc_coef_table, lpc_resampler and lpc_out_stage, which share most of
their signals. The signals between the groups mean the following.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Clock
     - Meaning
   * - timebase
     - free
     - lpc_timebase's count
   * - sample_valid, _x, _y, _stamp
     - free
     - the newest interferometer sample and its stamp; valid once one has
       arrived since the core reset
   * - line_record, _valid, _taken
     - free
     - one line-start record, held until the filter takes it
   * - line_result, _valid
     - free
     - one filter result, a one-cycle strobe; the intake keeps the newest of each
       index parity until the next line start of that parity
   * - bank_write_enable, _address, _data
     - core
     - one-hot bank select and the word to write at this edge
   * - bank_present, _frame, _index
     - core
     - bank b holds line bank_index[b] of frame bank_frame[b]; its first entry
       has been taken
   * - bank_damaged
     - core
     - the line in bank b is damaged
   * - bank_result_valid, bank_result
     - core
     - the filter result of the line in bank b
   * - input_active, input_frame, input_next_index, input_frame_done
     - core
     - once input_active, every line of input_frame below input_next_index is
       settled, and all of them once input_frame_done; lines of older frames are
       settled
   * - output_active, output_frame, output_needed_index
     - core
     - once output_active, lines of output_frame below output_needed_index and
       lines of older frames are no longer needed, and lines of the frames after
       output_frame that the intake has begun are kept
   * - stop_hold, output_busy
     - free
     - start no output line; an output line or its pixels are still on their way
       to the output FIFO
   * - settings
     - free
     - the core's copy of the settings, changed only whole
   * - coef_write, coef_index, coef_data
     - core
     - one coefficient word to write; only while the core holds RUN = 0

Frame tags in the core are the core's own count of frames, modulo 4, and not the
pixel side's. The intake starts a new frame on a frame-start entry, unless its count
is already output_frame + 2, and then it refuses the frame whole. The count
therefore stays within output_frame to output_frame + 2, and a bank tag of
output_frame - 1 can only be a frame that the read side has just left. RUN = 0
moves output_frame to the intake's count at once, and a bank of a frame that was
two behind it then carries the tag output_frame + 2. The intake keeps a bank with
that tag only while its own count is output_frame + 2, so such a bank is freed.
Every tag comparison in the intake and the line select is then exact, however long
the east port stalls and however many frames pass. Filter results carry the pixel
side's tag and index, which repeat, and the table entry that the intake compares
them with always belongs to the newest line of its parity (section Line banks and
the line store).

The read path finishes a frame when each of its lines has been produced or skipped.
It then moves on to the next frame that the intake began.


Floorplan
=========

The block is one rectangle, 1.4 times taller than wide, at 45% utilization with
macros and standard cells counted over the core. The pass-through runs the full
height, which is why the block is tall.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 46 12 22 20

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 6
     - 683.10 x 416.54
     - 1.707
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - 479.78 x 397.50
     - 0.381
   * - total
     -
     -
     - 2.088

The outline was derived from the netlist of the RTL freeze and is now fixed. The
synthesized cells took 0.397 mm2 and the scan flops add 0.047 mm2. We allowed 30%
more cell area for the clock trees, repair and hold buffers, as the first placement
measured, which gives 0.564 mm2. Without taps the core would need (2.089 + 0.564) / 0.45 =
5.89 mm2. A tap of one site every 28 um of row takes 1.6% of every row, beside the
macros as well, so the core needs (2.089 x 0.984 + 0.564) / (0.45 - 0.016) =
6.038 mm2. At 1.4 times taller than wide, with 11 sites and two rows of
margin on each side and the width rounded up to 10 um, this gives the outline
below. A new netlist or an ECO must fit inside it, and the floorplan check fails
when die, core, aspect or utilization leave these figures.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Corners (um)
     - Size
   * - die
     - (0, 0) to (2090.0, 2926.0)
     - 6.115 mm2
   * - core
     - (5.06, 5.44) to (2084.72, 2918.56)
     - 2079.66 x 2913.12 um, 6.058 mm2

The specification's die-area goal is 6,120,000 um2, which the frozen die meets
with 4,660 um2 to spare. The routed block uses 45.5% of the core with the
macros counted.

.. code-block:: text

    north: reg_* clk_reg rst_reg_n | ifm_* clk_ifm rst_ifm_n | xfer_in_* clk_xfer rst_xfer_n
   +----------------------------------------------------------------------+-------+
   | north band: register port, filter, ifm capture                       | xfer  |
   |      [coef 0 MX] [coef 1 MX]      port 1 faces the horizontal MAC    |channel|
   |                output stage ------------------------------------->  | stage |
   | [bank 0 R0]    spine: predictor, read scheduler,    [bank 1 MY]      | 1 at  |
   |                read registers, vertical lanes,                       | 1/3   |
   | [bank 2 R0]    column buffer, horizontal MAC        [bank 3 MY]      | stage |
   |                                                                      | 2 at  |
   | [bank 4 R0]                                         [bank 5 MY]      |       |
   | south band: intake core side, reset and scan control                 | 2/3   |
   +----------------------------------------------------------------------+-------+
    west: pix_*, clk_pix, rst_pix_n, clk_core, rst_core_n     south: scan_* | xfer_out_*
    east: out_*

The banks stand in two columns of three. Each bank's read data, most read address
bits and clk1 are on its top edge, so the columns face their read ports toward the
channels above them, and the left column is R0 and the right column MY so that the
read pins lie next to the spine. The write port's controls are met3 pins on the
macro's left face, which R0 and MY turn toward the die's west edge and the xfer
channel. A strip of at least 30 um of rows is therefore kept between each column
and its outer neighbour. Channels between bank rows are at least 60 um and carry
each bank's read-data register and the write bus. The macros are never rotated,
since their supply rails are vertical met4 and the met5 straps must cross them.

The coefficient macros are flipped (MX) so that port 1 faces the horizontal filter
below and port 0 faces the register port that loads them. They stand 100 um apart,
and the gap carries a placement blockage, because it is the only way from the north
band into the spine: at 40 um with logic in it, about 320 nets met 190 tracks there.

The pass-through has its own channel of about 150 um on the east edge, away from
the bank read buses. Stage 1 stands at a third of the height and stage 2 at two
thirds, so each of the three segments is about 1 mm. At the slow corner a buffered
1 mm route costs well under 2 ns, against 5 ns left after the 5.0 ns input delay
and 5.5 ns before the 4.5 ns output delay. The east output bus crosses the channel
on met3, which the vertical bus hardly uses.

Signals route on met1 to met4. The grid is met4 vertical and met5 horizontal
straps at a pitch near 150 um, and the block's supply pins are its met5 straps. The
met5 straps cross the macros and drop onto their met4 rails. Each full strap runs
from the west to the east die edge, so the chip joins it from outside the outline
(release 1.1).


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Period (ns)
     - Insertion target
     - Sinks
   * - clk_core
     - 12.121 (``lpc``), 10.000 (``lpc100``)
     - 3.5 ns
     - the root gate, about 5,000 flops, the 16 SRAM clock pins, the free-clock
       logic (stop control, timebase, stamps, filter behind its own gate, output
       FIFO read side and east port)
   * - clk_pix
     - 15.151
     - 3.0 ns, kept near 1 ns
     - pixel capture and the FIFO write side at the west edge
   * - clk_ifm
     - 50
     - 3.0 ns
     - sample register and FIFO write side in the north band
   * - clk_reg
     - 40
     - 3.0 ns
     - register port in the north band
   * - clk_xfer
     - 10
     - 3.0 ns
     - two groups of 136 flops a third of the height apart

Skew is held to 0.6 ns in every domain. The clk_core pin is on the west edge in the
channel between the top and middle bank rows, about 1 mm from the root gate at the spine's centre, and the
farthest sink is about 2.4 mm further, so the insertion of about 3 ns at the slow
corner leaves little margin. On ``lpc`` it came out at 3.083 ns, and ``lpc5``
needed settings of its own (section The 5-tap derivative). The clk_pix tree
should stay short because the pixel inputs count from the clk_pix pin. With the
7.0 ns input delay the hold check at the capture flops needs only a few delay cells
when the tree is about 1 ns. The built tree measures about 2 ns at the slow corner,
because the pixel side spreads toward the spine, and the input paths still close.

In scan shift every clock runs at 20 MHz from the tester, scan_en is 1, and
scan_mode holds every clock gate open and every reset at its pin.

Clock gates
-----------

Register groups whose load enable is rarely high are clocked through their own
lpc_clock_gate (the kit's latch gate with a test enable), so that their flops load
on every gated edge and need no load mux. Each gate takes the clock that its
flops used before gating, so that nothing that must work during a core stop sits
under the root gate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Group
     - Clock
     - Flops
     - Enable
   * - settings shadow and its acknowledge (lpc_reg_core)
     - free
     - 249
     - a settings set is applied, or the core reset is asserted
   * - coefficient word and index (lpc_reg_core)
     - free
     - 42
     - a core write access arrives, or the core reset is asserted
   * - answer word (lpc_reg_core)
     - free
     - 32
     - a core access arrives
   * - line-start record (lpc_line_stamp)
     - free
     - 145
     - a line-start event
   * - result table, one gate per entry (lpc_line_stamp)
     - free
     - 2 x 81
     - a filter result for that entry is accepted
   * - pixel FIFO storage (lpc_pix_fifo)
     - pix
     - 544
     - a word is written
   * - sample FIFO storage (lpc_pix_fifo)
     - ifm
     - 256
     - a word is written
   * - register file, stop and soft-reset bits, coefficient index (lpc_reg_port)
     - reg
     - 279
     - a register write or a coefficient access, or the reg reset is asserted
   * - settings copy in flight (lpc_reg_port)
     - reg
     - 248
     - a settings set is sent

The filter keeps its own gate on the free clock, and the root gate in
lpc_core_stop is unchanged. Every enable is a decode of registers in the gate's
own domain or of the register port's inputs, and it is timed as a clock-gating
check against the gate's clock, which arrives ahead of the flops. Gates in front
of flops with an asynchronous reset are also open while that reset is asserted.
No gate sits under the root gate: a gate there, per entry or per array, put the
latest clk_core sink 0.3 to 0.4 ns later, past the room that the 3.5 ns insertion
target leaves. The SRAM clocks are not gated for the same reason, although their
Liberty charges a deselected port with a running clock as much as a selected one.

Reset trees
-----------

Each synchronized reset is built as a buffer tree from its synchronizer's
scan-mode mux to its pins, after the clock trees and before timing repair. Groups
of at most 16 pins and 0.17 pF are merged by distance, a buffer sits at each
group's centroid, and wires over 700 um get repeaters. The tree keeps each pin's
polarity, and its cells and nets are dont_touch, so that later repair and sizing
leave it alone. In release 1.2 the core tree has 1,128 pins and 7 levels.


Speed grades
============

The block comes in two grades that differ in the clk_core period and, from release
1.4, in the grade code of the ID register (section Grade in the ID register). ``lpc`` is
the main grade at 82.5 MHz (12.121 ns), and ``lpc100`` runs at 100 MHz
(10.000 ns). Both are built from one RTL (top module ``lpc``, TAPS = 4) and one
flow, and both have the same outline (die 2,090 x 2,926 um), the same pins, pin
order and supply pins, and therefore the same LEF footprint. ``lpc100`` drops into
the slot that the chip plans for ``lpc``. The 5-tap ``lpc5`` runs at 82.5 MHz with
``lpc``'s constraints, on an outline of its own.

The functional constraints of ``lpc100`` are made from those of ``lpc`` with the
clk_core period as the only change, and everything that derives from the period
follows it:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Functional constraint
     - ``lpc`` (ns)
     - ``lpc100`` (ns)
     - Rule
   * - clk_core period
     - 12.121
     - 10.000
     -
   * - clk_core setup uncertainty
     - 0.364
     - 0.300
     - 3% of the period
   * - bound on every path between clk_core and clk_pix, clk_ifm or clk_reg
     - 12.121
     - 10.000
     - one period of the faster clock
   * - scan_in and scan_out of chains 0 to 5, scan_en and scan_mode
     - 2.424
     - 2.000
     - 20% of the period

The crossing bound must follow the period. After a core stop the core drains the
pixel FIFO at one entry per core cycle, so two bits of its read pointer can change
10 ns apart on ``lpc100``. With the bound left at 12.121 ns, one bit on a long
route and the next on a short one could reach the same clk_pix edge, one old and
one new, and the pixel side would see a pointer that is neither.

Everything else stays as it is. The interface delays keep their values in ns, so
the east side keeps 5.5 ns of output delay and 6.0 ns of input delay on
out_ready, and the block's share of those paths falls from 6.6 and 6.1 ns to 4.5
and 4.0 ns. The other four clocks, the 50 ps hold uncertainty, the 5.0 ns bound on
the reset pins, the insertion and skew targets and the shift mode are the same on
both grades. Scan shift runs at 20 MHz on every clock, so both grades share the
shift constraints.

Recovery at the clk_core reset pins is checked against the next clk_core edge, so
it loses period like setup. Hold and removal do not depend on the period.

Software sees the grade only where a figure counts core cycles: the filter
settings (section Line filter), the filter update and the line time. The
testbench runs the functional cases of ``lpc100`` at 9.95 ns, within 1% of the
period, because at 10.000 ns clk_reg (40 ns) and clk_ifm (50 ns) are whole
multiples of the core period and every crossing would be seen at one core phase.
The workload, which gives the line time and the activity for power, runs at
10.000 ns.


Grade in the ID register
========================

Software must know the grade, because the filter settings that count core cycles
(MAX_AGE, GAIN_V, GAIN_D and GAIN_PITCH) take other values on ``lpc100``. It must
also know the number of taps, because that sets the coefficient layout. ID bits
31:8 hold the block code 0x4C5043, and bits 7:0 hold two fields:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - 3:0
     - clock grade
     - 1 for clk_core at 82.5 MHz, 2 for 100 MHz
   * - 7:4
     - derivative
     - 0 for the 4-tap block with eight macros, 1 for 5 taps with ten macros

.. list-table:: ID of each level
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Grade
     - Derivative
     - ID
   * - ``lpc``
     - 1
     - 0
     - 0x4C504301
   * - ``lpc100``
     - 2
     - 0
     - 0x4C504302
   * - ``lpc5``
     - 1
     - 1
     - 0x4C504311

Release 1.4 gave bits 7:0 to the grade alone, and the released parts keep their
values under the two fields. We did not give ``lpc5`` the next code, 0x03.
Software written to the release 1.4 table that treats any value other than 0x01
as the 100 MHz grade would then load the 100 MHz settings on a part that runs at
82.5 MHz. For example, the MAX_AGE that gives 18.2 us on ``lpc`` (1,500 cycles)
is 1,818 cycles on ``lpc100``, which lasts 22 us at 82.5 MHz, so samples that
should be flagged as stale would be used.

Where the code comes from
-------------------------

TAPS, the code and the refusal of a coefficient write to a missing macro are set
per level, each in one place. Every level's design description gives three RTL
defines under "defines", LPC_TAPS (taps per direction), LPC_ID_CODE (ID bits
7:0) and LPC_REFUSE_MISSING_MACRO (section The 5-tap derivative), and the package
builds TAPS, ID_VALUE and REFUSE_MISSING_MACRO from them. The package has no
default for any of them, so a script that leaves out the description's defines
fails to compile instead of building some default level. Every script that reads
the design (synthesis, the equivalence proofs, the four-state reset runs, the
unit and grade benches and the ID bench) takes the level's description and passes
its defines on.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 18 26

   * - Level
     - Design description
     - LPC_TAPS
     - LPC_ID_CODE
     - LPC_REFUSE_MISSING_MACRO
   * - ``lpc``
     - design.json
     - 4
     - 8'h01
     - 1'b0
   * - ``lpc100``
     - design_lpc100.json
     - 4
     - 8'h02
     - 1'b0
   * - ``lpc5``
     - design_lpc5.json
     - 5
     - 8'h11
     - 1'b1

The ID bench keeps its expected value apart from these defines, as a bench define
(LPC_GRADE_ID) typed from the table above. The top-level testbench takes the
expected ID from the package, so it checks that the layout reads what the level's
define says, not that the define is right. The ID bench reads ID after each reset
and compares it with the value of this section. It runs on the RTL and on the
routed netlist of every level.

Up to release 1.6 the layouts of ``lpc100`` and ``lpc5`` were those of releases
1.3 and 1.5, and ECOs on them (``lpc100_eco1`` for the grade code, ``lpc5_eco1``
for the refusal) were the parts that shipped. Their scripts, patches and
configurations stay in eco/, signoff/ and tb/eco/ and build at commit ed339fc
(runs/eco_grade_id.rst, runs/lpc5_eco1.rst). From release 1.7 every level is laid
out from the RTL.

Software identifies the block by ID bits 31:8, the clock grade by bits 3:0 and
the derivative by bits 7:4. The grade code holds from release 1.4 on; a release
1.3 ``lpc100`` reads 0x01 like ``lpc`` and must be known from the chip's clock
plan.


The 5-tap derivative
====================

``lpc5`` is the largest configuration that the requirements accept, five taps in
each direction, for optics whose kernel needs a fifth tap. It is built from the
same RTL with TAPS = 5, so it has seven line banks
(sky130_sram_2kbyte_1rw1r_32x512_8) and three coefficient macros
(sky130_sram_1kbyte_1rw1r_32x256_8), ten macros in all. Its ID is 0x4C504311.
The top module, clocks, modes, port names and pin order are those of ``lpc``,
with clk_core at 82.5 MHz, and so are the interface budgets, the resets, stop and
restart, the line time limit and the filter update. Everything in the sections
above holds with the changes below.

Lines and banks
---------------

The first tap offset is TAP_FIRST = -2. Output line k uses input lines k - 2 to
k + 2, each clamped to the frame as before, and the filter result of input line k,
so it can start once input line k + 2 is settled. The read scheduler fetches the
same word address from five of the seven banks, and the bank-to-tap select is
7-to-5.

The writer counts seven banks. A bank is still free when no unfinished output
line can need its line, but input line m is now last read by output line m + 2
(m - TAP_FIRST) in place of m + 1. For example, input line 7 is read by output
lines 5 to 9, so its bank is released only after output line 9, one line later
than at 4 taps. When all seven banks are held, the next input line is dropped,
and the output lines that need it are flagged by the usual rule, which now looks
at five input lines. Each bank keeps its own line's filter result, so the
predictor has the results of the five input lines around an output line at hand.

Filters and coefficients
------------------------

Each vertical lane has five MACs and the horizontal MAC has five, 15 multipliers
in place of 12, and each sum gains one adder level. The sums stay exact in 35
bits, which hold five products as well as four. Five taps usually sum to 16384.

Five 16-bit coefficients per phase take two and a half macro words. Taps 0 to 3
sit in macros 0 and 1 as before, and tap 4 in bits 15:0 of macro 2. Bits 31:16 of
macro 2 are loaded as zero and never read. The macro field of COEF_INDEX goes up
to 2. Loading is otherwise unchanged, and a load is still accepted only while the
resampler is disabled. Field 3 names no macro. ``lpc5`` refuses a load with field
3 like a load while RUN is 1 (LPC_REFUSE_MISSING_MACRO): it ends with reg_error in
the cycle after the request, writes nothing and leaves COEF_INDEX as it was, so a
driver that miscounts the macros hears of it. The refusal bench (tb/eco) checks
this on the RTL and on the routed netlist.

Line time
---------

The column buffer's prefill grows by one column and the pipeline by about one
stage. The workload run measures 1,045 cycles for a 1,024-pixel line on
``lpc5``, one more than the 1,044 of ``lpc`` and well inside the 1,100 cycles of
the limit (run record "lpc5: sign-off of the layout").

Size and floorplan
------------------

The first synthesis of ``lpc`` put the 4-tap resampler at 12,245 cells. Scaling it
by 15/12, and the bank ring, line select, writer status and coefficient table by
their bank and macro counts, adds about 4,400 cells, so ``lpc5`` is estimated at
43,000 cells after synthesis at 82.5 MHz (38,346 for ``lpc``) and about 0.63 mm2
of standard cells without taps or fill. The sign-off limits set cells to 86,000,
twice the estimate, and the sign-off's size check allows 1.5 times that setting,
so it would pass up to 129,000. The setting is therefore no cap on the size. The
synthesis record gives the count against the 43,000 estimate, and the die-area
ceiling below bounds the area.

.. list-table:: Macro area of ``lpc5``
   :header-rows: 1
   :widths: 46 12 22 20

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 7
     - 683.10 x 416.54
     - 1.992
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 3
     - 479.78 x 397.50
     - 0.572
   * - total
     -
     -
     - 2.564

The outline keeps the rule of section Floorplan: 1.4 times taller than wide, 45%
utilization with the macros counted, the width in 10 um steps and ``lpc``'s core
margins. With the estimate, that is a die of about 7.40 mm2, near 2,300 x 3,220 um.
The sign-off limits cap the die at 7,670,000 um2. The largest die under that cap
by the same rule, 2,340 x 3,276 um, holds about 0.756 mm2 of cells, 20% over the
estimate. A larger netlist goes on the pending list rather than into a lower
utilization.

The first synthesis gave 42,595 cells (0.425 mm2), and the scan flops add
0.050 mm2. Grown by 30% as on ``lpc``, the cells take 0.602 mm2, so the core
needs (2.564 x 0.984 + 0.602) / (0.45 - 0.016) = 7.20 mm2. At 1.4 with ``lpc``'s
margins the smallest width in 10 um steps that holds it is 2,280 um, which gives
the outline below, 5% under the cap. The first placement on it stood at 45.0%,
and the routed block uses 45.2% of the core with the macros counted (run record
"lpc5: first synthesis and layout", section Outline). The spare cells of release
1.6 raise that to 45.69% (section Spare cells of lpc5).

.. list-table:: Outline of ``lpc5``
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Corners (um)
     - Size
   * - die
     - (0, 0) to (2280.0, 3192.0)
     - 7.278 mm2
   * - core
     - (5.06, 5.44) to (2274.70, 3185.12)
     - 2269.64 x 3179.68 um, 7.217 mm2

The floorplan is laid out again from the data flow. The spine (predictor, read
scheduler, line select, vertical lanes, column buffer, horizontal MAC) stays in
the middle with every bank's read port facing it, and seven 32-bit read buses
(224 bits, against 192) converge on it. It is 673.0 um wide (483.0 um on
``lpc``), and the north band is 569.2 um deep. The banks stand in four rows with
their bottoms at 191.46, 688.26, 1185.06 and 1681.86 um. The left column (R0)
holds banks 0, 2, 4 and 6 in all four rows, and the right column (MY) holds banks
1, 3 and 5 in the top three, which leaves the lower right corner to logic.

The three coefficient macros (MX) stand in one row above the banks. Macro 1 is
straight over the spine's middle, and macros 0 and 2 stand 100 um to either side,
each gap under a placement blockage as on ``lpc``. Port 1 of macro 2 lies 505 um
from the centre of the horizontal MAC, between macro 1 (373 um) and macro 0
(952 um). The pass-through keeps its own channel on the east edge, and its stages
are fenced at y = 2,097 to 2,154 um and 1,036 to 1,096 um, a third and two thirds
of the way down the 3,180 um core, so each segment is about 1.06 mm.

Every pin keeps its side, layer and order, and only the positions follow the new
edges and floorplan. clk_core and rst_core_n stay on the west edge in the bank
channel below the top row, now at y = 1,640 um. The integration notes (section
Placement and pins) give the positions of every pin group on each level.

Clock tree
----------

clk_core reaches 20 SRAM clock pins and 6,000 flops over a die 9% larger each
way. We expected its latest sink to move out by 0.15 to 0.25 ns from ``lpc``'s
3.083 ns, but the first tree put it at 4.212 ns at ss, 1.13 ns later and 0.71 ns
over the 3.5 ns target. The placer had left the root gate beside the core-stop
logic in the north band, so the tree below it ran 2.9 ns down to the spine and
the banks, and the builder's default slew aim left the stage slews near 0.3 ns.
Three settings bring the latest sink to 3.382 ns with 0.349 ns of skew (run
record "lpc5: first synthesis and layout", section Clock trees):

* The root gate is placed at the centre of its sinks.
* The tree builder aims at a slew of 0.15 ns.
* A tree cell that drives a clock net over 400 um long takes size 16, because the
  builder underestimates the delay of such a wire by about 0.25 ns.

The spare cells join behind the tree. On the release 1.7 layout the latest sink
is at 3.139 ns with 0.250 ns of skew at ss (make clock-trees). From release 1.7
``lpc`` takes the second and third settings too: its stamp table's 81 flops behind
each of the table's clock gates spread over 250 x 810 um, and with the builder's
defaults clk_core reached 3.603 ns (flow/grades.mk).

Every SRAM clock pin has a leaf buffer of its own, sized for a flop by the
builder. On ``lpc5`` that driver is a clkbuf_16, so that the SRAM clock pins are
held to the same 150 ps at tt as the register clock pins. The worst of them reads
65 ps at tt and 108 ps at ss, and the project's clock-tree report fails make
signoff when one is over 150 ps at tt.


Spare cells of lpc5
===================

From release 1.6 ``lpc5`` is the base for changes of function made in metal
alone, so it carries islands of spare cells. Such a fix connects spare cells to
existing nets with new wires and adds, removes, moves or resizes no cell. The
islands hold no registers, because a spare register would have to be clocked by
the tree to be timed without an exception, and the islands join after the tree
(section Placement of the islands). A fix that needs a new register therefore
cannot be made in metal on this base. ``lpc`` and ``lpc100`` have no spare cells.

Reach and pitch
---------------

The pitch comes from reach, not from area. A fix extends an existing net from its
driver to an input on the nearest island, and the driver keeps its size, so the
longer net must stay within the 0.5 ns slew limit at ss. scripts/spare_reach.py
reads each common size-1 driver in the slow Liberty (ss_100C_1v60) with 0.5 ns at
its input, and finds the load at which its output reaches 0.5 ns. It takes off
the driver's usual load, which is the median over its nets on release 1.5's routed
``lpc5``, and the heaviest input of an island, 4.86 fF (a21oi_2 pin A2). The rest
is left for wire. A route to the far corner of a grid square runs as far across
as down, and we count each way on its heavier layer (met3 at 0.215 fF/um, met4 at
0.148 fF/um), which gives 0.1815 fF/um. Routed nets of release 1.5 average
0.170 fF/um, so the figure leaves a little in hand.

.. list-table:: Reach of size-1 drivers at ss_100C_1v60, 0.5 ns in and out
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Driver
     - Load at the limit (fF)
     - Usual load (fF)
     - Left for wire (fF)
     - Reach (um)
   * - sdfxtp_1 Q
     - 33.1
     - 12.0
     - 16.3
     - 89.6
   * - dfrtp_1 Q
     - 35.8
     - 13.8
     - 17.1
     - 94.3
   * - sdfrtp_1 Q
     - 37.2
     - 13.8
     - 18.6
     - 102.3
   * - nand2_1 Y
     - 29.6
     - 5.3
     - 19.4
     - 106.9
   * - inv_1 Y
     - 38.7
     - 6.6
     - 27.2
     - 150.0

The scan flop sdfxtp_1 sets the reach at 89.6 um. Size-1 NOR2, AOI, OAI and XOR2
gates reach only 23 to 30 um, which no grid of islands can serve, so a fix takes
their signal after the cell that reads it (most of them drive one load). A buf_1
reaches 74 um, and a fix can tap the net at its input instead.

On a square grid the point farthest from any island lies half a pitch across and
half a pitch down from one, so its route is one pitch long. Legalization moves
island cells by 4 um (median) and up to 16 um, so the pitch is set 10% under the
reach and rounded down to 5 um. With 0.9 x 89.6 = 80.6 um that gives a pitch of
80 um.

Islands
-------

An island takes two rows. The lower row holds a buf_4 for nets that must leave
the island, an inv_2, a nand2_2 and a nor2_2. The upper row holds a tie cell
(conb_1) and three cells taken in turn from a rotation of seven: and2_2, or2_2,
a21oi_2, o21ai_2, mux2_2, xor2_1 and diode_2. The island in grid column c and row
r starts the rotation at (3c + 5r) mod 7, so an island and its four grid
neighbours hold every function between them. For example, island x06y34 starts at
(18 + 170) mod 7 = 6 and holds diode_2, and2_2 and or2_2.

The XOR2 is the size-1 cell, because the size-2 cell has input pins of 8 to
9 fF, which would take about 25 um off the reach. The diode is there because a
route in metal alone cannot add one where a new wire breaks an antenna rule.

The tie's LO output holds every spare input, the diode's pin included, because
the timer takes an open diode pin for a floating input. The tie has one free site
on each side. The flow spaces ties from their neighbours only while it legalizes,
and a tie next to a small OAI breaks the kit's npc.2 rule. A spare is free while
all its inputs are on the tie net and its output is open. Cells are named
spare_xCCyRR_FUNCTION after the island's grid column and row (spare_x06y34_and2,
with the tie net spare_x06y34_tie_lo), so that every script finds them by name.
They are dont_touch.

Placement of the islands
------------------------

flow/spare_cells.tcl lays a grid of 27 x 40 squares of 80 um over ``lpc5``'s
free standard-cell rows. It keeps out the macros and their halos, the placement
blockages, the pass-through fences and the tap cells, and puts one island in each
square that has room, at the place nearest the middle of the square's free rows.
352 squares have no room, which leaves 728 islands.

The islands join after the clock trees (flow/post_cts.tcl), ahead of the reset
trees and the timing repairs. They are legalized with the repairs and fixed from
then on. We first created them after global placement. Over six island rules,
clk_core's latest sink at ss then came out between 3.473 and 4.121 ns against the
3.5 ns target, although the sinks moved only 3.2 um (median), because the tree
builder changed its topology (759 leaf buffers against 591, and two more levels).
Behind the tree the latest sink is at 3.405 ns with 0.374 ns of skew, against
3.382 and 0.349 ns on release 1.5's layout.

.. list-table:: Spare cells of ``lpc5``
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - islands
     - 728
   * - cells
     - 5,824
   * - cell area
     - 36,822 um2, 5.0% of the standard-cell area (fill and decap aside)
   * - utilization of the core, macros counted
     - 45.69%, against 45.24% without the islands

The check
---------

make check-spares runs scripts/check_spares.tcl on the final DEF, and make
signoff runs it on ``lpc5``. It counts the islands and their mix of cells,
measures the pitch, the distance from every logic cell to the nearest island and
the gap on each side of every tie, and checks that the spares are fixed and
outside every keep-out. It fails when a logic cell outside the keep-outs lies
beyond the reach.

.. list-table:: make check-spares on the release 1.6 layout of ``lpc5``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Result
   * - pitch, median spacing in x and y
     - 80 um set, 80 um derived
     - 79.9 x 78.9 um
   * - farthest logic cell from an island
     - 89.6 um reach
     - 81.2 um
   * - logic cells beyond the reach, outside the keep-outs
     - 0
     - 0
   * - tie cells with a free site on each side
     - all
     - 778 of 778
   * - farthest logic cell from each rotation function
     -
     - 218.8 um

The reach does not cover the 1,514 logic cells in the pass-through channel, its
fences and the blockages, where no island may stand. They lie up to 245 um from
an island. The check was seen to fail on a copy of the layout with one cell slid
against a tie (tests/cases/spare_tie_gap.tcl), with "FAULT: 1 tie cells have no
free site on each side", and make check-spares repeats that case on every run.


Metal-only changes
------------------

The first change made on the spare cells was ECO ``lpc5_eco1`` of release 1.6,
the refusal of a coefficient write to macro field 3. It took three spare cells
and rewired 9 nets, with no cell added, removed, resized or moved, and builds at
commit ed339fc (runs/lpc5_eco1.rst). Release 1.7 brings the same refusal in the
RTL and lays ``lpc5`` out anew, so the islands are free again.


Power
=====

The eight macros count at least 6 mW each in the static drop analysis, on top of
their Liberty power of about 13.8 pJ for each clock edge of each port (4.6 mW for a
bank and 3.2 mW for a coefficient macro at 82.5 MHz), so the macros carry about
82 mW. With about 50 mW of standard cells the block takes about 135 mW, or 75 mA at
1.8 V. The release 1.2 layout measures 39.5 mW of standard cells and 121.3 mW in
all on the workload (sign-off, power). A static drop of 3% is 54 mV, which a met4 and met5 grid at a 150 um pitch
meets with a wide margin. Figures that rest on the macros' typical-only Liberty
are estimates.

On ``lpc100`` every clk_core register and macro port switches 21% more often, so
the Liberty power of a bank rises to about 5.6 mW and that of a coefficient macro
to about 3.9 mW. Its workload power is measured from the testbench at 10.000 ns,
not scaled from ``lpc``.

On ``lpc5`` ten macros count at least 6 mW each, so the macros carry about
100 mW of an estimated 155 mW in all, and the grid is checked against the 3% drop
per rail at the new size. The workload takes 145.45 mW at tt, of which 101.6 mW
are the macros and 43.9 mW the standard cells, or about 81 mA on each rail. With
every supply pin fed at both die edges, 42.6 mA enters vccd1 at the west edge and
38.2 mA at the east edge, and 45.2 and 35.7 mA leave vssd1. The static drop is
1.143% on vccd1 and 0.950% on vssd1, both worst at coefficient macro 1 (run
record "lpc5: sign-off of the layout"). These figures rest on the macros'
typical-only Liberty and are estimates.
