=======================================
RTL repairs of release 1.7: bench runs
=======================================

Four faults were found in the RTL of release 1.6 (specification and design
review, last table, rows 57 to 60). Each repair came with a check that fails on
that RTL and passes on the repaired one. This record gives the runs that showed
it, on ``lpc`` and ``lpc5``, with the bench of the repaired tree and the RTL of
commit ed339fc put in its place (lock, design and bench of the sign-off).

Read side: a frame cut by RUN = 0
=================================

A plan that the line select had prepared under one geometry was held in READY
while RUN was 0 and started after RUN = 1 under the next. After LINE_PIXELS 420
to 270 the predictor ended a 201-word plan after 270 pixels and set its freed
count past what the scheduler had issued, so the fetch stopped at word 153, no
later plan started, and the RUN = 0 acknowledge, which waits for the line to
leave the predictor, never came. The reset settings after a reg reset (1,024 x
64 with RUN = 0) did the same when they met a plan being made.

A frame cut by RUN = 0 now gives no further line. A plan not yet started is
dropped and the frame's banks are freed, the predictor ends each line on
LINE_PIXELS as it stands, which no longer changes while a frame's lines are
issued, and a RUN = 0 that the core takes while its
root gate is closed reaches the gated logic at the first edge after the restart
(one flop in lpc_core_stop). The run test=cut_frame plays RUN = 0 at 420 -> 270,
256 -> 156 and 256 -> 300 x 5, a reg reset at six points of an output line, and
RUN = 0 inside a core stop, each followed by a whole frame that must come out
unflagged and equal to the model, with every wait bounded.

.. code-block:: text

   release 1.6 RTL, lpc:  BENCH FAIL 78 errors
   BENCH ERROR 293862.524 ns: the 270 x 8 frame after a 420 x 8 frame cut by RUN = 0 gave 1 lines, 0 of them whole and unflagged
   release 1.6 RTL, lpc5: BENCH FAIL 79 errors
   release 1.7 RTL:       BENCH PASS (lpc, lpc100, lpc5)

Line store: frame tags and the frame two ahead
==============================================

The core counted frames in 2 bits. With the east port stalled for 3.5 to 4.5
frame times, frame f + 4 carried frame f's tag, was stored as frame f and came
out in frame f's unflagged lines. The intake now refuses whole a frame that
would start three frames ahead of the output frame, so its count stays within
output_frame - 1 .. output_frame + 2 and no comparison aliases, however long the
stall. The pixel side marks the first entry that it writes after a dropped frame
start, which replaces the tag test for a lost frame start.

A short frame between two whole ones left the next whole frame two ahead of the
output frame while frame f was still leaving the east port, and its lines 0 and
1 were refused with two banks free. Lines of output_frame + 2 now keep free banks.

The run test=frames_ahead plays four short-frame variants (120 pixels of line 0,
line 0 and half of line 1, a pixel reset in line 0 and in line 1) with every line
of frame f + 2 checked, then 128 x 8 frames back to back with out_ready low for
3.5, 3.8, 4.15 and 4.5 frame times, and a core stop across five frame starts.

.. code-block:: text

   release 1.6 RTL, lpc:  BENCH FAIL 163 errors
   BENCH ERROR 264054.526 ns: short frame 0: line 0 of frame 2 came out as index 7, start 0, flag 0
   BENCH ERROR: frame 20 line 4 depends on lost information but is not flagged
   BENCH ERROR: frame 20 line 4 pixel 0 is 750d, expected 7624 (x0 000215fc0 pitch 3f8000 phase ed)
   release 1.6 RTL, lpc5: BENCH FAIL 177 errors
   release 1.7 RTL:       BENCH PASS (lpc, lpc100, lpc5)

Pixel side: its geometry across a reg reset
===========================================

The pixel side took its line and frame lengths combinationally from the register
port, whose reset returned them to 1,024 x 64 at once, asynchronous to clk_pix. The
register port now sends a held copy by a toggle handshake, and the pixel side takes
it into a copy of its own and uses it only between frames. No effect reached the
ports: a reg reset also clears RUN, so the core drops the rest of the frame
whatever the pixel side counted, and a top-level run of the case passed on the
release 1.6 RTL. The check is therefore the whole-block unit bench (lpc_gates_tb
+test=reg_reset), which counts the pixel side's FIFO writes of a frame cut by a reg
reset. On the release 1.6 RTL, with the bench's watches on the new gates left out:

.. code-block:: text

   ERROR 173451.649 ns: frame cut by a reg reset: 4 line starts and 1 frame ends written, last end 267708003, expected 8, 1 and 0bcf88007
   ERROR 173949.471 ns: line start of line 4 tag 0 was never stamped
   BENCH FAIL 5 errors
   release 1.7 RTL: BENCH PASS

The crossing check passed the release 1.6 netlist under a static waiver on the
register port's control register. Without the waiver it listed 3,558 crossings
from that register (for example control[251] to u_pix_intake.u_fifo.write_gray[4]).
The waiver is gone, and the handshake's held data and toggles are listed as
qualified and synchronized crossings.

One run for the bench
=====================

The sign-off takes twelve bench runs at most, and cut_frame was the twelfth. The
two repairs' scenes therefore run as one, test=repairs +seed=31 (cut_frame's
scenes, RUN = 0, then frames_ahead's), and the two names still run alone. On the
release 1.6 RTL the whole bench fails five of twelve runs on ``lpc``:

.. code-block:: text

   fail run/test=resets,seed=5: BENCH FAIL 3 errors
   fail run/test=reset_short,seed=7,...: BENCH FAIL 16 errors
   fail run/test=reset_short,seed=9,...: BENCH FAIL 16 errors
   fail run/test=reset_transfer,seed=11: BENCH FAIL 26 errors
   fail run/test=repairs,seed=31: BENCH FAIL 78 errors

The reset runs fail there because the bench now expects a frame cut by a reg
reset to give no further line, and the line after a frame cut by a pixel reset to
be produced. On the release 1.7 RTL all twelve runs pass on every level, and the
unit benches pass 22 runs at 4 and at 5 taps.

Not run and weaknesses
======================

* The top-level bench has no port-level check of the pixel side's geometry, since
  none shows at the ports.
* The RUN = 0 acknowledge can wait for two lines, the one being issued and one
  whose fetch has begun. The longest seen was 5.2 us on 256-pixel lines.
* After a long east stall, the refusal of a whole frame may lose one more frame
  than strictly needed.
* The bench's decision whether the read side has left a frame can be undecided
  near that moment; it then accepts either outcome and pairs lines by their pixels.
* The filter-result copy still compares the pixel side's 2-bit tags; an alias
  there needs four frames without a result of the same line-index parity.
* The pixel side's geometry is unknown from power-up until the first transfer,
  about 0.3 to 0.5 us after the resets. A frame whose first pixel comes before the
  fourth clk_pix edge after a restart of clk_pix is counted with the geometry held
  before a change made while clk_pix was stopped.
