=====================================
Top-level testbench at five taps
=====================================

At five taps an input line is read by five output lines, so its bank stays in use
one output line longer than at four (specification, section The 5-tap
derivative, Lines and banks). The top-level testbench predicted bank use with the
4-tap rule, and on ``lpc5`` it expected lines that the design rightly dropped.
The testbench is out of the lock for release 1.5 to fix that (design review,
row 47). The reference model and tb/lpc_tb_pkg.sv are unchanged.

Every run below used the same RTL, in which only rtl/lpc_pkg.sv differs from
release 1.4 (TAPS and the ID code from the design description's defines).

Before the change
=================

``signoff run signoff/lpc5.toml --only design,bench --out build/h-bench5/before``
failed in one run of eleven:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 104 s
   BENCH ERROR 576444.001 ns: frame 2 line 2 is flagged although nothing it needs was lost
   BENCH ERROR 576444.001 ns: frame 2 line 4 was never produced although its input arrived whole
   bench lines: 50 expected, 37 compared bit for bit, 5 flagged, 8 skipped, 0 unchecked
   BENCH FAIL 2 errors

This is the case of the design review. The long east stall in frame 1 holds
frame 1 lines 7 to 9 and frame 2 lines 0 to 3, all seven banks, so the design
drops frame 2 line 4. The testbench freed line 7 after output line 8, counted six
banks and expected line 4. The second error follows from the first. Output line 2
reads input lines 0 to 4, so the design flags it once line 4 is gone, while the
testbench still took line 4 to be present. Neither error points at the RTL.

The change
==========

Against release 1.4's testbench (commit b549b76) only two functions of
tb/lpc_tb.sv change, 9 lines in and 7 out. No check was removed or relaxed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Function
     - Release 1.4
     - Release 1.5
   * - certainly_freed
     - last reader is output line i + 1, or i when line i + 1 was never sent or
       was dropped
     - last reader is output line i - TAP_FIRST (clamped to the frame), stepping
       down past lines never sent or dropped, but not below i
   * - certainly_held
     - output line i + 1 counts as a reader when it is certainly produced
     - the last of output lines i + 1 to i - TAP_FIRST that is certainly produced
       counts as the reader

At 3 and 4 taps TAP_FIRST is -1, and both functions reduce to the release 1.4
code. To see the new rule fail, we built a copy of the RTL outside the tree in
which the line select frees a bank one output line early (TAP_FIRST + 1 in
needed_line). On ``lpc5`` it failed test=backpressure (seed 19) with 17 errors
and test=workload with 4, such as "frame 0 line 2 is flagged although nothing it
needs was lost".

After the change
================

Each run is ``signoff run CONFIG --only ... --out build/h-bench5/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - Level
     - Checks (run folder)
     - Result
     - Bench runs
     - bench_line_cycles
   * - ``lpc5``
     - design, bench (before)
     - FAIL
     - 10 of 11 pass
     - 1045
   * - ``lpc5``
     - design, bench (after-lpc5)
     - PARTIAL, no failure
     - 11 of 11 pass
     - 1045
   * - ``lpc``
     - lock, design, bench (after-lpc)
     - PARTIAL, no failure
     - 11 of 11 pass
     - 1044
   * - ``lpc100_eco1``
     - lock, design, bench (after-eco)
     - PARTIAL, no failure
     - 11 of 11 pass
     - 1044

The lock check passed on ``lpc`` (3 of 3 items) and on the ECO (2 of 2), since
tb/lpc_tb.sv is no longer compared. On ``lpc5`` test=backpressure (seed 19) now
gives "50 expected, 37 compared bit for bit, 5 flagged, 8 skipped" and passes.
The other ten runs print the same line counts as before the change. On ``lpc``
we also built release 1.4's testbench against the same RTL outside the tree
(build/h-bench5/r14-lpc), and each of its eleven runs prints the same line
counts and verdict as the new testbench in after-lpc.

Coverage and mutants on lpc5
============================

``signoff run signoff/lpc5.toml --only coverage,mutants --out
build/h-bench5/function`` passed both checks at the sign-off's bars. The draws
count the top-level testbench alone, because ``lpc5`` has no extra bench.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (function)
     - ``lpc5``
     - Bar
   * - lines
     - 98.98% (1,159 of 1,171)
     - 90%
   * - branches
     - 98.25% (505 of 514)
     - 90%
   * - mutants, all modules
     - 29 of 30 (1 proved equivalent, 2 set aside)
     - 26 of 30
   * - mutants, control logic
     - 15 of 20 (1 proved equivalent)
     - 14 of 20

The survivors are 16 (gate_enable of lpc_core_stop never reset), 99 (start stuck
at 1 in the sequencer's clock enable), 100 (request stuck at 1 where the stop
machine leaves RUNNING), 101 (``|bank_available`` stuck at 1 in the writer's
alloc_ok), 106 (read_held stuck at 0 in the pixel FIFO's read_pop) and 108
(coef_write of lpc_reg_core never reset). The bars allow all of them, so no new
test is needed for this release. Note that 101 looks unobservable at the ports,
because with no free bank alloc_bank is zero and only the idle write address and
data of the banks change.

ID bench
========

tools/id_bench.sh on tests/cases/design_lpc5_code_01.json, a copy of
design_lpc5.json whose LPC_ID_CODE is ``lpc``'s 8'h01 while LPC_GRADE_ID stays
32'h4C504311, fails after every reset (build/h-bench5/id-code01):

.. code-block:: text

   id read after power-up: read 4c504301, expected 4c504311
   id read after SOFT_RESET.XFER: read 4c504301, expected 4c504311
   id bench: FAIL (RTL of design_lpc5_code_01.json, LPC_GRADE_ID 32'h4C504311, exit 1, BENCH FAIL 10 errors)

On design_lpc5.json it passes (build/h-bench5/id-lpc5):

.. code-block:: text

   id read after power-up: read 4c504311, expected 4c504311
   id bench: passes (RTL of design_lpc5.json, LPC_GRADE_ID 32'h4C504311, 10 reads)

Not run
=======

These were RTL runs only. Gate simulation, the netlist run of the ID bench and
the release bars were not run on ``lpc5``, and the testbench was not run on
``lpc100`` itself.
