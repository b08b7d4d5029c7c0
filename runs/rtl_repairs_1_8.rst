========================================
RTL repairs of release 1.8: bench runs
========================================

Two faults were found in the RTL of release 1.7, and a third came up while the
second was repaired (design review, last table, rows 61 to 63). Each repair came
with scenes of the top-level testbench that fail on that RTL and pass on the
repaired one. The sign-off takes twelve bench runs at most, so the scenes play
inside the existing run test=repairs, after the scenes of release 1.7, and each
also has a run of its own (test=geometry_restart, test=result_alias). The runs
below put the RTL of commit d3a6a49 (release 1.7) under the bench of the
repaired tree, with the design and bench checks of the sign-off.

Pixel side: a geometry written while clk_pix is stopped
========================================================

The pixel side counted with a copy of LINE_PIXELS and FRAME_LINES that the
register port sent by a toggle handshake. Its receiver moves only on clk_pix
edges, so a geometry written between scans, with clk_pix stopped, reached the
pixel side at the fourth edge of the restart, and the second of two writes some
20 edges after it. A frame that started earlier was counted with the old
geometry while the core used the new one: after 256 x 6 to 284 x 6 all six lines
came out flagged, and after 256 x 6 to 256 x 9 lines 6 to 8 were missing.

The handshake is removed. The pixel side loads its copy from the registers at
each frame start, through a clock gate that the frame start enables, and counts
the frame with it, so any number of writes made while clk_pix is stopped are
taken on whichever edge the frame starts. A reg reset still leaves a frame in
progress alone. This removes 77 flops and two clock gates. The crossing is a
static entry of the sign-off, whose reason gives the case that the RTL does not
enforce: a reg reset that meets a frame start can give that frame a mix of old
and reset values.

The scenes (test=geometry_restart) end a 256 x 6 scan, stop clk_pix, write the
new geometry and the other settings under RUN = 0, set RUN = 1, and restart
clk_pix with the frame start on its first edge: 284 x 6, back to 256 x 6, and
256 x 9 with LINE_PIXELS written again. Two frames of each new scan must come
out whole, unflagged and equal to the model.

.. code-block:: text

   release 1.7 RTL, lpc:  38 errors, e.g.
   frame 0 of the 284 x 6 restart gave line 0 with flag 1 and 284 pixels
   frame 0 of the 256 x 9 restart has no whole line 6
   release 1.7 RTL, lpc5: 39 errors
   repaired RTL:          48 lines expected, 48 compared bit for bit, 0 flagged

Line store: a filter result of the frame four before
====================================================

The result table kept one entry for each line-index parity, valid until a
result of the same parity replaced it, and the writer copied an entry whose
2-bit pixel-side frame tag and index equalled the line's. The pixel side counts
every frame that reaches its pins, also frames dropped while RUN is 0 and frames
cut short, so after four frames without a result of one parity an old entry
matched the first lines of the next frame, which came out unflagged at the old
frame's positions.

Each line start now empties the entry of its parity, so a valid entry always
holds the newest line of that parity. The line start and the line's first FIFO
entry leave the pixel side at one clk_pix edge and cross in three stages each;
the entry is emptied one edge after the toggle is seen, and the writer may copy
only from the second cycle of a line, two edges later, which covers the one-period
bound on the two crossings. The intake's unit bench checks that order in every
test and fails on a copy of the RTL without the wait.

While the frame-tag comparisons were read, a second alias came up. RUN = 0
moves the read side to the intake's newest frame at once. When the intake was
two frames ahead, the banks of the old output frame then carried the tag
output_frame + 2 and were kept, later frames lost lines for want of a bank, and
four frames on their old lines matched a new frame. A bank two ahead is now kept
only while the intake's own count is two ahead as well.

The scenes (test=result_alias) play the two cases of the fault (frame B cut by
RUN = 0, frames C to E while RUN is 0, frame F; frames of one and two lines cut
by the next frame start, then a whole frame) with the stage moving, so that a
stale result shows as wrong pixels, and a stalled east port with RUN = 0 as the
stall ends. Every line of the frames after must come out unflagged and exact.

.. code-block:: text

   release 1.7 RTL, lpc:  50 errors, lpc5: 56 errors, e.g.
   result alias, case A: line 0 of frame 5 was resampled with the result of frame 1's line 0 (x0 000c3c4c0, own 0000ae640)
   result alias, case B: line 1 of frame 10 was resampled with the result of frame 6's line 1 (x0 0007b35c0, own 000508700)
   result alias, RUN = 0 two frames behind: line 0 of frame 15 is line 0 of frame 11
   table repair alone: the stalled case fails; bank repair alone: cases A and B fail
   repaired RTL:          BENCH PASS

Combined run
============

The twelve bench runs of each level, with the design and bench checks of the
sign-off (make function FUNCTION_CHECKS=design,bench, and lock on the repaired
tree):

.. code-block:: text

   release 1.7 RTL, lpc:  FAIL bench 18 of 19 items passed
     fail run/test=repairs,seed=31: BENCH FAIL 88 errors, after: BENCH ERROR 3132689.460 ns:
     result alias, case A: line 0 of frame 72 was resampled with the result of frame 68's line 0
   release 1.7 RTL, lpc5: FAIL bench 18 of 19 items passed (test=repairs: BENCH FAIL 95 errors)
   repaired RTL, lpc:     PASS bench 19 of 19 items passed, bench_line_cycles=1044
   repaired RTL, lpc5:    PASS bench 19 of 19 items passed, bench_line_cycles=1045

The unit testbenches pass at 4 and 5 taps (22 runs each). On ``lpc5`` the
coverage and mutant checks gave lines 98.99%, branches 98.26%, mutants 96.7% of
all and 75% of control with the geometry repair alone, and 99.0%, 98.3%, 93.3%
and 75% with the result repair alone; the sign-off runs of the release record
give the figures of the merged tree.

Not run or not checked
======================

* The geometry scenes put the frame start on the first clk_pix edge of the
  restart only, not on edges 2 to 20, and stop the clock for about 48 us.
* A reg reset that meets a frame start at the pins can't be reproduced in RTL
  simulation and has no test.
* The two-edge order of the result table is checked in the unit bench, where both
  crossings resolve together; the skew that the one-period bound allows is covered
  by the argument above, with no spare edge.
* A core stop that holds the writer in a line while the next line start of the
  same parity arrives loses that line's result, and the line settles damaged.
