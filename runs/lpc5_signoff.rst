============================
lpc5: sign-off of the layout
============================

Two whole sign-off runs of ``lpc5`` (signoff/lpc5.toml with the locked lpc5
limits) decided the layout. The first ran on the layout with the clock-tree slew
aim alone, the second, with --record, on the kept layout of runs/lpc5_first.rst,
whose figures went into runs/signoff.csv.

First run
=========

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 488 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst reset_pix_tree_12/A 0.5692 ns (at most 0.5), _49242_/B 0.5001 ns (at most 0.5)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lpc5 (not signed off): 28 passed; failed: electrical, record

The pix reset tree reached one of its buffers over a long wire and one adder
input sat on the limit. Both were gone on the kept layout, whose tree cells on
clock nets over 400 um take size 16 and which was placed and routed anew from
the tree on. The record check failed because the configuration had no row in
runs/signoff.csv yet.

Kept layout
===========

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 296 s
   PASS  electrical   19 of 19 items passed, 452 s
   PASS  slack        48 of 48 items passed, 456 s
   PASS  clocks       34 of 34 items passed, 634 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  lvs          11 of 11 items passed, 898 s
   PASS  drc          3 of 3 items passed, 1647 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpc5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the record run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``lpc5``
     - Target
   * - clk_core setup at ss, func (OCV 5%)
     - +1.409 ns
     - 0
   * - hold, worst of both modes and corners
     - +0.079 ns (ff, func)
     - 0
   * - recovery and removal, worst
     - +0.204 ns (removal, ff, shift)
     - 0
   * - clock-pin slew at tt, registers
     - 89.9 ps
     - 150 ps
   * - clk_core port registers at ss: mean arrival, skew
     - 3.031 ns, 0.070 ns
     - 3.5 ns, 0.5 ns
   * - workload power at tt
     - 145.45 mW
     - recorded
   * - IR drop, vccd1 and vssd1
     - 1.143%, 0.950%
     - 3%
   * - current per edge, vccd1 west and east
     - 42.6 mA, 38.2 mA
     -
   * - current per edge, vssd1 west and east
     - 45.2 mA, 35.7 mA
     -
   * - standard-cell area (sign-off)
     - 625,724 um2
     - recorded
   * - cells (size check, buffers and ties aside)
     - 42,017
     - 86,000 set, 129,000 allowed
   * - die area
     - 7,277,760 um2
     - 7,670,000 um2
   * - line time, 1,024 pixels
     - 1,045 cycles
     - 1,100
   * - lines and branches covered
     - 98.98%, 98.25%
     - 90%
   * - mutants, all and control
     - 29 of 30, 15 of 20
     - 26, 14

The per-edge currents come from scripts/edge_current.py on the run's drop
analysis. The largest current at one feed point is 4.9 mA (vssd1, west). Power
and drop rest on the SRAMs' typical-only Liberty and the 6 mW per macro of the
limits, so they are estimates.

The project's scripts on the same layout (make signoff's list) all passed:
supply pins open at both edges, feed points equal to signoff/lpc5_sources.toml,
7,910 hold exceptions ending on scan flops' D pins with 0 misses, routed netlist
equivalence, scan shift through all ten chains, each reset alone in four-state
simulation (0 of 732 signals of other domains went unknown), and the ID bench on
the RTL and on the routed netlist (0x4C504311 after all ten resets).

Release bars
============

``signoff run signoff/lpc5.toml --release`` on the same layout in the working
tree (commit f68ad12, whose build inputs and layout are those of f3f4d51) gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 548 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release draw counted the top-level testbench alone and caught 29 of 30
mutants over all modules and 15 of 20 in control logic, with the survivors of
the normal run (16, 99, 100, 101, 106 and 108). A first attempt at this run was
killed for memory while a fresh-clone sign-off and a landing test ran beside it,
and was run again. runs/release_1_5.rst records the fresh-clone runs.
